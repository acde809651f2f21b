# Host port units: lint, synthesis alone, unit testbenches and the tools' self-test
HOST_BUILD := $(BUILD)/host
HOST_RTL   := $(sort $(wildcard rtl/host/*.sv))
HOST_UNITS := host_bridge reg_hub reg_hub_core ref_monitor flash_updater
HOST_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v

.PHONY: lint-host synth-host test-host test-host-reference host-tools-test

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
	verilator $(HOST_TB_FLAGS) --top-module host_port_tb -Mdir $(@D) $^

$(HOST_BUILD)/tb_flash/Vflash_updater_tb: tb/unit/host/flash_updater_tb.sv rtl/host/flash_updater.sv
	verilator $(HOST_TB_FLAGS) --top-module flash_updater_tb -Mdir $(@D) $^

$(HOST_BUILD)/tb_ref/ref_monitor_tb: tb/unit/host/ref_monitor_tb.cpp rtl/host/ref_monitor.sv
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module ref_monitor \
	  -Mdir $(@D) rtl/host/ref_monitor.sv tb/unit/host/ref_monitor_tb.cpp -o ref_monitor_tb

# A PASS line is required, so a testbench that stops early fails too.
test-host: $(HOST_BUILD)/tb_port/Vhost_port_tb $(HOST_BUILD)/tb_flash/Vflash_updater_tb host-tools-test
	$(HOST_BUILD)/tb_port/Vhost_port_tb +capture=$(HOST_BUILD)/port_capture.hex | tee $(HOST_BUILD)/host_port_tb.log
	grep -q "host_port_tb PASS" $(HOST_BUILD)/host_port_tb.log
	python3 tools/host_protocol.py decode --hex --quiet $(HOST_BUILD)/port_capture.hex
	$(HOST_BUILD)/tb_flash/Vflash_updater_tb +sector=$(HOST_BUILD)/boot_sector.hex | tee $(HOST_BUILD)/flash_updater_tb.log
	grep -q "flash_updater_tb PASS" $(HOST_BUILD)/flash_updater_tb.log
	python3 tools/host_flash.py sector $(HOST_BUILD)/boot_sector.hex --expect empty

# about ten minutes: every failure sign at full size, each followed by a new qualification
test-host-reference: $(HOST_BUILD)/tb_ref/ref_monitor_tb
	$< | tee $(HOST_BUILD)/ref_monitor_tb.log
	grep -q "ref_monitor_tb PASS" $(HOST_BUILD)/ref_monitor_tb.log

host-tools-test:
	python3 tools/host_protocol.py self-test
	python3 tools/host_flash.py self-test

test: test-host
