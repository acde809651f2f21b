# Quality monitor: lint and out-of-context timing
QUALITY_BUILD := $(BUILD)/quality
QUALITY_RTL   := $(PKG) rtl/quality/quality_pkg.sv rtl/quality/quality_top.sv
QUALITY_SEEDS ?= 1 2 3

.PHONY: lint-quality quality-ooc

lint: lint-quality

lint-quality:
	@mkdir -p $(QUALITY_BUILD)
	verilator --lint-only -Wall flow/lint/top.vlt $(QUALITY_RTL) --top-module quality_top
	iverilog -g2012 -s quality_top -o $(QUALITY_BUILD)/lint.vvp $(QUALITY_RTL)
	yosys -q -p "read_slang $(QUALITY_RTL) --top quality_top; hierarchy -check -top quality_top"

# the monitor alone at 120 MHz on grade 8, seeds side by side
quality-ooc:
	flow/ooc/run_ooc.sh quality_top $(QUALITY_BUILD)/ooc 120 8 "$(QUALITY_SEEDS)" $(QUALITY_RTL)
