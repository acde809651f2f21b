# eMMC controllers: lint, synthesis alone, and place and route on the eMMC 0 pins
EMMC_BUILD := $(BUILD)/emmc
EMMC_RTL   := rtl/emmc/emmc_bus_pkg.sv $(filter-out rtl/emmc/emmc_bus_pkg.sv,$(sort $(wildcard rtl/emmc/*.sv)))
EMMC_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v
EMMC_SEEDS ?= 1 2 3
EMMC_SPEED ?= 8
EMMC_FREQ  ?= 100

.PHONY: lint-emmc synth-emmc emmc-pnr

lint: lint-emmc

lint-emmc:
	@mkdir -p $(EMMC_BUILD)
	verilator --lint-only -Wall $(EMMC_RTL) --top-module emmc_ctrl
	verilator --lint-only -Wall $(EMMC_RTL) flow/emmc/emmc_pnr_top.sv --top-module emmc_pnr_top
	iverilog -g2012 -Wall -s emmc_ctrl -o $(EMMC_BUILD)/lint.vvp $(EMMC_RTL)
	yosys -q -p "read_slang -v $(EMMC_CELLS) $(EMMC_RTL) --top emmc_ctrl; hierarchy -check -top emmc_ctrl"

synth-emmc: $(EMMC_BUILD)/emmc_ctrl.json

$(EMMC_BUILD)/emmc_ctrl.json: $(EMMC_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=emmc_ctrl SYNTH_FILES="$(EMMC_RTL)" SYNTH_JSON=$@ SYNTH_STAT=$(EMMC_BUILD)/emmc_ctrl.stat.json \
	  yosys -q -l $(EMMC_BUILD)/emmc_ctrl.synth.log -c flow/synth.tcl

# The I/O cells need pins, so the unit is placed with the harness on the
# balls of device 0, at 100 MHz on grade 8 (EMMC_SPEED), seeds side by side.
# Any seed below EMMC_FREQ or without a report fails the target.
emmc-pnr: $(EMMC_BUILD)/pnr/emmc_pnr_top.json
	cp flow/emmc/emmc_pnr.lpf $(EMMC_BUILD)/pnr/emmc_pnr.lpf
	sed -n 's/"emmc0_/"emmc_/p' constraints/adamello.lpf >> $(EMMC_BUILD)/pnr/emmc_pnr.lpf
	rm -f $(EMMC_BUILD)/pnr/report_seed*.json
	for seed in $(EMMC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $(EMMC_SPEED) --json $< --lpf $(EMMC_BUILD)/pnr/emmc_pnr.lpf \
	    --freq $(EMMC_FREQ) --seed $$seed --report $(EMMC_BUILD)/pnr/report_seed$$seed.json \
	    --log $(EMMC_BUILD)/pnr/pnr_seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	python3 flow/ooc/ooc_summary.py $(EMMC_BUILD)/pnr $(EMMC_FREQ) $(EMMC_SEEDS) > $(EMMC_BUILD)/pnr/summary.md; \
	  status=$$?; cat $(EMMC_BUILD)/pnr/summary.md; exit $$status

$(EMMC_BUILD)/pnr/emmc_pnr_top.json: $(EMMC_RTL) flow/emmc/emmc_pnr_top.sv flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=emmc_pnr_top SYNTH_FILES="$(EMMC_RTL) flow/emmc/emmc_pnr_top.sv" SYNTH_JSON=$@ \
	  SYNTH_STAT=$(EMMC_BUILD)/pnr/stat.json yosys -q -l $(EMMC_BUILD)/pnr/synth.log -c flow/synth.tcl
