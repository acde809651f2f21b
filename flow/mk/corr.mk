# Correlator bank: lint, lane and bank timing out of context
CORR_RTL   := $(PKG) rtl/corr/carrier_table_pkg.sv rtl/corr/lane.sv rtl/corr/sample_tree.sv \
              rtl/corr/dump_collector.sv rtl/corr/corr_bank.sv
CORR_BUILD := $(BUILD)/corr
CORR_SEEDS ?= 1 2 3
CORR_FREQ  ?= 120
CORR_SPEED ?= 8

.PHONY: lint-corr lane-ooc corr-ooc corr-table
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
