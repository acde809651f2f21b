# Loop engine and sequencer: lint, generated tables, synthesis and out-of-context timing
LOOP_BUILD := $(BUILD)/loop
LOOP_RTL   := rtl/common/gnss_pkg.sv $(sort $(wildcard rtl/loop/*.sv))
LOOP_SEEDS ?= 1 2 3

# The carry chains instantiate CCU2C, which Yosys reads only inside
# synth_ecp5, so every run on the engine alone reads a black box for it.
LOOP_CELLS := rtl/common/ecp5_cells.sv

.PHONY: lint-loop loop-tables-check synth-loop loop-ooc

lint: lint-loop

lint-loop: loop-tables-check
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module loop_top $(LOOP_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -DSYNTHESIS --top-module loop_top $(LOOP_RTL) $(LOOP_CELLS)
	iverilog -g2012 -s loop_top -o $(LOOP_BUILD)/lint.vvp $(LOOP_RTL)
	yosys -q -p "read_slang $(LOOP_RTL) $(LOOP_CELLS) --top loop_top; hierarchy -check -top loop_top"

# The committed program and arctangent packages must be what their generators write.
loop-tables-check:
	@mkdir -p $(LOOP_BUILD)
	python3 tools/gen_loop_atan.py $(LOOP_BUILD)/loop_atan_pkg.sv
	cmp $(LOOP_BUILD)/loop_atan_pkg.sv rtl/loop/loop_atan_pkg.sv
	python3 tools/loop_asm.py rtl/loop/loop_program.s $(LOOP_BUILD)/loop_code_pkg.sv
	cmp $(LOOP_BUILD)/loop_code_pkg.sv rtl/loop/loop_code_pkg.sv

synth-loop: $(LOOP_BUILD)/loop_top.json

$(LOOP_BUILD)/loop_top.json: $(LOOP_RTL) $(LOOP_CELLS) flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=loop_top SYNTH_FILES="$(LOOP_RTL) $(LOOP_CELLS)" SYNTH_JSON=$@ SYNTH_STAT=$(LOOP_BUILD)/loop_top.stat.json \
	  yosys -q -l $(LOOP_BUILD)/loop_top.synth.log -c flow/synth.tcl

# the whole loop engine alone at 120 MHz on grade 8, three seeds side by side
loop-ooc:
	flow/ooc/run_ooc.sh loop_top $(LOOP_BUILD)/ooc 120 8 "$(LOOP_SEEDS)" $(LOOP_RTL) $(LOOP_CELLS)
