# Quality monitor: lint, packed area and out-of-context timing
QUALITY_BUILD := $(BUILD)/quality
QUALITY_RTL   := $(PKG) rtl/quality/quality_pkg.sv rtl/quality/quality_top.sv
QUALITY_SEEDS ?= 1 2 3

.PHONY: lint-quality quality-ooc quality-pack capture-pack

lint: lint-quality

lint-quality:
	@mkdir -p $(QUALITY_BUILD)
	verilator --lint-only -Wall flow/lint/top.vlt $(QUALITY_RTL) --top-module quality_top
	iverilog -g2012 -s quality_top -o $(QUALITY_BUILD)/lint.vvp $(QUALITY_RTL)
	yosys -q -p "read_slang $(QUALITY_RTL) --top quality_top; hierarchy -check -top quality_top"

# the monitor alone at 120 MHz on grade 8, seeds side by side
quality-ooc:
	flow/ooc/run_ooc.sh quality_top $(QUALITY_BUILD)/ooc 120 8 "$(QUALITY_SEEDS)" $(QUALITY_RTL)

# packed cells of the monitor and of the capture stage alone, the figures the
# area budget counts; the capture stage loses its I/O register attribute here
# because a unit packed alone has no pads
quality-pack:
	@mkdir -p $(QUALITY_BUILD)/pack
	yosys -q -p "read_slang $(QUALITY_RTL) --top quality_top; synth_ecp5 -nowidelut -top quality_top -json $(QUALITY_BUILD)/pack/quality_top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(QUALITY_BUILD)/pack/quality_top.json \
	  --out-of-context --pack-only --log $(QUALITY_BUILD)/pack/quality_top.log > /dev/null 2>&1
	grep -E "(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD|MULT18X18D):" $(QUALITY_BUILD)/pack/quality_top.log

capture-pack:
	@mkdir -p $(QUALITY_BUILD)/pack
	yosys -q -p "read_slang $(PKG) rtl/capture/capture_crossing.sv rtl/capture/capture_top.sv --top capture_top; \
	  synth_ecp5 -nowidelut -top capture_top; setattr -unset syn_useioff; write_json $(QUALITY_BUILD)/pack/capture_top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(QUALITY_BUILD)/pack/capture_top.json \
	  --out-of-context --pack-only --log $(QUALITY_BUILD)/pack/capture_top.log > /dev/null 2>&1
	grep -E "(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD|MULT18X18D):" $(QUALITY_BUILD)/pack/capture_top.log
