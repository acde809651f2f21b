# Release checks: line coverage of the CI benches, smoke test of the synthesized netlist
COV_BUILD := $(BUILD)/coverage
COV_BIN   := $(COV_BUILD)/bin
COV_DATA  := $(COV_BUILD)/data
COV_JOBS  ?= 4

# Any source or bench change rebuilds every coverage bench.
COV_SOURCES := $(filter-out tb/netlist/%,$(sort $(wildcard rtl/*/*.sv tb/*/*.sv tb/*/*/*.sv tb/*/*.svh \
                                                       tb/*/*/*.svh tb/unit/*/*.cc)))

.PHONY: coverage coverage-runs coverage-report-fail

# bench builds, the CI flags with line coverage
COV_CORR    := $(COV_BIN)/corr/Vcorr_bank_tb
COV_SEARCH  := $(COV_BIN)/search/Vsearch_bank_tb
COV_LOOP    := $(COV_BIN)/loop/Vloop_top_tb
COV_CLOOP   := $(COV_BIN)/corr_loop/Vcorr_loop_tb
COV_QUALITY := $(COV_BIN)/quality/Vquality_top_tb
COV_TOP     := $(COV_BIN)/top/Vtb_top
COV_EMMC    := $(COV_BIN)/emmc/Vmem_emmc_tb
COV_HOSTSYS := $(COV_BIN)/host_system/Vhost_system_tb
COV_PATH    := $(COV_BIN)/host_path/Vmem_host_path_tb
COV_PORT    := $(COV_BIN)/host_port/Vhost_port_tb
COV_HUB     := $(COV_BIN)/hub/Vreg_hub_tb
COV_FLASH   := $(COV_BIN)/flash/Vflash_updater_tb
COV_CAPTURE := $(COV_BIN)/capture/Vtb_capture
COV_RESET   := $(COV_BIN)/reset/Vtb_reset

COV_BENCHES := $(COV_CORR) $(COV_SEARCH) $(COV_LOOP) $(COV_CLOOP) $(COV_QUALITY) $(COV_TOP) $(COV_EMMC) \
               $(COV_HOSTSYS) $(COV_PATH) $(COV_PORT) $(COV_HUB) $(COV_FLASH) $(COV_CAPTURE) $(COV_RESET)

COV_TB_FLAGS   = $(filter-out -j 4,$(TB_VFLAGS)) -j $(COV_JOBS) --coverage-line
COV_MEM_FLAGS  = $(filter-out -j 4,$(TBMEM_FLAGS)) -j $(COV_JOBS) --coverage-line
COV_HOST_FLAGS = $(filter-out -j 4,$(HOST_TB_FLAGS)) -j $(COV_JOBS) --coverage-line

$(COV_CORR): $(COV_SOURCES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(COV_TB_FLAGS) --top-module corr_bank_tb --Mdir $(@D) \
	  $(CORR_RTL) tb/unit/corr/corr_bank_tb.sv $(abspath $(MODEL_LIB)) $(TB_LINK) > $(@D)/build.log

$(COV_SEARCH): $(COV_SOURCES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(COV_TB_FLAGS) --top-module search_bank_tb --Mdir $(@D) \
	  $(PKG) $(ACQ_RTL) tb/unit/acq/search_bank_tb.sv $(abspath $(MODEL_LIB)) $(TB_LINK) > $(@D)/build.log

$(COV_LOOP): $(COV_SOURCES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(COV_TB_FLAGS) --top-module loop_top_tb --Mdir $(@D) $(TB_CFLAGS) \
	  $(PKG) $(LOOP_RTL_FILES) tb/unit/loop/loop_top_tb.sv $(abspath tb/unit/loop/loop_model_dpi.cc) \
	  $(abspath $(MODEL_LIB)) $(TB_LINK) > $(@D)/build.log

$(COV_CLOOP): $(COV_SOURCES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(COV_TB_FLAGS) --top-module corr_loop_tb --Mdir $(@D) \
	  $(CORR_RTL) $(LOOP_RTL_FILES) tb/unit/corr/corr_loop_tb.sv $(abspath $(MODEL_LIB)) $(TB_LINK) > $(@D)/build.log

$(COV_QUALITY): $(COV_SOURCES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(COV_TB_FLAGS) --top-module quality_top_tb --Mdir $(@D) $(TB_CFLAGS) \
	  $(PKG) $(QUALITY_RTL_FILES) tb/unit/quality/quality_top_tb.sv \
	  $(abspath tb/unit/quality/quality_model_dpi.cc) $(abspath tb/unit/loop/loop_model_dpi.cc) \
	  $(abspath $(MODEL_LIB)) $(TB_LINK) > $(@D)/build.log

$(COV_TOP): $(COV_SOURCES) $(MODEL_LIB)
	@mkdir -p $(@D)
	verilator $(COV_TB_FLAGS) -Wno-PINMISSING --top-module tb_top --Mdir $(@D) \
	  $(RTL) $(TB_TOP_MODELS) tb/top/tb_top.sv $(abspath $(MODEL_LIB)) $(TB_LINK) > $(@D)/build.log

$(COV_EMMC): $(COV_SOURCES)
	@mkdir -p $(@D)
	verilator $(COV_MEM_FLAGS) --top-module mem_emmc_tb -Mdir $(@D) \
	  $(EMMC_RTL) tb/models/emmc_model.sv tb/unit/mem_emmc_tb.sv > $(@D)/build.log

$(COV_HOSTSYS): $(COV_SOURCES)
	@mkdir -p $(@D)
	verilator $(COV_MEM_FLAGS) --top-module host_system_tb -Mdir $(@D) -Itb/unit \
	  $(HOST_RTL) tb/models/usb_host_model.sv tb/models/spi_flash_model.sv tb/unit/host_system_tb.sv > $(@D)/build.log

$(COV_PATH): $(COV_SOURCES)
	@mkdir -p $(@D)
	verilator $(COV_MEM_FLAGS) --top-module mem_host_path_tb -Mdir $(@D) \
	  $(PKG) $(HOST_RTL) $(REC_RTL) rtl/top/reset_ctrl.sv rtl/top/reset_sync.sv \
	  tb/models/usb_host_model.sv tb/models/sdram_model.sv tb/unit/mem_host_path_tb.sv > $(@D)/build.log

$(COV_PORT): $(COV_SOURCES)
	@mkdir -p $(@D)
	verilator $(COV_HOST_FLAGS) --top-module host_port_tb -Mdir $(@D) \
	  tb/unit/host/host_port_tb.sv $(HOST_RTL) > $(@D)/build.log

$(COV_HUB): $(COV_SOURCES)
	@mkdir -p $(@D)
	verilator $(COV_HOST_FLAGS) --top-module reg_hub_tb -Mdir $(@D) tb/unit/host/reg_hub_tb.sv \
	  rtl/host/reg_hub.sv rtl/host/reg_hub_core.sv rtl/host/host_async_fifo.sv rtl/host/host_reset_join.sv \
	  > $(@D)/build.log

$(COV_FLASH): $(COV_SOURCES)
	@mkdir -p $(@D)
	verilator $(COV_HOST_FLAGS) --top-module flash_updater_tb -Mdir $(@D) \
	  tb/unit/host/flash_updater_tb.sv rtl/host/flash_updater.sv > $(@D)/build.log

$(COV_CAPTURE): $(COV_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j $(COV_JOBS) --coverage-line --top-module tb_capture -Mdir $(@D) \
	  $(CAPTB_RTL) tb/unit/capture/tb_capture.sv > $(@D)/build.log 2>&1

$(COV_RESET): $(COV_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j $(COV_JOBS) --coverage-line --top-module tb_reset -Mdir $(@D) \
	  rtl/top/reset_sync.sv rtl/top/reset_ctrl.sv tb/unit/capture/tb_reset.sv > $(@D)/build.log 2>&1

# One data file per passing run of the CI set, $1 the binary, $2 the run's
# name, $3 its plusargs, $4 the line that says it passed. The planted wrong
# runs are left out, because they only change what a bench expects.
define cov_run
$(COV_DATA)/$2.dat: $1
	@mkdir -p $(COV_DATA)
	@rm -f $$@
	$1 $3 +verilator+coverage+file+$$@ > $(COV_DATA)/$2.log 2>&1 || { tail -20 $(COV_DATA)/$2.log; exit 1; }
	@grep -q "$4" $(COV_DATA)/$2.log || { echo "coverage: $2 printed no pass line"; exit 1; }
endef

COV_RUNS := corr corr_edge corr_short corr_random search search_short loop loop_short loop_sequencer \
            corr_loop quality top_short top_search emmc host_protocol host_resets host_flash \
            path_strobes path_early_access path_offload_usb_reset path_offload_mem_reset \
            host_port hub flash capture reset

$(eval $(call cov_run,$(COV_CORR),corr,,corr_bank_tb: PASS))
$(eval $(call cov_run,$(COV_CORR),corr_edge,+edge_commands,corr_bank_tb: PASS))
$(eval $(call cov_run,$(COV_CORR),corr_short,+short_loop,corr_bank_tb: PASS))
$(eval $(call cov_run,$(COV_CORR),corr_random,+short_loop +short_epochs=10 +verilator+rand+reset+2 +verilator+seed+42 +verilator+error+limit+1000,corr_bank_tb: PASS))
$(eval $(call cov_run,$(COV_SEARCH),search,,search_bank_tb: PASS))
$(eval $(call cov_run,$(COV_SEARCH),search_short,+short_codes,search_bank_tb: PASS))
$(eval $(call cov_run,$(COV_LOOP),loop,,loop_top_tb: PASS))
$(eval $(call cov_run,$(COV_LOOP),loop_short,+short_loop,loop_top_tb: PASS))
$(eval $(call cov_run,$(COV_LOOP),loop_sequencer,+sequencer,loop_top_tb: PASS))
$(eval $(call cov_run,$(COV_CLOOP),corr_loop,,corr_loop_tb: PASS))
$(eval $(call cov_run,$(COV_QUALITY),quality,,quality_top_tb: PASS))
$(eval $(call cov_run,$(COV_TOP),top_short,,tb_top: PASS))
$(eval $(call cov_run,$(COV_TOP),top_search,+short_codes +ms=8 +resets=1,tb_top: PASS))
$(eval $(call cov_run,$(COV_EMMC),emmc,,^mem_emmc_tb PASS))
$(eval $(call cov_run,$(COV_HOSTSYS),host_protocol,+test=protocol,^host_system_tb protocol PASS))
$(eval $(call cov_run,$(COV_HOSTSYS),host_resets,+test=resets,^host_system_tb resets PASS))
$(eval $(call cov_run,$(COV_HOSTSYS),host_flash,+test=flash,^host_system_tb flash PASS))
$(eval $(call cov_run,$(COV_PATH),path_strobes,+test=strobes +sdram_corner=slow +verilator+rand+reset+0,^mem_host_path_tb strobes PASS))
$(eval $(call cov_run,$(COV_PATH),path_early_access,+test=early_access +sdram_corner=slow +verilator+rand+reset+0,^mem_host_path_tb early_access PASS))
$(eval $(call cov_run,$(COV_PATH),path_offload_usb_reset,+test=offload_usb_reset +sdram_corner=slow +verilator+rand+reset+0,^mem_host_path_tb offload_usb_reset PASS))
$(eval $(call cov_run,$(COV_PATH),path_offload_mem_reset,+test=offload_mem_reset +sdram_corner=fast +verilator+rand+reset+0,^mem_host_path_tb offload_mem_reset PASS))
$(eval $(call cov_run,$(COV_PORT),host_port,+capture=$(COV_DATA)/port_capture.hex,host_port_tb PASS))
$(eval $(call cov_run,$(COV_HUB),hub,,reg_hub_tb PASS))
$(eval $(call cov_run,$(COV_FLASH),flash,+sector=$(COV_DATA)/boot_sector.hex,flash_updater_tb PASS))
$(eval $(call cov_run,$(COV_CAPTURE),capture,,^PASS))
$(eval $(call cov_run,$(COV_RESET),reset,,^PASS))

# The recording scenarios of tb-mem-short, built per configuration by the
# report script with the flags of tools/tb_mem.py.
COV_RECORD_SLOW := $(sort $(wildcard tests/cases/rec_*.txt))
COV_RECORD_FAST := $(sort $(wildcard tests/cases/mem_stop_order*.txt))
COV_RECORD_DATA := $(foreach case,$(COV_RECORD_SLOW),$(COV_DATA)/record_$(basename $(notdir $(case)))_slow.dat) \
                   $(foreach case,$(COV_RECORD_FAST),$(COV_DATA)/record_$(basename $(notdir $(case)))_fast.dat)

$(COV_DATA)/record.stamp: $(COV_SOURCES) tools/tb_mem.py tools/coverage_report.py $(COV_RECORD_SLOW) $(COV_RECORD_FAST)
	@mkdir -p $(@D)
	@rm -f $@
	python3 tools/coverage_report.py record $(COV_RECORD_SLOW) --build $(COV_BIN) --data $(COV_DATA)
	python3 tools/coverage_report.py record $(COV_RECORD_FAST) --build $(COV_BIN) --data $(COV_DATA) --corner fast
	touch $@

COV_DAT := $(addprefix $(COV_DATA)/,$(addsuffix .dat,$(COV_RUNS)))

# The whole design verilated with coverage and no bench gives the lines of the
# files that no bench compiles.
COV_CENSUS := $(COV_BUILD)/census

$(COV_CENSUS)/census.stamp: $(COV_SOURCES)
	@mkdir -p $(@D)
	@rm -f $@
	verilator --cc --coverage-line -Wno-fatal -Wno-lint -Wno-style flow/lint/top.vlt --top-module adamello_top \
	  --Mdir $(@D) $(TOP_CELLS) $(RTL) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	touch $@

coverage-runs: $(COV_DAT) $(COV_DATA)/record.stamp

# The report must reject a good data file with an empty one beside it.
coverage-report-fail: $(COV_DATA)/capture.dat $(COV_CENSUS)/census.stamp
	@mkdir -p $(COV_BUILD)/planted
	@: > $(COV_BUILD)/planted/empty.dat
	@if python3 tools/coverage_report.py report $< $(COV_BUILD)/planted/empty.dat \
	    --deps $(COV_CAPTURE)__ver.d --census $(COV_CENSUS) --info $(COV_BUILD)/planted/merged.info \
	    --out $(COV_BUILD)/planted/report.md > $(COV_BUILD)/planted/report.log 2>&1; then \
	  echo "coverage-report-fail: an empty data file was accepted"; exit 1; fi
	@grep -q "empty.dat: empty" $(COV_BUILD)/planted/report.log || \
	  { echo "coverage-report-fail: rejected for another reason"; cat $(COV_BUILD)/planted/report.log; exit 1; }
	@echo "coverage-report-fail: an empty data file was rejected as it must be"

coverage: coverage-runs coverage-report-fail
	python3 tools/coverage_report.py report $(COV_DAT) $(COV_RECORD_DATA) \
	  --deps $(addsuffix __ver.d,$(COV_BENCHES)) $(wildcard $(COV_BIN)/rec_*/Vmem_record_tb__ver.d) \
	  --census $(COV_CENSUS) --info $(COV_BUILD)/merged.info \
	  --out $(COV_BUILD)/report.md --uncovered $(COV_BUILD)/uncovered.txt

# The smoke test of the synthesized netlist: its Verilog copy with the Yosys
# ECP5 simulation library and the cell models of tb/netlist, and the same test
# on a copy with bit 0 of the captured sample word tied to 0, which must fail.
SMOKE_BUILD   := $(BUILD)/netlist
SMOKE_NETLIST ?= $(BUILD)/top/adamello_top.json
SMOKE_PLANT   := sample_word[0]
SMOKE_JOBS    ?= 4
SMOKE_LIBRARY := /usr/local/share/yosys/ecp5
SMOKE_MODELS  := tb/models/clock_primitives_model.sv tb/models/clock_source_model.sv tb/models/pps_model.sv \
                 tb/models/adc_model.sv tb/models/sdram_model.sv tb/models/emmc_model.sv \
                 tb/models/usb_host_model.sv tb/models/spi_flash_model.sv
SMOKE_BENCH   := tb/netlist/netlist_smoke_tb.sv tb/unit/adm_model_dpi.svh

.PHONY: netlist-smoke
.PRECIOUS: $(SMOKE_BUILD)/%/adamello_top.v

# Synthesis leaves unread carry outputs tied to x, which Verilator refuses on
# an output, so they are left open instead.
$(SMOKE_BUILD)/%/adamello_top.v: $(SMOKE_NETLIST) tb/netlist/netlist_write.tcl
	@mkdir -p $(@D)
	NETLIST_JSON=$< NETLIST_VERILOG=$@.new NETLIST_PLANT="$(if $(filter planted,$*),$(SMOKE_PLANT))" \
	  yosys -q -l $(@D)/write.log -c tb/netlist/netlist_write.tcl
	sed -i "s/\.COUT(1'hx)/.COUT()/" $@.new
	mv $@.new $@

# The cell models come first, so that their DP16KD replaces the black box of
# the library and their ODDRX1F the clock model, and no other module may be
# declared twice. NO_INCLUDES keeps the library from reading its flip-flop and
# I/O cells a second time. The generated files are compiled one by one rather
# than in four groups, because the groups of this netlist each take the
# compiler half an hour.
$(SMOKE_BUILD)/%/Vnetlist_smoke_tb: $(SMOKE_BUILD)/%/adamello_top.v tb/netlist/netlist_cells.sv $(SMOKE_MODELS) \
                                    $(SMOKE_BENCH) $(MODEL_LIB)
	@rm -f $@
	set -o pipefail; /usr/bin/time -f "build %e s, %M kB" verilator --binary --timing -j $(SMOKE_JOBS) -Wno-fatal \
	  -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Itb/unit -I$(SMOKE_LIBRARY) \
	  +define+NO_INCLUDES --output-groups 0 --output-split-cfuncs 5000 \
	  --top-module netlist_smoke_tb --Mdir $(@D) tb/netlist/netlist_cells.sv $(SMOKE_LIBRARY)/cells_sim.v \
	  $(SMOKE_MODELS) $< tb/netlist/netlist_smoke_tb.sv $(abspath $(MODEL_LIB)) -LDFLAGS -pthread \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	@tail -1 $(@D)/build.log
	@if grep "Duplicate declaration of module" $(@D)/build.log | grep -v "module: '\(DP16KD\|ODDRX1F\)'"; then \
	  echo "netlist-smoke: a module other than DP16KD and ODDRX1F is declared twice"; exit 1; fi

netlist-smoke: $(SMOKE_BUILD)/good/Vnetlist_smoke_tb $(SMOKE_BUILD)/planted/Vnetlist_smoke_tb
	$(SMOKE_BUILD)/planted/Vnetlist_smoke_tb > $(SMOKE_BUILD)/planted.log 2>&1 & \
	/usr/bin/time -f "run %e s, %M kB" $(SMOKE_BUILD)/good/Vnetlist_smoke_tb > $(SMOKE_BUILD)/good.log 2>&1; \
	status=$$?; wait; tail -8 $(SMOKE_BUILD)/good.log; exit $$status
	grep -q "netlist_smoke_tb: PASS" $(SMOKE_BUILD)/good.log
	grep -q "netlist_smoke_tb: FAIL" $(SMOKE_BUILD)/planted.log
	grep -q "sample frame [0-9]* word [0-9]* (tag [0-9]*) is" $(SMOKE_BUILD)/planted.log
	@echo "netlist-smoke: the netlist passes, the copy with $(SMOKE_PLANT) tied to 0 fails as it must"
