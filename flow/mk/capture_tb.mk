# Capture-stage and reset-controller benches
CAPTB_BUILD := $(BUILD)/capture_tb
CAPTB_RTL   := $(PKG) rtl/capture/capture_crossing.sv rtl/capture/capture_top.sv

.PHONY: tb-capture tb-capture-fail tb-reset

$(CAPTB_BUILD)/%/Vtb_capture: tb/unit/capture/tb_capture.sv $(CAPTB_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 4 --top-module tb_capture -Mdir $(@D) \
	  $(if $(filter wrong,$*),+define+WRONG_LATENCY) $(CAPTB_RTL) $< >$(@D)/build.log 2>&1

tb-capture: $(CAPTB_BUILD)/right/Vtb_capture
	$<

# The bench must fail when its ADC model has the wrong latency.
tb-capture-fail: $(CAPTB_BUILD)/wrong/Vtb_capture
	@if $< >$(CAPTB_BUILD)/wrong/run.log 2>&1; then echo "tb-capture-fail: wrong latency passed"; exit 1; \
	  else echo "tb-capture-fail: wrong latency rejected as it must be"; fi

$(CAPTB_BUILD)/reset/Vtb_reset: tb/unit/capture/tb_reset.sv rtl/top/reset_sync.sv rtl/top/reset_ctrl.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 4 --top-module tb_reset -Mdir $(@D) \
	  rtl/top/reset_sync.sv rtl/top/reset_ctrl.sv $< >$(@D)/build.log 2>&1

tb-reset: $(CAPTB_BUILD)/reset/Vtb_reset
	$<
