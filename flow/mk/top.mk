# Top level: lint, pins, whole-design synthesis, packing, place and route
TOP_BUILD  := $(BUILD)/top
TOP_IODB   := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
TOP_CELLS  := /usr/local/share/yosys/ecp5/cells_bb.v
TOP_LPF    := constraints/adamello.lpf
TOP_PLAN   := constraints/pinplan.csv constraints/clocks.csv
TOP_TABLE  := doc/interface/pins.rst
TOP_OWN    := rtl/top/reset_sync.sv rtl/top/reset_ctrl.sv rtl/capture/capture_crossing.sv rtl/capture/capture_top.sv

# unit top modules, each synthesized alone for the utilization table, with the
# folder that holds it; a unit reads every package, the black boxes of the
# hand-mapped cells and its own folder
TOP_UNITS  := capture_top corr_bank search_bank loop_top quality_top \
              record_top emmc_ctrl host_bridge reg_hub reg_hub_core ref_monitor flash_updater
TOP_DIR_capture_top   := capture
TOP_DIR_corr_bank     := corr
TOP_DIR_search_bank   := acq
TOP_DIR_loop_top      := loop
TOP_DIR_quality_top   := quality
TOP_DIR_record_top    := record
TOP_DIR_emmc_ctrl     := emmc
TOP_DIR_host_bridge   := host
TOP_DIR_reg_hub       := host
TOP_DIR_reg_hub_core  := host
TOP_DIR_ref_monitor   := host
TOP_DIR_flash_updater := host
top_unit_files = $(filter %_pkg.sv,$(RTL)) rtl/common/ecp5_cells.sv $(filter-out %_pkg.sv,$(filter rtl/$(TOP_DIR_$1)/%,$(RTL)))

PNR_SPEED      ?= 8
PNR_SEEDS      ?= 1 2 3 4
PNR_ALLOW_FAIL ?= 0

# Both images come from the same RTL. The fallback (IS_FALLBACK = 1, the
# default) sits at flash address 0 and boots the update slot next; the update
# image (IS_FALLBACK = 0) is built with IMAGE=update.
IMAGE ?= fallback
IMAGE_PARAMS_fallback :=
IMAGE_PARAMS_update   := -G IS_FALLBACK=0
IMAGE_BUILD_fallback  := $(TOP_BUILD)
IMAGE_BUILD_update    := $(TOP_BUILD)/update
IMAGE_BOOT_fallback   := --bootaddr 0x400000
IMAGE_BOOT_update     :=
ifeq ($(filter $(IMAGE),fallback update),)
$(error IMAGE must be fallback or update, not $(IMAGE))
endif
IMAGE_BUILD := $(IMAGE_BUILD_$(IMAGE))

.PHONY: lint-top lint-full pins pins-check pins-check-fail synth synth-units pack control-sets-fail pnr pnr-report bitstream top-force image-check
lint: lint-top lint-full

# Rewrite a hash stamp only when the hash of its inputs changes, so later
# stages rebuild on content and never on dates.
define top_stamp
	@mkdir -p $(dir $1)
	@cat $2 | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

top-force:

# stamps and per-seed results are kept, or make would delete them as intermediates
.PRECIOUS: $(TOP_BUILD)/units/%.hash $(TOP_BUILD)/units/%.json %/report.json

# lint, own modules and then the whole design
lint-top:
	verilator --lint-only -Wall flow/lint/top.vlt $(PKG) $(TOP_OWN) --top-module capture_top
	verilator --lint-only -Wall flow/lint/top.vlt rtl/top/reset_sync.sv rtl/top/reset_ctrl.sv --top-module reset_ctrl
	@mkdir -p $(TOP_BUILD)
	iverilog -g2012 -o $(TOP_BUILD)/capture_lint.vvp -s capture_top $(PKG) $(TOP_OWN)
	iverilog -g2012 -o $(TOP_BUILD)/reset_lint.vvp -s reset_ctrl rtl/top/reset_sync.sv rtl/top/reset_ctrl.sv

lint-full:
	verilator --lint-only -Wall flow/lint/top.vlt $(TOP_CELLS) $(RTL) --top-module adamello_top
	@mkdir -p $(TOP_BUILD)
	iverilog -g2012 -o $(TOP_BUILD)/top_lint.vvp -s adamello_top $(TOP_CELLS) $(RTL)
	yosys -q -l $(TOP_BUILD)/top_lint.log -p "read_slang -v $(TOP_CELLS) $(RTL) --top adamello_top; hierarchy -check -top adamello_top"

# pins
$(TOP_BUILD)/pins.hash: top-force
	$(call top_stamp,$@,$(TOP_PLAN) tools/pins_assign.py $(TOP_IODB))

pins: $(TOP_BUILD)/pins.hash
	python3 tools/pins_assign.py --iodb $(TOP_IODB) --plan constraints/pinplan.csv \
	  --clocks constraints/clocks.csv --lpf $(TOP_LPF) --table $(TOP_TABLE)

TOP_CHECK = python3 tools/pins_check.py --top rtl/top/adamello_top.sv --plan constraints/pinplan.csv \
	  --clocks constraints/clocks.csv --iodb $(TOP_IODB)

pins-check: pins-check-fail
	$(TOP_CHECK) --lpf $(TOP_LPF)

# Each broken copy must make the check fail.
pins-check-fail:
	@mkdir -p $(TOP_BUILD)/broken
	sed '/IOBUF PORT "sdram_a\[3\]"/d' $(TOP_LPF) > $(TOP_BUILD)/broken/no_iotype.lpf
	sed 's/SITE "A12"/SITE "B4"/' $(TOP_LPF) > $(TOP_BUILD)/broken/usb_clk_plain.lpf
	sed 's/"adc_b_data\[0\]" SITE "[A-Z0-9]*"/"adc_b_data[0]" SITE "AA22"/' $(TOP_LPF) > $(TOP_BUILD)/broken/wrong_bank.lpf
	sed 's/"led\[1\]" SITE "[A-Z0-9]*"/"led[1]" SITE "AE2"/' $(TOP_LPF) > $(TOP_BUILD)/broken/ball_twice.lpf
	sed 's/"clk_core" 90 MHZ/"clk_core" 80 MHZ/' $(TOP_LPF) > $(TOP_BUILD)/broken/core_80.lpf
	@for lpf in $(TOP_BUILD)/broken/*.lpf; do \
	  if $(TOP_CHECK) --lpf $$lpf; then echo "pins-check-fail: $$lpf was accepted"; exit 1; \
	  else echo "pins-check-fail: $$lpf rejected as it must be"; fi; \
	done
	sed 's/^clk_mem,sdram_data,sdram_dq,32,inout,3,/clk_mem,sdram_data,sdram_dq,32,inout,3 6,/' constraints/pinplan.csv \
	  > $(TOP_BUILD)/broken/pinplan.csv
	sed 's/"sdram_dq\[5\]" SITE "[A-Z0-9]*"/"sdram_dq[5]" SITE "T1"/' $(TOP_LPF) > $(TOP_BUILD)/broken/plan_edge.lpf.in
	@if python3 tools/pins_check.py --top rtl/top/adamello_top.sv --plan $(TOP_BUILD)/broken/pinplan.csv \
	    --clocks constraints/clocks.csv --iodb $(TOP_IODB) --lpf $(TOP_BUILD)/broken/plan_edge.lpf.in; then \
	  echo "pins-check-fail: a plan that lets SDRAM data onto the left edge was accepted"; exit 1; \
	else echo "pins-check-fail: SDRAM data on the left edge rejected as it must be"; fi

# synthesis, each unit alone

$(TOP_BUILD)/units/%.hash: top-force
	$(call top_stamp,$@,$(call top_unit_files,$*) flow/synth.tcl)

$(TOP_BUILD)/units/%.json: $(TOP_BUILD)/units/%.hash
	@echo "synth $* from rtl/$(TOP_DIR_$*)"
	@rm -f $@ $(@D)/$*.stat.json
	@SYNTH_TOP=$* SYNTH_FILES="$(call top_unit_files,$*)" SYNTH_JSON=$@ SYNTH_STAT=$(@D)/$*.stat.json \
	  yosys -q -l $(@D)/$*.log -c flow/synth.tcl

TOP_JOBS ?= 3
TOP_UNIT_JSON := $(addprefix $(TOP_BUILD)/units/,$(addsuffix .json,$(TOP_UNITS)))

synth-units:
	@mkdir -p $(TOP_BUILD)/units
	-@$(MAKE) -k -j$(TOP_JOBS) --no-print-directory $(TOP_UNIT_JSON)
	python3 tools/synth_report.py --units $(TOP_UNITS) --dir $(TOP_BUILD)/units --out $(TOP_BUILD)/utilization.md

# synthesis, whole design
$(TOP_BUILD)/rtl.hash: top-force
	$(call top_stamp,$@,$(RTL) flow/synth.tcl tools/carry_outs.py)

# $1 is the image. Carry outputs that nothing reads are unhooked after
# synthesis, or nextpnr gives each of their chains a pass-out cell.
define top_synth_image
	@mkdir -p $(@D)
	@echo "synth adamello_top, $1 image"
	@rm -f $@ $(@D)/adamello_top.stat.json
	@SYNTH_TOP=adamello_top SYNTH_FILES="$(RTL)" SYNTH_PARAMS="$(IMAGE_PARAMS_$1)" SYNTH_JSON=$(@D)/adamello_top.synth.json \
	  SYNTH_STAT=$(@D)/adamello_top.stat.json yosys -q -l $(@D)/adamello_top.synth.log -c flow/synth.tcl
	python3 tools/carry_outs.py $(@D)/adamello_top.synth.json $@.new && mv $@.new $@
endef

$(TOP_BUILD)/adamello_top.json: $(TOP_BUILD)/rtl.hash
	$(call top_synth_image,fallback)

$(TOP_BUILD)/update/adamello_top.json: $(TOP_BUILD)/rtl.hash
	$(call top_synth_image,update)

# The whole design and the units are prerequisites, so that a parallel make
# builds each netlist once, for synth and pack alike, and side by side.
synth: $(IMAGE_BUILD)/adamello_top.json $(TOP_UNIT_JSON)
	python3 tools/synth_report.py --units $(TOP_UNITS) --dir $(TOP_BUILD)/units \
	  --whole $(IMAGE_BUILD)/adamello_top.stat.json --out $(IMAGE_BUILD)/utilization.md > /dev/null
	cat $(IMAGE_BUILD)/utilization.md

# packing, for CI
$(TOP_BUILD)/lpf.hash: top-force
	$(call top_stamp,$@,$(TOP_LPF))

$(IMAGE_BUILD)/pack.log: $(IMAGE_BUILD)/adamello_top.json $(TOP_BUILD)/lpf.hash
	nextpnr-ecp5 --85k --package CABGA554 --speed $(PNR_SPEED) --json $< --lpf $(TOP_LPF) \
	  --pack-only --write $(IMAGE_BUILD)/packed.json --log $@.new && mv $@.new $@

# nextpnr packs a design that is too big without complaint, so check the table.
# The flip-flop tile groups are reported beside it, because they decide whether
# the placer's legalisation finishes (runs/top_pnr_attempts.md, third round).
pack: $(IMAGE_BUILD)/pack.log control-sets-fail
	python3 tools/pnr_pack_check.py $<
	python3 tools/control_sets.py $(IMAGE_BUILD)/packed.json

# a netlist without flip-flops must be refused
control-sets-fail:
	@mkdir -p $(TOP_BUILD)/broken
	echo '{"modules": {"top": {"cells": {}, "netnames": {}}}}' > $(TOP_BUILD)/broken/no_flops.json
	! python3 tools/control_sets.py $(TOP_BUILD)/broken/no_flops.json

# place and route, one target per seed, all seeds side by side
TOP_PNR_DIR := $(IMAGE_BUILD)/pnr$(PNR_SPEED)
TOP_PNR_REPORTS := $(foreach seed,$(PNR_SEEDS),$(TOP_PNR_DIR)/seed$(seed)/report.json)

# The pre-place script fixes the block RAMs and multipliers of the lanes
# (floorplan section of the pin and bank plan).
TOP_FLOORPLAN := flow/floorplan/anchor_lanes.py

$(TOP_PNR_DIR)/seed%/report.json: $(IMAGE_BUILD)/adamello_top.json $(TOP_BUILD)/lpf.hash $(TOP_FLOORPLAN)
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/routed.json $(@D)/adamello.config
	nextpnr-ecp5 --85k --package CABGA554 --speed $(PNR_SPEED) --json $< --lpf $(TOP_LPF) \
	  --pre-place $(TOP_FLOORPLAN) --placer static --router router2 --seed $* --report $@.new --detailed-timing-report \
	  --write $(@D)/routed.json --textcfg $(@D)/adamello.config --log $(@D)/nextpnr.log \
	  $(if $(filter 1,$(PNR_ALLOW_FAIL)),--timing-allow-fail); status=$$?; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else mv -f $@.new $(@D)/failed_report.json 2>/dev/null; fi; exit $$status

pnr: $(IMAGE_BUILD)/adamello_top.json
	$(MAKE) -k -j$(words $(PNR_SEEDS)) --no-print-directory $(TOP_PNR_REPORTS)

pnr-report:
	python3 tools/pnr_report.py --dir $(TOP_PNR_DIR) --seeds $(PNR_SEEDS) \
	  --synth $(IMAGE_BUILD)/adamello_top.json --out $(TOP_PNR_DIR)/report.md

# bitstream of the chosen image from one seed
PNR_BIT_SEED ?= 1

bitstream: $(TOP_PNR_DIR)/seed$(PNR_BIT_SEED)/report.json
	ecppack --compress $(IMAGE_BOOT_$(IMAGE)) $(TOP_PNR_DIR)/seed$(PNR_BIT_SEED)/adamello.config \
	  $(TOP_BUILD)/adamello_$(IMAGE).bit

# The update image must be elaborated with IS_FALLBACK = 0 and the fallback
# with 1, read off the fallback bit (12) of the flash updater's status word.
$(TOP_BUILD)/image_check/%.json: $(TOP_BUILD)/rtl.hash
	@mkdir -p $(@D)
	yosys -q -p "read_slang -v $(TOP_CELLS) $(RTL) --top adamello_top $(IMAGE_PARAMS_$*); \
	  proc; opt_expr; opt_clean; write_json $@.new" && mv $@.new $@

image-check: $(TOP_BUILD)/image_check/fallback.json $(TOP_BUILD)/image_check/update.json
	python3 tools/image_check.py $(TOP_BUILD)/image_check/fallback.json:1 $(TOP_BUILD)/image_check/update.json:0

# capture stage alone at 120 MHz, three seeds; I/O register placement needs pads,
# so the attribute is removed for this run only
CAPTURE_OOC := $(TOP_BUILD)/capture_ooc
CAPTURE_SEEDS := 1 2 3

$(CAPTURE_OOC)/capture_ooc.json: $(TOP_BUILD)/units/capture_top.json
	@mkdir -p $(@D)
	yosys -q -p "read_json $<; setattr -unset syn_useioff; write_json $@"

$(CAPTURE_OOC)/seed%/report.json: $(CAPTURE_OOC)/capture_ooc.json
	@mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA554 --speed $(PNR_SPEED) --json $< --out-of-context \
	  --placer static --freq 120 --seed $* --report $@.new --detailed-timing-report \
	  --write $(@D)/routed.json --log $(@D)/nextpnr.log && mv $@.new $@

.PHONY: capture-ooc
capture-ooc: $(foreach seed,$(CAPTURE_SEEDS),$(CAPTURE_OOC)/seed$(seed)/report.json)
	python3 tools/pnr_report.py --dir $(CAPTURE_OOC) --seeds $(CAPTURE_SEEDS) \
	  --clocks clk_core clk_mem --out $(CAPTURE_OOC)/report.md
