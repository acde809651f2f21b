# Acquisition searchers: lint, synthesis and out-of-context timing
ACQ_BUILD := $(BUILD)/acq
ACQ_CORE  := rtl/corr/carrier_table_pkg.sv rtl/acq/acq_accumulator.sv rtl/acq/searcher.sv
ACQ_RTL   := $(ACQ_CORE) rtl/acq/search_bank.sv
ACQ_SEEDS ?= 1 2 3

.PHONY: lint-acq synth-acq acq-ooc

lint: lint-acq

lint-acq:
	@mkdir -p $(ACQ_BUILD)
	verilator --lint-only -Wall $(ACQ_CORE) --top-module searcher
	verilator --lint-only -Wall -DSYNTHESIS rtl/acq/acq_accumulator.sv --top-module acq_accumulator
	verilator --lint-only -Wall $(ACQ_RTL) --top-module search_bank
	iverilog -g2012 -s search_bank -o $(ACQ_BUILD)/lint.vvp $(ACQ_RTL)
	yosys -q -p "read_slang $(ACQ_RTL) --top search_bank; hierarchy -check -top search_bank"

synth-acq: $(ACQ_BUILD)/search_bank.json

$(ACQ_BUILD)/search_bank.json: $(ACQ_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=search_bank SYNTH_FILES="$(ACQ_RTL)" SYNTH_JSON=$@ SYNTH_STAT=$(ACQ_BUILD)/search_bank.stat.json \
	  yosys -q -l $(ACQ_BUILD)/search_bank.synth.log -c flow/synth.tcl

# one searcher alone at 120 MHz on grade 8, seeds side by side
acq-ooc:
	flow/ooc/run_ooc.sh searcher $(ACQ_BUILD)/ooc 120 8 "$(ACQ_SEEDS)" $(ACQ_CORE)
