#!/usr/bin/env bash
# Proves two versions of the lane equivalent with Yosys, in synthesis (cell models) and simulation form.
# usage: flow/corr/lane_equiv.sh <gold dir> <gate dir> <out dir>, from the repository root
set -euo pipefail

gold=$1
gate=$2
out=$3
common="rtl/common/gnss_pkg.sv rtl/corr/carrier_table_pkg.sv rtl/common/ecp5_cells.sv"
mkdir -p "$out"

# Names inside flattened cells are hidden, so that equiv_make matches the
# lane's own signals only. Two-entry arrays become flip-flops before the
# memory passes can widen them, and the larger memories are cut into ports.
for form in synthesis simulation; do
  if [ $form = synthesis ]; then define="-D SYNTHESIS"; else define=""; fi
  for side in gold gate; do
    dir=${!side}
    yosys -q -l "$out/${form}_$side.log" -p "
      read_slang $define $common $dir/lane_adder.sv $dir/lane.sv --top lane
      read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
      hierarchy -top lane
      proc
      flatten
      rename -hide w:*.*
      opt_clean
      memory_dff
      memory_collect
      memory_map t:\$mem_v2 r:SIZE<=2 %i
      memory -nomap
      opt_clean
      select -module lane
      write_json -selected $out/${form}_$side.json
    "
    python3 flow/corr/cut_memories.py lane "$out/${form}_$side.json" "$out/${form}_${side}_cut.json"
  done

  yosys -q -l "$out/${form}_equiv.log" -p "
    read_json $out/${form}_gold_cut.json
    rename lane gold
    read_json $out/${form}_gate_cut.json
    rename lane gate
    async2sync
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    tee -o $out/${form}_status.txt equiv_status
    equiv_status -assert
  "
  grep -E "Found [0-9]+ .equiv cells|are proven|successfully" "$out/${form}_status.txt" | sed "s/^ */lane_equiv $form: /"
done
