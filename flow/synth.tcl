# Synthesis of one top module for the LFE5U-85F, run as: yosys -c flow/synth.tcl
# Inputs come from the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_JSON, SYNTH_STAT.
yosys -import

# vendor primitives (PLLs, DCSC, ODDRX1F, USRMCLK) are read as blackboxes
set cells /usr/local/share/yosys/ecp5/cells_bb.v

yosys read_slang -v $cells {*}$::env(SYNTH_FILES) --top $::env(SYNTH_TOP)

# Keep every I/O register apart, so that equal ones (the four encode clocks,
# say) are not merged into one flip-flop that no single I/O cell can hold.
yosys setattr -set keep 1 a:syn_useioff %ci1:+\[Q\] t:\$*dff* %i
yosys synth_ecp5 -nowidelut -top $::env(SYNTH_TOP) -json $::env(SYNTH_JSON)
yosys tee -q -o $::env(SYNTH_STAT) stat -json
