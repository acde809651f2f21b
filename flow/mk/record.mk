# Recording path: Murphi models of the frame ring, lint of rtl/record

MEM_BUILD := $(BUILD)/mem
MODELS    := formal/ring_protocol.m formal/ring_pipeline.m

.PHONY: model model-seeds lint-record synth-record

# Both models, each within five minutes; any error, miss or time-out fails.
model:
	@fail=0; for m in $(MODELS); do \
	  formal/run_model.sh $$m $(MEM_BUILD)/models || fail=1; \
	done; exit $$fail

# Every check of the models must catch its seeded bug.
model-seeds:
	@fail=0; while read -r seed expected; do \
	  case $$seed in ''|'#'*) continue ;; esac; \
	  formal/run_model.sh formal/$${seed%%.*}.m $(MEM_BUILD)/seeds \
	    formal/seeds/$$seed.patch "$$expected" || fail=1; \
	done < formal/seeds/expected.txt; exit $$fail

REC_RTL   := $(sort $(wildcard rtl/record/*.sv))
REC_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v

lint: lint-record

lint-record:
	@mkdir -p $(MEM_BUILD)
	verilator --lint-only -Wall --top-module record_top flow/lint/top.vlt $(PKG) $(REC_RTL)
	iverilog -g2012 -s record_top -o $(MEM_BUILD)/record_top.lint.vvp $(PKG) $(REC_RTL)
	yosys -q -p "read_slang -v $(REC_CELLS) $(PKG) $(REC_RTL) --top record_top; hierarchy -check -top record_top"

# record_top alone at full size, cell counts in $(MEM_BUILD)/record_top.stat.json
synth-record: $(MEM_BUILD)/record_top.json

$(MEM_BUILD)/record_top.json: $(PKG) $(REC_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=record_top SYNTH_FILES="$(PKG) $(REC_RTL)" SYNTH_JSON=$@ SYNTH_STAT=$(MEM_BUILD)/record_top.stat.json \
	  yosys -q -l $(MEM_BUILD)/record_top.synth.log -c flow/synth.tcl

# record_top alone, out of context, seeds side by side. Any seed below REC_FREQ
# fails the target. The unit margin is checked with REC_FREQ=133.
REC_SEEDS ?= 1 2 3
REC_FREQ  ?= 100
REC_SPEED ?= 8

.PHONY: record-ooc

record-ooc:
	flow/ooc/run_ooc.sh record_ooc $(MEM_BUILD)/ooc $(REC_FREQ) $(REC_SPEED) "$(REC_SEEDS)" \
	  $(PKG) $(REC_RTL) flow/ooc/record_ooc.sv
