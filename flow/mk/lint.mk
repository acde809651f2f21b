# Lint of the whole design in the three front ends that must accept it
LINT_BUILD := $(BUILD)/lint
LINT_TOP   ?= adamello_top
LINT_WAIVE := $(sort $(wildcard flow/lint/*.vlt))

.PHONY: lint lint-verilator lint-icarus lint-slang

lint: lint-verilator lint-icarus lint-slang

lint-verilator:
	@mkdir -p $(LINT_BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(LINT_TOP) $(LINT_WAIVE) $(RTL) \
	  2>&1 | tee $(LINT_BUILD)/verilator.log; test $${PIPESTATUS[0]} -eq 0

lint-icarus:
	@mkdir -p $(LINT_BUILD)
	iverilog -g2012 -s $(LINT_TOP) -o $(LINT_BUILD)/icarus.vvp $(RTL) \
	  2>&1 | tee $(LINT_BUILD)/icarus.log; test $${PIPESTATUS[0]} -eq 0

lint-slang:
	@mkdir -p $(LINT_BUILD)
	yosys -q -l $(LINT_BUILD)/slang.log -p "read_slang $(RTL) --top $(LINT_TOP); hierarchy -check -top $(LINT_TOP)"
