#!/usr/bin/env bash
# Proves the carry-cell branch of acq_select_add equal to its behavioural branch with Yosys SAT.
# usage: flow/acq/check_select_add.sh <cell source> <behavioural source> <out dir> <widths...>
set -euo pipefail

cells=$1
gold=$2
out=$3
shift 3
mkdir -p "$out"

for width in "$@"; do
  cat > "$out/check_$width.v" <<EOT
module check (input [$((width - 1)):0] a, b, alternative, input select, output same);
  wire [$((width - 1)):0] gold_sum, gate_sum;
  gold u_gold (.a(a), .b(b), .alternative(alternative), .select(select), .sum(gold_sum));
  gate u_gate (.a(a), .b(b), .alternative(alternative), .select(select), .sum(gate_sum));
  assign same = gold_sum == gate_sum;
endmodule
EOT
  yosys -q -l "$out/check_$width.log" -p "
    read_slang -D SYNTHESIS rtl/common/ecp5_cells.sv $cells --top acq_select_add -G WIDTH=$width
    rename acq_select_add gate
    read_slang -U SYNTHESIS $gold --top acq_select_add -G WIDTH=$width
    rename acq_select_add gold
    read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
    read_verilog $out/check_$width.v
    hierarchy -check -top check
    proc
    flatten
    opt_clean
    sat -verify -prove same 1 -show-inputs check
  "
  echo "acq_select_add WIDTH=$width: equal"
done
