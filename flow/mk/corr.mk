# Correlator bank: lint, lane and bank timing out of context
# ecp5_cells.sv holds the CCU2C black box that read_slang needs
CORR_RTL   := $(PKG) rtl/corr/carrier_table_pkg.sv rtl/common/ecp5_cells.sv rtl/corr/lane_adder.sv \
              rtl/corr/lane.sv rtl/corr/sample_tree.sv rtl/corr/dump_collector.sv rtl/corr/corr_bank.sv
CORR_BUILD := $(BUILD)/corr
CORR_SEEDS ?= 1 2 3
CORR_FREQ  ?= 120
CORR_SPEED ?= 8

.PHONY: lint-corr lane-ooc corr-ooc corr-place corr-table corr-adder-check lane-equiv
lint: lint-corr

lint-corr: corr-table corr-adder-check
	@mkdir -p $(CORR_BUILD)
	verilator --lint-only -Wall flow/lint/top.vlt $(CORR_RTL) --top-module corr_bank
	verilator --lint-only -Wall -DSYNTHESIS rtl/common/ecp5_cells.sv rtl/corr/lane_adder.sv --top-module lane_adder
	iverilog -g2012 -s corr_bank -o $(CORR_BUILD)/corr_bank.vvp $(CORR_RTL)
	yosys -q -p "read_slang $(CORR_RTL) --top corr_bank; hierarchy -check -top corr_bank"

# the table is generated, and the check fails if the committed copy differs
corr-table:
	@mkdir -p $(CORR_BUILD)
	python3 tools/gen_carrier_table.py $(CORR_BUILD)/carrier_table_pkg.sv
	diff -q $(CORR_BUILD)/carrier_table_pkg.sv rtl/corr/carrier_table_pkg.sv

# The carry-cell adders of the lane against their behavioural branch, in
# every width and mode the lane uses, then once against the wrong mode,
# where the proof must fail.
CORR_ADDER := $(CORR_BUILD)/adder

corr-adder-check:
	@mkdir -p $(CORR_ADDER)
	flow/ooc/check_lane_adder.sh rtl/corr/lane_adder.sv rtl/common/ecp5_cells.sv $(CORR_ADDER) 32 0
	flow/ooc/check_lane_adder.sh rtl/corr/lane_adder.sv rtl/common/ecp5_cells.sv $(CORR_ADDER) 28 0
	flow/ooc/check_lane_adder.sh rtl/corr/lane_adder.sv rtl/common/ecp5_cells.sv $(CORR_ADDER) 18 1
	flow/ooc/check_lane_adder.sh rtl/corr/lane_adder.sv rtl/common/ecp5_cells.sv $(CORR_ADDER) 27 2
	! flow/ooc/check_lane_adder.sh rtl/corr/lane_adder.sv rtl/common/ecp5_cells.sv $(CORR_ADDER)/wrong 27 2 1 \
	  > $(CORR_ADDER)/wrong.log 2>&1
	grep -q "proof did fail" $(CORR_ADDER)/wrong/check_27_2.log

# The lane against the lane of a reference commit, proved equivalent in its
# synthesis and simulation forms, then a copy with one collector half read
# from the wrong word, where the proof must fail.
LANE_EQUIV_REF ?= 6336d76
LANE_EQUIV     := $(CORR_BUILD)/lane_equiv

lane-equiv:
	@mkdir -p $(LANE_EQUIV)/reference $(LANE_EQUIV)/wrong
	git show $(LANE_EQUIV_REF):rtl/corr/lane.sv > $(LANE_EQUIV)/reference/lane.sv
	git show $(LANE_EQUIV_REF):rtl/corr/lane_adder.sv > $(LANE_EQUIV)/reference/lane_adder.sv
	flow/corr/lane_equiv.sh $(LANE_EQUIV)/reference rtl/corr $(LANE_EQUIV)/proof
	cp rtl/corr/lane_adder.sv $(LANE_EQUIV)/wrong/lane_adder.sv
	sed 's/collect_index = IDX_PERIOD;/collect_index = IDX_INFO;/' rtl/corr/lane.sv > $(LANE_EQUIV)/wrong/lane.sv
	! cmp -s rtl/corr/lane.sv $(LANE_EQUIV)/wrong/lane.sv
	! flow/corr/lane_equiv.sh $(LANE_EQUIV)/reference $(LANE_EQUIV)/wrong $(LANE_EQUIV)/wrong_proof \
	  > $(LANE_EQUIV)/wrong.log 2>&1
	grep -q "unproven .equiv cells in 'equiv_status -assert'" $(LANE_EQUIV)/wrong_proof/synthesis_equiv.log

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
