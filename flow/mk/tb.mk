# Testbenches of the core domain and the top level
TB_BUILD  := $(BUILD)/tb
TB_VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
             -Itb/unit -Itb/top -Itb/models flow/lint/top.vlt
TB_LINK   := -LDFLAGS -pthread

.PHONY: tb-unit tb-clock tb-corr tb-search tb-loop tb-quality tb-top tb-top-short tb-icarus

# Every bench runs as it stands and must pass, then on its planted wrong
# input, where it must fail.
tb-unit: tb-clock tb-corr tb-corr-edge tb-corr-short tb-corr-loop tb-search tb-search-short tb-loop \
         tb-loop-short tb-loop-sequencer tb-loop-settle tb-quality

# oscillator, PLL and clock switch models
TB_CLOCK_BIN := $(TB_BUILD)/clock/Vclock_models_tb
$(TB_CLOCK_BIN): tb/unit/clock/clock_models_tb.sv tb/models/clock_primitives_model.sv tb/models/clock_source_model.sv
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) --top-module clock_models_tb --Mdir $(@D) \
	  tb/models/clock_primitives_model.sv tb/models/clock_source_model.sv tb/unit/clock/clock_models_tb.sv

tb-clock: $(TB_CLOCK_BIN)
	set -o pipefail; $(TB_CLOCK_BIN) | tee $(TB_BUILD)/clock/run.log
	! $(TB_CLOCK_BIN) +wrong > $(TB_BUILD)/clock/wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/clock/wrong.log

# correlator bank against the model
TB_CORR_BIN := $(TB_BUILD)/corr/Vcorr_bank_tb
$(TB_CORR_BIN): tb/unit/corr/corr_bank_tb.sv tb/unit/corr/short_code_signal.svh tb/unit/adm_model_dpi.svh \
                $(CORR_RTL) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) --top-module corr_bank_tb --Mdir $(@D) \
	  $(CORR_RTL) tb/unit/corr/corr_bank_tb.sv $(abspath $(MODEL_LIB)) $(TB_LINK)

tb-corr: $(TB_CORR_BIN)
	set -o pipefail; $(TB_CORR_BIN) | tee $(TB_BUILD)/corr/run.log
	! $(TB_CORR_BIN) +wrong > $(TB_BUILD)/corr/wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/corr/wrong.log

# commands in the enable cycle of a context 1 epoch end
.PHONY: tb-corr-edge
tb-corr-edge: $(TB_CORR_BIN)
	set -o pipefail; $(TB_CORR_BIN) +edge_commands | tee $(TB_BUILD)/corr/edge.log

# Codes of 255 chips at a code word near 2^28, the model's loop engine
# closing the loop over the bank's dumps, then ten epochs of it from random
# start values. The simulation checks of the lanes and the collector may fire
# before the first edge applies the reset, so their errors are not fatal there.
.PHONY: tb-corr-short
tb-corr-short: $(TB_CORR_BIN)
	set -o pipefail; $(TB_CORR_BIN) +short_loop | tee $(TB_BUILD)/corr/short.log
	! $(TB_CORR_BIN) +short_loop +wrong > $(TB_BUILD)/corr/short_wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/corr/short_wrong.log
	$(TB_CORR_BIN) +short_loop +short_epochs=10 +verilator+rand+reset+2 +verilator+seed+42 \
	  +verilator+error+limit+1000 > $(TB_BUILD)/corr/short_random.log 2>&1
	grep -q "corr_bank_tb: PASS" $(TB_BUILD)/corr/short_random.log

# search bank against the model
TB_SEARCH_BIN := $(TB_BUILD)/search/Vsearch_bank_tb
$(TB_SEARCH_BIN): tb/unit/acq/search_bank_tb.sv tb/unit/corr/short_code_signal.svh tb/unit/adm_model_dpi.svh \
                  $(ACQ_RTL) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) --top-module search_bank_tb --Mdir $(@D) \
	  $(PKG) $(ACQ_RTL) tb/unit/acq/search_bank_tb.sv $(abspath $(MODEL_LIB)) $(TB_LINK)

tb-search: $(TB_SEARCH_BIN)
	set -o pipefail; $(TB_SEARCH_BIN) | tee $(TB_BUILD)/search/run.log
	! $(TB_SEARCH_BIN) +wrong > $(TB_BUILD)/search/wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/search/wrong.log

# Codes of 255 chips and of 254 chips interleaved at a code word of 2^28. The
# second wrong run expects every snapshot word one sample later.
.PHONY: tb-search-short
tb-search-short: $(TB_SEARCH_BIN)
	set -o pipefail; $(TB_SEARCH_BIN) +short_codes | tee $(TB_BUILD)/search/short.log
	! $(TB_SEARCH_BIN) +short_codes +wrong > $(TB_BUILD)/search/short_wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/search/short_wrong.log
	! $(TB_SEARCH_BIN) +short_codes +snapshot_shift > $(TB_BUILD)/search/short_shift.log 2>&1
	grep -q "snapshot word 0 (tag [0-9]*) is" $(TB_BUILD)/search/short_shift.log

# loop engine against the model, with the lanes model closing the loop
LOOP_RTL_FILES := $(filter rtl/loop/%,$(RTL))
TB_LOOP_BIN := $(TB_BUILD)/loop/Vloop_top_tb
TB_CFLAGS   := -CFLAGS "-std=c++17 -I$(abspath model/src) -I$(abspath model/include)"
$(TB_LOOP_BIN): tb/unit/loop/loop_top_tb.sv tb/unit/loop/loop_model_dpi.cc tb/unit/adm_model_dpi.svh \
                tb/unit/corr/short_code_signal.svh \
                $(LOOP_RTL_FILES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) --top-module loop_top_tb --Mdir $(@D) $(TB_CFLAGS) \
	  $(PKG) $(LOOP_RTL_FILES) tb/unit/loop/loop_top_tb.sv $(abspath tb/unit/loop/loop_model_dpi.cc) \
	  $(abspath $(MODEL_LIB)) $(TB_LINK)

tb-loop: $(TB_LOOP_BIN)
	set -o pipefail; $(TB_LOOP_BIN) | tee $(TB_BUILD)/loop/run.log
	! $(TB_LOOP_BIN) +wrong > $(TB_BUILD)/loop/wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/loop/wrong.log

# codes of 255 chips at a code word near 2^28 in closed loop
.PHONY: tb-loop-short tb-loop-sequencer
tb-loop-short: $(TB_LOOP_BIN)
	set -o pipefail; $(TB_LOOP_BIN) +short_loop | tee $(TB_BUILD)/loop/short.log
	! $(TB_LOOP_BIN) +short_loop +wrong > $(TB_BUILD)/loop/short_wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/loop/short_wrong.log

# A channel disabled, given a new code and enabled again while its search
# runs, and six channels whose searches miss on four searchers. The wrong
# run gives the model a code rate 1 LSB off for channel 0.
tb-loop-sequencer: $(TB_LOOP_BIN)
	set -o pipefail; $(TB_LOOP_BIN) +sequencer | tee $(TB_BUILD)/loop/sequencer.log
	! $(TB_LOOP_BIN) +sequencer +wrong > $(TB_BUILD)/loop/sequencer_wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/loop/sequencer_wrong.log

# Every channel in track when the reference switches, then 130 epochs through
# both settling stages and back to the track set. The wrong run gives the
# model a code rate 1 LSB off for channel 0.
.PHONY: tb-loop-settle
tb-loop-settle: $(TB_LOOP_BIN)
	set -o pipefail; $(TB_LOOP_BIN) +settle | tee $(TB_BUILD)/loop/settle.log
	! $(TB_LOOP_BIN) +settle +wrong > $(TB_BUILD)/loop/settle_wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/loop/settle_wrong.log

# The correlator bank and the loop engine in closed loop, with codes of 255
# chips at a code word near 2^28 and starts from the model searcher's
# detections. Every dump, lane command and status word is held against the
# model step by step and against a model loop started from the design's own
# starts. The wrong run starts that model loop 3,000,000 LSB off in code phase
# on one channel.
TB_CORR_LOOP_BIN := $(TB_BUILD)/corr_loop/Vcorr_loop_tb
$(TB_CORR_LOOP_BIN): tb/unit/corr/corr_loop_tb.sv tb/unit/corr/short_code_signal.svh tb/unit/adm_model_dpi.svh \
                     $(CORR_RTL) $(LOOP_RTL_FILES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) --top-module corr_loop_tb --Mdir $(@D) \
	  $(CORR_RTL) $(LOOP_RTL_FILES) tb/unit/corr/corr_loop_tb.sv $(abspath $(MODEL_LIB)) $(TB_LINK)

.PHONY: tb-corr-loop
tb-corr-loop: $(TB_CORR_LOOP_BIN)
	set -o pipefail; $(TB_CORR_LOOP_BIN) | tee $(TB_BUILD)/corr_loop/run.log
	! $(TB_CORR_LOOP_BIN) +wrong +epochs=4 > $(TB_BUILD)/corr_loop/wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/corr_loop/wrong.log

# quality monitor against the model
QUALITY_RTL_FILES := $(filter rtl/quality/%,$(RTL))
TB_QUALITY_BIN := $(TB_BUILD)/quality/Vquality_top_tb
$(TB_QUALITY_BIN): tb/unit/quality/quality_top_tb.sv tb/unit/quality/quality_model_dpi.cc \
                   tb/unit/loop/loop_model_dpi.cc tb/unit/adm_model_dpi.svh $(QUALITY_RTL_FILES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) --top-module quality_top_tb --Mdir $(@D) $(TB_CFLAGS) \
	  $(PKG) $(QUALITY_RTL_FILES) tb/unit/quality/quality_top_tb.sv \
	  $(abspath tb/unit/quality/quality_model_dpi.cc) $(abspath tb/unit/loop/loop_model_dpi.cc) \
	  $(abspath $(MODEL_LIB)) $(TB_LINK)

tb-quality: $(TB_QUALITY_BIN)
	set -o pipefail; $(TB_QUALITY_BIN) | tee $(TB_BUILD)/quality/run.log
	! $(TB_QUALITY_BIN) +wrong +samples=400000 > $(TB_BUILD)/quality/wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/quality/wrong.log

# top-level harness around adamello_top with the device models
TB_TOP_MODELS := tb/models/clock_primitives_model.sv tb/models/clock_source_model.sv \
                 tb/models/pps_model.sv tb/models/adc_model.sv tb/models/sdram_model.sv \
                 tb/models/emmc_model.sv tb/models/usb_host_model.sv tb/models/spi_flash_model.sv \
                 tb/scoreboard/rec_scoreboard.sv
TB_TOP_BIN    := $(TB_BUILD)/top/Vtb_top
$(TB_TOP_BIN): tb/top/tb_top.sv $(TB_TOP_MODELS) tb/unit/adm_model_dpi.svh $(RTL) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(TB_VFLAGS) -Wno-PINMISSING --top-module tb_top --Mdir $(@D) \
	  $(RTL) $(TB_TOP_MODELS) tb/top/tb_top.sv $(abspath $(MODEL_LIB)) $(TB_LINK)

# The CI run: capture, dump, PPS, acquisition, loop engine, live record,
# recording and reset checks in 16 ms of image time. The two wrong runs go
# beside it. The first shifts the tags by one sample. The second flips one
# sample bit in eMMC model 0 after the write, which only the recording
# scoreboard can see, and gives the model's loop engine a code rate 1 LSB off.
tb-top-short: $(TB_TOP_BIN)
	@mkdir -p $(TB_BUILD)/top
	$(TB_TOP_BIN) +wrong +ms=4 +resets=0 > $(TB_BUILD)/top/wrong.log 2>&1 & \
	$(TB_TOP_BIN) +plant_frame +plant_loop +ms=10 +resets=0 > $(TB_BUILD)/top/plant.log 2>&1 & \
	set -o pipefail; $(TB_TOP_BIN) | tee $(TB_BUILD)/top/short.log; status=$$?; wait; exit $$status
	grep -q "tb_top: FAIL" $(TB_BUILD)/top/wrong.log
	grep -q "tb_top: FAIL" $(TB_BUILD)/top/plant.log
	grep -q "rec_scoreboard: seq [0-9]*: word [0-9]* (tag [0-9]*) is" $(TB_BUILD)/top/plant.log
	grep -q "channel 2 epoch [0-9]*: carrier word .* model loop engine" $(TB_BUILD)/top/plant.log

# Codes of 255 chips and of 254 chips interleaved at a code word of 2^28
# through the whole image: leaf and snapshot words, job fields, every search
# result against the model at the searcher's own tag, every start against its
# detection, and a clk_core reset during a search. The planted run gives the
# model a search centre a quarter bin off.
.PHONY: tb-top-search
tb-top-search: $(TB_TOP_BIN)
	@mkdir -p $(TB_BUILD)/top
	$(TB_TOP_BIN) +short_codes +plant_search +ms=4 +resets=0 > $(TB_BUILD)/top/search_plant.log 2>&1 & \
	set -o pipefail; $(TB_TOP_BIN) +short_codes +ms=8 +resets=1 | tee $(TB_BUILD)/top/search.log; status=$$?; wait; exit $$status
	grep -q "tb_top: FAIL" $(TB_BUILD)/top/search_plant.log
	grep -q "search [0-9]* of channel [0-9]* at [0-9]*: rtl" $(TB_BUILD)/top/search_plant.log

# The full runs, outside CI. Lock needs at least 16 decisions of 20 ms after a
# start, and replays of this scenario in the closed-loop model put lock between
# 322 and 722 ms after power-up, so the long run takes the whole 0.8 s of the
# scenario less the margin at its end. 48 channels on one satellite give the
# loop engine all 48 dumps within a few samples after about 0.1 s.
tb-top: $(TB_TOP_BIN)
	@mkdir -p $(TB_BUILD)/top
	set -o pipefail; $(TB_TOP_BIN) +scenario=tests/cases/tb_top_long.txt +ms=790 +long | tee $(TB_BUILD)/top/long.log
	set -o pipefail; $(TB_TOP_BIN) +scenario=tests/cases/tb_top_long.txt +ms=115 +burst | tee $(TB_BUILD)/top/burst.log

# Four-state run under Icarus: no unknown control output after reset. The
# wrong run starts checking at time 0 and must fail.
TB_ICARUS_VVP := $(TB_BUILD)/icarus/tb_icarus.vvp
$(TB_ICARUS_VVP): tb/top/tb_icarus.sv tb/models/clock_primitives_model.sv tb/models/clock_source_model.sv $(RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s tb_icarus $(RTL) tb/models/clock_primitives_model.sv \
	  tb/models/clock_source_model.sv tb/top/tb_icarus.sv 2> $(TB_BUILD)/icarus/build.log

tb-icarus: $(TB_ICARUS_VVP)
	set -o pipefail; vvp -n $(TB_ICARUS_VVP) | tee $(TB_BUILD)/icarus/run.log
	grep -q "tb_icarus: PASS" $(TB_BUILD)/icarus/run.log
	! vvp -n $(TB_ICARUS_VVP) +wrong > $(TB_BUILD)/icarus/wrong.log 2>&1
	grep -q "FAIL" $(TB_BUILD)/icarus/wrong.log
