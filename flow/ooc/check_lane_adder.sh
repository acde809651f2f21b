#!/usr/bin/env bash
# Proves the carry-cell lane_adder equal to its behavioural branch with Yosys SAT.
# usage: flow/ooc/check_lane_adder.sh <lane_adder.sv> <blackbox source> <out dir> <width> <mode> [<gold mode>]
set -euo pipefail

src=$1
blackbox=$2
out=$3
width=$4
mode=$5
gold_mode=${6:-$mode}
mkdir -p "$out"

cat > "$out/check_${width}_${mode}.v" <<EOT
module check (
  input  [$((width - 1)):0] a, b0, b1,
  input                     sel, cin,
  output                    same
);
  wire [$((width - 1)):0] gold_sum, gate_sum;
  wire                    gold_cout, gate_cout;
  gold u_gold (.a(a), .sel(sel), .b0(b0), .b1(b1), .cin(cin), .sum(gold_sum), .cout(gold_cout));
  gate u_gate (.a(a), .sel(sel), .b0(b0), .b1(b1), .cin(cin), .sum(gate_sum), .cout(gate_cout));
  assign same = (gold_sum == gate_sum) && (gold_cout == gate_cout);
endmodule
EOT

yosys -q -l "$out/check_${width}_${mode}.log" -p "
  read_slang -D SYNTHESIS $src $blackbox --top lane_adder -G WIDTH=$width -G MODE=$mode
  rename lane_adder gate
  read_slang -U SYNTHESIS $src --top lane_adder -G WIDTH=$width -G MODE=$gold_mode
  rename lane_adder gold
  read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
  read_verilog $out/check_${width}_${mode}.v
  hierarchy -check -top check
  proc
  flatten
  opt_clean
  sat -verify -prove same 1 -show-inputs check
"
