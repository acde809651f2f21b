# Host port units: lint, synthesis alone, unit testbenches and the tools' self-test
HOST_BUILD := $(BUILD)/host
HOST_RTL   := $(sort $(wildcard rtl/host/*.sv))
HOST_UNITS := host_bridge reg_hub reg_hub_core ref_monitor flash_updater
HOST_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v

.PHONY: lint-host synth-host test-host test-host-reference test-host-xcheck host-tools-test host-ooc host-coverage

lint: lint-host

# every unit top in the three front ends
lint-host:
	@mkdir -p $(HOST_BUILD)
	for unit in $(HOST_UNITS); do \
	  verilator --lint-only -Wall --top-module $$unit $(HOST_RTL) || exit 1; \
	  iverilog -g2012 -s $$unit -o $(HOST_BUILD)/$$unit.lint.vvp $(HOST_RTL) || exit 1; \
	  yosys -q -p "read_slang -v $(HOST_CELLS) $(HOST_RTL) --top $$unit; hierarchy -check -top $$unit" || exit 1; \
	done

# synthesis of each unit alone, cell counts in $(HOST_BUILD)/<unit>.stat.json
$(HOST_BUILD)/%.json: $(HOST_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_FILES="$(PKG) $(HOST_RTL)" SYNTH_JSON=$@ SYNTH_STAT=$(HOST_BUILD)/$*.stat.json \
	  yosys -q -l $(HOST_BUILD)/$*.synth.log -c flow/synth.tcl

synth-host: $(addprefix $(HOST_BUILD)/,$(addsuffix .json,$(HOST_UNITS)))

# unit testbenches in Verilator, checked again by the host tools
HOST_TB_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

$(HOST_BUILD)/tb_port/Vhost_port_tb: tb/unit/host/host_port_tb.sv $(HOST_RTL)
	@mkdir -p $(@D)
	verilator $(HOST_TB_FLAGS) --top-module host_port_tb -Mdir $(@D) $^

$(HOST_BUILD)/tb_hub/Vreg_hub_tb: tb/unit/host/reg_hub_tb.sv rtl/host/reg_hub.sv rtl/host/reg_hub_core.sv \
                                  rtl/host/host_async_fifo.sv rtl/host/host_reset_join.sv
	@mkdir -p $(@D)
	verilator $(HOST_TB_FLAGS) --top-module reg_hub_tb -Mdir $(@D) $^

$(HOST_BUILD)/tb_flash/Vflash_updater_tb: tb/unit/host/flash_updater_tb.sv rtl/host/flash_updater.sv
	@mkdir -p $(@D)
	verilator $(HOST_TB_FLAGS) --top-module flash_updater_tb -Mdir $(@D) $^

$(HOST_BUILD)/tb_ref/ref_monitor_tb: tb/unit/host/ref_monitor_tb.cpp rtl/host/ref_monitor.sv
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module ref_monitor \
	  -Mdir $(@D) rtl/host/ref_monitor.sv tb/unit/host/ref_monitor_tb.cpp -o ref_monitor_tb

# A PASS line is required, so a testbench that stops early fails too.
test-host: $(HOST_BUILD)/tb_port/Vhost_port_tb $(HOST_BUILD)/tb_hub/Vreg_hub_tb $(HOST_BUILD)/tb_flash/Vflash_updater_tb \
           host-tools-test test-host-xcheck
	$(HOST_BUILD)/tb_port/Vhost_port_tb +capture=$(HOST_BUILD)/port_capture.hex | tee $(HOST_BUILD)/host_port_tb.log
	grep -q "host_port_tb PASS" $(HOST_BUILD)/host_port_tb.log
	python3 tools/host_protocol.py decode --hex --quiet $(HOST_BUILD)/port_capture.hex
	$(HOST_BUILD)/tb_hub/Vreg_hub_tb | tee $(HOST_BUILD)/reg_hub_tb.log
	grep -q "reg_hub_tb PASS" $(HOST_BUILD)/reg_hub_tb.log
	$(HOST_BUILD)/tb_flash/Vflash_updater_tb +sector=$(HOST_BUILD)/boot_sector.hex | tee $(HOST_BUILD)/flash_updater_tb.log
	grep -q "flash_updater_tb PASS" $(HOST_BUILD)/flash_updater_tb.log
	python3 tools/host_flash.py sector $(HOST_BUILD)/boot_sector.hex --expect empty

# about ten minutes: every failure sign at full size, each followed by a new qualification
test-host-reference: $(HOST_BUILD)/tb_ref/ref_monitor_tb
	$< | tee $(HOST_BUILD)/ref_monitor_tb.log
	grep -q "ref_monitor_tb PASS" $(HOST_BUILD)/ref_monitor_tb.log

# four-state check in Icarus: control outputs known after reset
test-host-xcheck:
	@mkdir -p $(HOST_BUILD)
	iverilog -g2012 -o $(HOST_BUILD)/xcheck.vvp tb/unit/host/host_xcheck_tb.sv $(HOST_RTL)
	vvp -n $(HOST_BUILD)/xcheck.vvp | tee $(HOST_BUILD)/host_xcheck_tb.log
	grep -q "host_xcheck_tb PASS" $(HOST_BUILD)/host_xcheck_tb.log

host-tools-test:
	python3 tools/host_protocol.py self-test
	python3 tools/host_flash.py self-test

test: test-host

# Out-of-context place and route of the clk_mem and clk_core units at 100 MHz,
# one seed a target (make -j3 host-ooc). host_bridge is left out because its
# bus tristates and I/O registers need the pads of the whole design.
HOST_OOC_UNITS := reg_hub reg_hub_core ref_monitor flash_updater
HOST_OOC_SEEDS ?= 1 2 3

define host_ooc_rule
$(HOST_BUILD)/ooc/$(1).seed$(2).report.json: $(HOST_BUILD)/$(1).json
	@mkdir -p $$(@D)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 100 \
	  --json $$< --seed $(2) --report $$@.new --log $(HOST_BUILD)/ooc/$(1).seed$(2).log && mv $$@.new $$@
endef

$(foreach unit,$(HOST_OOC_UNITS),$(foreach seed,$(HOST_OOC_SEEDS),$(eval $(call host_ooc_rule,$(unit),$(seed)))))

host-ooc: $(foreach unit,$(HOST_OOC_UNITS),$(foreach seed,$(HOST_OOC_SEEDS),$(HOST_BUILD)/ooc/$(unit).seed$(seed).report.json))
	@for log in $(HOST_BUILD)/ooc/*.log; do echo "$$log: $$(grep 'Max frequency' $$log | tail -1)"; done

# line coverage of rtl/host by the unit testbenches, the reference monitor in its short run
HOST_COV := $(HOST_BUILD)/cov

host-coverage:
	@mkdir -p $(HOST_COV)
	verilator $(HOST_TB_FLAGS) --coverage-line --top-module host_port_tb -Mdir $(HOST_COV)/port \
	  tb/unit/host/host_port_tb.sv $(HOST_RTL)
	verilator $(HOST_TB_FLAGS) --coverage-line --top-module reg_hub_tb -Mdir $(HOST_COV)/hub \
	  tb/unit/host/reg_hub_tb.sv $(HOST_RTL)
	verilator $(HOST_TB_FLAGS) --coverage-line --top-module flash_updater_tb -Mdir $(HOST_COV)/flash \
	  tb/unit/host/flash_updater_tb.sv rtl/host/flash_updater.sv
	verilator --cc --exe --build -j 4 -O2 --coverage-line -Wno-fatal -Wno-lint -Wno-style --top-module ref_monitor \
	  -Mdir $(HOST_COV)/reference rtl/host/ref_monitor.sv tb/unit/host/ref_monitor_tb.cpp -o ref_monitor_tb
	cd $(HOST_COV) && port/Vhost_port_tb +verilator+coverage+file+port.dat | grep -q "host_port_tb PASS"
	cd $(HOST_COV) && hub/Vreg_hub_tb +verilator+coverage+file+hub.dat | grep -q "reg_hub_tb PASS"
	cd $(HOST_COV) && flash/Vflash_updater_tb +verilator+coverage+file+flash.dat | grep -q "flash_updater_tb PASS"
	cd $(HOST_COV) && reference/ref_monitor_tb --quick | grep -q "ref_monitor_tb PASS"
	verilator_coverage --write-info $(HOST_COV)/host.info $(HOST_COV)/port.dat $(HOST_COV)/hub.dat \
	  $(HOST_COV)/flash.dat $(HOST_COV)/ref_monitor_tb.dat
	python3 tools/host_coverage.py $(HOST_COV)/host.info

# Packed area of each unit alone (nextpnr --pack-only), the figure the area
# budget counts. The bridge's I/O register attribute is dropped here, because
# out of context its registers have no pads to go into.
HOST_AREA := $(HOST_BUILD)/area

.PHONY: host-area

$(HOST_AREA)/%.json: $(HOST_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(HOST_AREA)/$*.synth.log -p "read_slang -v $(HOST_CELLS) $(PKG) $(HOST_RTL) --top $*; \
	  attrmap -remove syn_useioff; synth_ecp5 -nowidelut -top $*; tee -q -o $(HOST_AREA)/$*.stat.json stat -json; \
	  write_json $@"

$(HOST_AREA)/%.pack.log: $(HOST_AREA)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only --json $< --log $@.new > /dev/null 2>&1
	mv $@.new $@

# A pack log without its cell lines fails the target.
host-area: $(addprefix $(HOST_AREA)/,$(addsuffix .pack.log,$(HOST_UNITS)))
	@total=0; for unit in $(HOST_UNITS); do \
	  comb=$$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $(HOST_AREA)/$$unit.pack.log | tail -1); \
	  flops=$$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' $(HOST_AREA)/$$unit.pack.log | tail -1); \
	  test -n "$$comb" -a -n "$$flops" || { echo "$$unit: no cell counts in its pack log"; exit 1; }; \
	  printf '%-14s COMB %6d  FF %6d\n' $$unit $$comb $$flops; total=$$((total + comb)); \
	done; printf '%-14s COMB %6d\n' total $$total
