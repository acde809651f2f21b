#!/usr/bin/env bash
# Proves a carry-cell or slice-mux module of the searcher equal to its behavioural branch with Yosys SAT.
# usage: flow/ooc/check_acq_cells.sh <cell source> <behavioural source> <module> <out dir>
set -euo pipefail

cells=$1
gold=$2
module=$3
out=$4
mkdir -p "$out"

case $module in
  acq_accumulator)
    parameter="-G COUNT=8"
    prove="-tempinduct -set-init-zero"
    cat > "$out/check_$module.v" <<EOT
module check (input clk, clear, enable, input [15:0] code, input [71:0] presum, output same);
  wire [159:0] gold_sum, gate_sum;
  gold u_gold (.clk(clk), .clear(clear), .enable(enable), .code(code), .presum(presum), .sum(gold_sum));
  gate u_gate (.clk(clk), .clear(clear), .enable(enable), .code(code), .presum(presum), .sum(gate_sum));
  assign same = gold_sum == gate_sum;
endmodule
EOT
    ;;
  acq_adder)
    parameter="-G WIDTH=32"
    prove=""
    cat > "$out/check_$module.v" <<EOT
module check (input [31:0] a, b, input gate, output same);
  wire [32:0] gold_sum, gate_sum;
  gold u_gold (.a(a), .b(b), .gate(gate), .sum(gold_sum));
  gate u_gate (.a(a), .b(b), .gate(gate), .sum(gate_sum));
  assign same = gold_sum == gate_sum;
endmodule
EOT
    ;;
  acq_addsub)
    parameter="-G WIDTH=32"
    prove=""
    cat > "$out/check_$module.v" <<EOT
module check (input [31:0] a, b, input subtract, output same);
  wire [31:0] gold_sum, gate_sum;
  gold u_gold (.a(a), .b(b), .subtract(subtract), .sum(gold_sum));
  gate u_gate (.a(a), .b(b), .subtract(subtract), .sum(gate_sum));
  assign same = gold_sum == gate_sum;
endmodule
EOT
    ;;
  acq_compare)
    parameter="-G WIDTH=25"
    prove=""
    cat > "$out/check_$module.v" <<EOT
module check (input [24:0] a, b, output same);
  wire gold_greater, gate_greater;
  gold u_gold (.a(a), .b(b), .greater(gold_greater));
  gate u_gate (.a(a), .b(b), .greater(gate_greater));
  assign same = gold_greater == gate_greater;
endmodule
EOT
    ;;
  acq_drain)
    parameter="-G WIDTH=12"
    prove=""
    cat > "$out/check_$module.v" <<EOT
module check (input [239:0] data, input [4:0] index, output same);
  wire [11:0] gold_word, gate_word;
  gold u_gold (.data(data), .index(index), .word(gold_word));
  gate u_gate (.data(data), .index(index), .word(gate_word));
  assign same = (index >= 5'd20) || (gold_word == gate_word);
endmodule
EOT
    ;;
  *)
    echo "check_acq_cells.sh: unknown module $module" >&2
    exit 2
    ;;
esac

yosys -q -l "$out/check_$module.log" -p "
  read_slang -D SYNTHESIS rtl/common/ecp5_cells.sv $cells --top $module $parameter
  rename $module gate
  read_slang -U SYNTHESIS $gold --top $module $parameter
  rename $module gold
  read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
  read_verilog $out/check_$module.v
  hierarchy -check -top check
  proc
  flatten
  opt_clean
  sat -verify $prove -prove same 1 -show-inputs check
"
