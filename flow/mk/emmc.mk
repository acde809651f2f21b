# eMMC controllers: lint, synthesis alone, and place and route on the eMMC 0 pins
EMMC_BUILD := $(BUILD)/emmc
EMMC_RTL   := rtl/emmc/emmc_bus_pkg.sv $(filter-out rtl/emmc/emmc_bus_pkg.sv,$(sort $(wildcard rtl/emmc/*.sv)))
EMMC_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v
EMMC_CCU2C := rtl/common/ecp5_cells.sv
EMMC_SEEDS ?= 1 2 3
EMMC_SPEED ?= 8
EMMC_FREQ  ?= 100

.PHONY: lint-emmc emmc-adder-check synth-emmc emmc-pnr

lint: lint-emmc

lint-emmc: emmc-adder-check
	@mkdir -p $(EMMC_BUILD)
	verilator --lint-only -Wall $(EMMC_RTL) --top-module emmc_ctrl
	verilator --lint-only -Wall -DSYNTHESIS $(EMMC_CCU2C) rtl/emmc/emmc_stat_adder.sv --top-module emmc_stat_adder
	verilator --lint-only -Wall $(EMMC_RTL) flow/emmc/emmc_pnr_top.sv --top-module emmc_pnr_top
	iverilog -g2012 -Wall -s emmc_ctrl -o $(EMMC_BUILD)/lint.vvp $(EMMC_RTL)
	yosys -q -p "read_slang -v $(EMMC_CELLS) $(EMMC_CCU2C) $(EMMC_RTL) --top emmc_ctrl; hierarchy -check -top emmc_ctrl"

# The carry-chain write data of the statistics RAM against its behavioural
# branch with Yosys SAT, then once with a wrong cell function, which must fail.
EMMC_PROOF = read_slang -D SYNTHESIS $(EMMC_CCU2C) $(1) --top emmc_stat_adder; rename emmc_stat_adder gate; \
  read_slang -U SYNTHESIS rtl/emmc/emmc_stat_adder.sv --top emmc_stat_adder; rename emmc_stat_adder gold; \
  read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; miter -equiv -make_assert gold gate miter; \
  hierarchy -check -top miter; proc; flatten; opt_clean; sat -verify -prove-asserts -show-inputs miter

emmc-adder-check:
	@mkdir -p $(EMMC_BUILD)/adder
	yosys -q -l $(EMMC_BUILD)/adder/proof.log -p "$(call EMMC_PROOF,rtl/emmc/emmc_stat_adder.sv)"
	grep -q "SUCCESS" $(EMMC_BUILD)/adder/proof.log
	sed "s/BIT_INIT   = 16'h88B8/BIT_INIT   = 16'h88BC/" rtl/emmc/emmc_stat_adder.sv > $(EMMC_BUILD)/adder/wrong.sv
	grep -q "16'h88BC" $(EMMC_BUILD)/adder/wrong.sv
	! yosys -q -l $(EMMC_BUILD)/adder/wrong.log -p "$(call EMMC_PROOF,$(EMMC_BUILD)/adder/wrong.sv)" > /dev/null 2>&1
	grep -q "model found: FAIL" $(EMMC_BUILD)/adder/wrong.log

synth-emmc: $(EMMC_BUILD)/emmc_ctrl.json

$(EMMC_BUILD)/emmc_ctrl.json: $(EMMC_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=emmc_ctrl SYNTH_FILES="$(EMMC_CCU2C) $(EMMC_RTL)" SYNTH_JSON=$@ SYNTH_STAT=$(EMMC_BUILD)/emmc_ctrl.stat.json \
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
	SYNTH_TOP=emmc_pnr_top SYNTH_FILES="$(EMMC_CCU2C) $(EMMC_RTL) flow/emmc/emmc_pnr_top.sv" SYNTH_JSON=$@ \
	  SYNTH_STAT=$(EMMC_BUILD)/pnr/stat.json yosys -q -l $(EMMC_BUILD)/pnr/synth.log -c flow/synth.tcl

# A fault planted in the statistics path: retry events are dropped, so the
# eMMC bench must report RETRIES wrong.
EMMC_PLANT := $(EMMC_BUILD)/plant
EMMC_PLANT_RTL := $(addprefix $(EMMC_PLANT)/rtl/,$(notdir $(EMMC_RTL)))

.PHONY: emmc-counter-plant
ci: emmc-counter-plant

emmc-counter-plant:
	@mkdir -p $(EMMC_PLANT)/rtl
	cp $(EMMC_RTL) $(EMMC_PLANT)/rtl/
	sed -i "s/event_word\[WORD_RETRIES\]    = retry_event;/event_word[WORD_RETRIES]    = 1'b0;/" \
	  $(EMMC_PLANT)/rtl/emmc_ctrl.sv
	grep -q "event_word\[WORD_RETRIES\]    = 1'b0;" $(EMMC_PLANT)/rtl/emmc_ctrl.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mem_emmc_tb \
	  -Mdir $(EMMC_PLANT)/obj $(EMMC_PLANT_RTL) tb/models/emmc_model.sv tb/unit/mem_emmc_tb.sv > $(EMMC_PLANT)/build.log 2>&1
	$(EMMC_PLANT)/obj/Vmem_emmc_tb > $(EMMC_PLANT)/run.log 2>&1 || true
	grep "FAIL" $(EMMC_PLANT)/run.log
	grep -q "FAIL: RETRIES" $(EMMC_PLANT)/run.log
	! grep -q "^mem_emmc_tb PASS" $(EMMC_PLANT)/run.log
