# Correlator bank: lint, lane and bank timing out of context
CORR_RTL   := $(PKG) rtl/corr/carrier_table_pkg.sv rtl/corr/lane.sv rtl/corr/sample_tree.sv \
              rtl/corr/dump_collector.sv rtl/corr/corr_bank.sv
CORR_BUILD := $(BUILD)/corr
CORR_SEEDS ?= 1 2 3
CORR_FREQ  ?= 120
CORR_SPEED ?= 8

.PHONY: lint-corr lane-ooc corr-ooc corr-place corr-table
lint: lint-corr

lint-corr: corr-table
	@mkdir -p $(CORR_BUILD)
	verilator --lint-only -Wall flow/lint/top.vlt $(CORR_RTL) --top-module corr_bank
	iverilog -g2012 -s corr_bank -o $(CORR_BUILD)/corr_bank.vvp $(CORR_RTL)
	yosys -q -p "read_slang $(CORR_RTL) --top corr_bank; hierarchy -check -top corr_bank"

# the table is generated, and the check fails if the committed copy differs
corr-table:
	@mkdir -p $(CORR_BUILD)
	python3 tools/gen_carrier_table.py $(CORR_BUILD)/carrier_table_pkg.sv
	diff -q $(CORR_BUILD)/carrier_table_pkg.sv rtl/corr/carrier_table_pkg.sv

lane-ooc:
	flow/ooc/run_ooc.sh lane_ooc $(CORR_BUILD)/lane_ooc $(CORR_FREQ) $(CORR_SPEED) "$(CORR_SEEDS)" \
	  $(CORR_RTL) flow/ooc/lane_ooc.sv

corr-ooc:
	flow/ooc/run_ooc.sh corr_bank $(CORR_BUILD)/corr_ooc $(CORR_FREQ) $(CORR_SPEED) "$(CORR_SEEDS)" $(CORR_RTL)

# Whole bank placed but not routed, one seed. The fan-out check runs on the
# netlist first and fails if synthesis merged registers of different lanes.
CORR_PLACE_SEED ?= 1
CORR_PLACE      := $(CORR_BUILD)/corr_place

corr-place:
	@mkdir -p $(CORR_PLACE)
	yosys -q -l $(CORR_PLACE)/synth.log -p "read_slang $(CORR_RTL) --top corr_bank; \
	  synth_ecp5 -nowidelut -top corr_bank -json $(CORR_PLACE)/corr_bank.json; tee -o $(CORR_PLACE)/stat.txt stat"
	python3 flow/ooc/check_lane_fanout.py $(CORR_PLACE)/corr_bank.json
	nextpnr-ecp5 --85k --package CABGA554 --speed $(CORR_SPEED) --json $(CORR_PLACE)/corr_bank.json \
	  --out-of-context --placer static --freq $(CORR_FREQ) --seed $(CORR_PLACE_SEED) --no-route \
	  --report $(CORR_PLACE)/report_seed$(CORR_PLACE_SEED).json --log $(CORR_PLACE)/pnr_seed$(CORR_PLACE_SEED).log
	grep "Max frequency" $(CORR_PLACE)/pnr_seed$(CORR_PLACE_SEED).log
