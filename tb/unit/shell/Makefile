# Shell unit tests in Verilator: make -C tb/unit/shell
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/shell/unit
TESTS ?= lock mimic index_error restart clock_stop wrap drift resets reference

SOURCES = $(ROOT)/rtl/pkg/stps_pkg.sv $(wildcard $(ROOT)/rtl/lib/*.sv) $(wildcard $(ROOT)/rtl/sim/*.sv) \
  $(ROOT)/rtl/shell/lvds_rx.sv $(ROOT)/rtl/shell/align_read.sv $(ROOT)/rtl/shell/rx_align.sv \
  $(ROOT)/rtl/shell/clocks_resets.sv frontend.sv tb_shell.sv

.PHONY: all build $(TESTS)

all: $(TESTS)

build: $(BUILD)/Vtb_shell

$(BUILD)/Vtb_shell: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_shell -I$(ROOT)/rtl/pkg --Mdir $(BUILD)/obj $(SOURCES) -o $@ > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

$(TESTS): $(BUILD)/Vtb_shell
	$(BUILD)/Vtb_shell +test=$@ > $(BUILD)/$@.log 2>&1 || (tail -30 $(BUILD)/$@.log; exit 1)
	@grep -q "^PASS $@" $(BUILD)/$@.log || (tail -30 $(BUILD)/$@.log; exit 1)
	@grep "^PASS\|rejoined\|joined at" $(BUILD)/$@.log
