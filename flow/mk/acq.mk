# Acquisition searchers: lint, synthesis and out-of-context timing
ACQ_BUILD := $(BUILD)/acq
ACQ_CORE  := rtl/corr/carrier_table_pkg.sv rtl/common/ecp5_cells.sv rtl/acq/acq_accumulator.sv rtl/acq/acq_drain.sv rtl/acq/searcher.sv
ACQ_RTL   := $(ACQ_CORE) rtl/acq/search_bank.sv
ACQ_SEEDS ?= 1 2 3

.PHONY: lint-acq acq-cells-check synth-acq acq-ooc

lint: lint-acq

lint-acq: acq-cells-check acq-select-check
	@mkdir -p $(ACQ_BUILD)
	verilator --lint-only -Wall $(ACQ_CORE) --top-module searcher
	verilator --lint-only -Wall -DSYNTHESIS rtl/common/ecp5_cells.sv rtl/acq/acq_accumulator.sv --top-module acq_accumulator
	verilator --lint-only -Wall -DSYNTHESIS rtl/common/ecp5_cells.sv rtl/acq/acq_accumulator.sv --top-module acq_adder
	verilator --lint-only -Wall -DSYNTHESIS rtl/common/ecp5_cells.sv rtl/acq/acq_accumulator.sv --top-module acq_compare
	verilator --lint-only -Wall -DSYNTHESIS rtl/common/ecp5_cells.sv rtl/acq/acq_accumulator.sv --top-module acq_addsub
	verilator --lint-only -Wall -DSYNTHESIS rtl/common/ecp5_cells.sv rtl/acq/acq_drain.sv --top-module acq_drain
	verilator --lint-only -Wall $(ACQ_RTL) --top-module search_bank
	iverilog -g2012 -s search_bank -o $(ACQ_BUILD)/lint.vvp $(ACQ_RTL)
	yosys -q -p "read_slang $(ACQ_RTL) --top search_bank; hierarchy -check -top search_bank"

# The carry-cell and slice-mux modules against their behavioural branch, then
# once with a changed cell function, where the proof must fail.
ACQ_CELLS := $(ACQ_BUILD)/cells

acq-cells-check:
	@mkdir -p $(ACQ_CELLS)/wrong
	flow/ooc/check_acq_cells.sh rtl/acq/acq_accumulator.sv rtl/acq/acq_accumulator.sv acq_accumulator $(ACQ_CELLS)
	flow/ooc/check_acq_cells.sh rtl/acq/acq_accumulator.sv rtl/acq/acq_accumulator.sv acq_adder $(ACQ_CELLS)
	flow/ooc/check_acq_cells.sh rtl/acq/acq_accumulator.sv rtl/acq/acq_accumulator.sv acq_compare $(ACQ_CELLS)
	flow/ooc/check_acq_cells.sh rtl/acq/acq_accumulator.sv rtl/acq/acq_accumulator.sv acq_addsub $(ACQ_CELLS)
	flow/ooc/check_acq_cells.sh rtl/acq/acq_drain.sv rtl/acq/acq_drain.sv acq_drain $(ACQ_CELLS)
	sed "s/START_INIT = 16'h0008/START_INIT = 16'h000A/" rtl/acq/acq_accumulator.sv > $(ACQ_CELLS)/wrong/acq_accumulator.sv
	grep -q "START_INIT = 16'h000A" $(ACQ_CELLS)/wrong/acq_accumulator.sv
	! flow/ooc/check_acq_cells.sh $(ACQ_CELLS)/wrong/acq_accumulator.sv rtl/acq/acq_accumulator.sv acq_accumulator \
	  $(ACQ_CELLS)/wrong > $(ACQ_CELLS)/wrong.log 2>&1
	grep -q "FAIL" $(ACQ_CELLS)/wrong/check_acq_accumulator.log

synth-acq: $(ACQ_BUILD)/search_bank.json

$(ACQ_BUILD)/search_bank.json: $(ACQ_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=search_bank SYNTH_FILES="$(ACQ_RTL)" SYNTH_JSON=$@ SYNTH_STAT=$(ACQ_BUILD)/search_bank.stat.json \
	  yosys -q -l $(ACQ_BUILD)/search_bank.synth.log -c flow/synth.tcl

# one searcher alone at 120 MHz on grade 8, seeds side by side
acq-ooc:
	flow/ooc/run_ooc.sh searcher $(ACQ_BUILD)/ooc 120 8 "$(ACQ_SEEDS)" $(ACQ_CORE)

# The select adder's carry cells against their behavioural branch at the
# widths that the searcher uses, then once with a generate left on while the
# alternative is selected, where the proof must fail.
.PHONY: acq-select-check acq-equiv
acq-select-check:
	@mkdir -p $(ACQ_CELLS)/select/wrong
	verilator --lint-only -Wall -DSYNTHESIS rtl/common/ecp5_cells.sv rtl/acq/acq_accumulator.sv --top-module acq_select_add
	flow/acq/check_select_add.sh rtl/acq/acq_accumulator.sv rtl/acq/acq_accumulator.sv $(ACQ_CELLS)/select 11 12 18 32 37
	sed "s/SELECT_INIT = 16'hDE12/SELECT_INIT = 16'hDE1A/" rtl/acq/acq_accumulator.sv > $(ACQ_CELLS)/select/wrong/acq_accumulator.sv
	grep -q "SELECT_INIT = 16'hDE1A" $(ACQ_CELLS)/select/wrong/acq_accumulator.sv
	! flow/acq/check_select_add.sh $(ACQ_CELLS)/select/wrong/acq_accumulator.sv rtl/acq/acq_accumulator.sv \
	  $(ACQ_CELLS)/select/wrong 11 > $(ACQ_CELLS)/select/wrong.log 2>&1
	grep -q "FAIL" $(ACQ_CELLS)/select/wrong/check_11.log

# The searcher against the one of a reference commit, then a copy of the
# reference whose schedule count stops at 2, which must fail.
ACQ_EQUIV_REF ?= 6336d76
ACQ_EQUIV     := $(ACQ_BUILD)/equiv

acq-equiv:
	rm -rf $(ACQ_EQUIV)/reference $(ACQ_EQUIV)/wrong
	mkdir -p $(ACQ_EQUIV)/reference $(ACQ_EQUIV)/wrong/rtl/acq
	git archive $(ACQ_EQUIV_REF) rtl/acq | tar -x -C $(ACQ_EQUIV)/reference
	# The number of phases to a carry chain only regroups sums that are each
	# formed alone, but the proof matches registers by name, so the reference
	# takes the grouping of the design under test.
	sed -i "s/localparam int CHAIN_PHASES = [0-9]*;/$$(grep -o 'localparam int CHAIN_PHASES = [0-9]*;' rtl/acq/searcher.sv)/" \
	  $(ACQ_EQUIV)/reference/rtl/acq/searcher.sv
	grep -q "$$(grep -o 'localparam int CHAIN_PHASES = [0-9]*;' rtl/acq/searcher.sv)" $(ACQ_EQUIV)/reference/rtl/acq/searcher.sv
	flow/acq/prove_search_equiv.sh searcher $(ACQ_EQUIV)/reference/rtl/acq rtl/acq $(ACQ_EQUIV)/searcher
	cp $(ACQ_EQUIV)/reference/rtl/acq/*.sv $(ACQ_EQUIV)/wrong/rtl/acq/
	sed -i "s/if (sched_left != 18'd1) sched_left/if (sched_left != 18'd2) sched_left/" $(ACQ_EQUIV)/wrong/rtl/acq/searcher.sv
	grep -q "sched_left != 18'd2" $(ACQ_EQUIV)/wrong/rtl/acq/searcher.sv
	! flow/acq/prove_search_equiv.sh searcher $(ACQ_EQUIV)/wrong/rtl/acq rtl/acq $(ACQ_EQUIV)/searcher_wrong \
	  > $(ACQ_EQUIV)/wrong.log 2>&1
	grep -q "unproven" $(ACQ_EQUIV)/searcher_wrong/status.txt
