# Top-level targets. Each unit adds its own rules in flow/mk/*.mk.
BUILD ?= build
PKG   := rtl/common/gnss_pkg.sv
RTL   := $(PKG) $(filter-out $(PKG),$(sort $(wildcard rtl/*/*.sv)))

.PHONY: all lint test figures model clean
all: lint test

include $(sort $(wildcard flow/mk/*.mk))

clean:
	rm -rf $(BUILD)/*
