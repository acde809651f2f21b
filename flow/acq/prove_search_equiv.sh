#!/usr/bin/env bash
# Proves a searcher or search_bank equal to a reference copy of rtl/acq with Yosys equiv_induct.
# usage: flow/acq/prove_search_equiv.sh <top> <reference rtl/acq> <new rtl/acq> <out dir>
set -euo pipefail

top=$1
reference=$2
candidate=$3
out=$4
here=$(dirname "$0")
mkdir -p "$out"

# The behavioural branches of the carry-cell modules are read, which
# acq-cells-check and acq-select-check prove equal to the cells. The
# simulation checks of searcher.sv are left out, because read_slang does not
# take their $error calls.
netlist() {
  mkdir -p "$out/$2"
  cp "$1"/*.sv "$out/$2/"
  python3 - "$out/$2/searcher.sv" <<'EOT'
import sys
path = sys.argv[1]
text = open(path).read()
start = text.index("`ifndef SYNTHESIS")
end = text.index("`endif", start) + len("`endif")
open(path, "w").write(text[:start] + text[end:])
EOT
  local files="rtl/corr/carrier_table_pkg.sv rtl/common/ecp5_cells.sv $out/$2/acq_accumulator.sv $out/$2/acq_drain.sv $out/$2/searcher.sv"
  if [ "$top" = search_bank ]; then files="$files $out/$2/search_bank.sv"; fi
  yosys -q -l "$out/$2.read.log" -p "
    read_slang -U SYNTHESIS $files --top $top
    hierarchy -check -top $top
    proc
    flatten
    memory_collect
    memory_map r:SIZE<65
    opt_clean
    write_json $out/$2.full.json
  "
  python3 "$here/cut_memories.py" "$out/$2.full.json" "$out/$2.json" "$out/$2.memories.json" "$top"
}

netlist "$reference" gold
netlist "$candidate" gate

# Both designs must hold the same memories and multipliers, contents included.
cmp "$out/gold.memories.json" "$out/gate.memories.json"

# Matched signals are proven by induction from the cycle where all of them
# agree, so a signal that only one design has is free in the proof. The
# snapshot sample lies two registers behind bank registers that have no names
# in common, so it is proven over three cycles once the rest stands.
yosys -q -l "$out/equiv.log" -p "
  read_json $out/gold.json
  rename $top gold
  read_json $out/gate.json
  rename $top gate
  async2sync
  equiv_make gold gate equiv
  hierarchy -top equiv
  opt_clean
  equiv_struct
  equiv_induct -seq 1
  equiv_simple -seq 3 w:snap_sample %ci1 t:\$equiv %i
  equiv_induct -seq 1
  tee -o $out/status.txt equiv_status
  equiv_status -assert
"
cat "$out/status.txt"
