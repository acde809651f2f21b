# Top-level targets. Each unit adds its own rules in flow/mk/*.mk.
SHELL := /bin/bash
BUILD ?= build
PKG      := rtl/common/gnss_pkg.sv
UNIT_PKG := $(sort $(wildcard rtl/*/*_pkg.sv))
RTL      := $(PKG) $(filter-out $(PKG),$(UNIT_PKG)) \
            $(filter-out $(PKG) $(UNIT_PKG),$(sort $(wildcard rtl/*/*.sv)))

.PHONY: all lint test figures model clean
all: lint test

include $(sort $(wildcard flow/mk/*.mk))

clean:
	rm -rf $(BUILD)/*
