# Shell unit tests: make -C tb/unit/shell [pins] [four-state] [timing] [outage]
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/shell/unit
TESTS ?= lock mimic index_error restart clock_stop wrap drift resets reference
# 80 ms of simulated time, a few minutes, so outside CI
LONG_TESTS = outage
SEEDS ?= 1 2 3
export TMPDIR = /tmp

SHELL_RTL = $(ROOT)/rtl/pkg/stps_pkg.sv $(ROOT)/rtl/lib/sync_bits.sv $(ROOT)/rtl/lib/reset_sync.sv \
  $(ROOT)/rtl/shell/lvds_rx.sv $(ROOT)/rtl/shell/align_read.sv $(ROOT)/rtl/shell/rx_align.sv \
  $(ROOT)/rtl/shell/clocks_resets.sv
SOURCES = $(SHELL_RTL) $(wildcard $(ROOT)/rtl/sim/*.sv) frontend.sv tb_shell.sv

.PHONY: all build pins timing four-state $(TESTS) $(LONG_TESTS)

all: $(TESTS) pins

build: $(BUILD)/Vtb_shell

$(BUILD)/Vtb_shell: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_shell -I$(ROOT)/rtl/pkg --Mdir $(BUILD)/obj $(SOURCES) -o $@ > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

$(TESTS) $(LONG_TESTS): $(BUILD)/Vtb_shell
	$(BUILD)/Vtb_shell +test=$@ > $(BUILD)/$@.log 2>&1 || (tail -30 $(BUILD)/$@.log; exit 1)
	@grep -q "^PASS $@" $(BUILD)/$@.log || (tail -30 $(BUILD)/$@.log; exit 1)
	@grep "^PASS\|rejoined\|joined at" $(BUILD)/$@.log

# the good plan passes, and the planted plan must report every listed fault
pins:
	python3 $(ROOT)/constraints/check_pins.py $(ROOT)/constraints/stps.lpf
	@mkdir -p $(BUILD)
	! python3 $(ROOT)/constraints/check_pins.py $(ROOT)/tests/cases/pins_bad.lpf > $(BUILD)/pins_bad.log
	@while read -r fault; do grep -qF "$$fault" $(BUILD)/pins_bad.log \
	  || { echo "pin check missed: $$fault"; exit 1; }; done < $(ROOT)/tests/cases/pins_bad.expect
	@echo "pin check reports all $$(wc -l < $(ROOT)/tests/cases/pins_bad.expect) planted faults"

# lock scenario in Icarus, which sees unknown values that Verilator cannot
four-state:
	@mkdir -p $(BUILD)
	iverilog -g2012 -I$(ROOT)/rtl/pkg -o $(BUILD)/tb_shell.vvp $(SOURCES)
	vvp -n $(BUILD)/tb_shell.vvp +test=lock > $(BUILD)/four-state.log 2>&1 || (tail -30 $(BUILD)/four-state.log; exit 1)
	@grep -q "^PASS lock" $(BUILD)/four-state.log || (tail -30 $(BUILD)/four-state.log; exit 1)
	@grep "^PASS" $(BUILD)/four-state.log

# receive path alone on its real pins, outside CI
timing:
	@mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/synth.log -p "read_verilog -lib -specify +/ecp5/cells_bb.v; \
	  read_slang --top rx_align_timing -I $(ROOT)/rtl/pkg $(SHELL_RTL) $(ROOT)/rtl/shell/ecp5_primitives.sv \
	  rx_align_timing.sv; synth_ecp5 -top rx_align_timing -json $(BUILD)/timing/rx_align.json; \
	  tee -q -o $(BUILD)/timing/stat.txt stat"
	printf '%s\n' $(SEEDS) | xargs -P 3 -I{} nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	  --json $(BUILD)/timing/rx_align.json --lpf $(ROOT)/constraints/stps.lpf --seed {} --placer static \
	  --report $(BUILD)/timing/seed{}.json --log $(BUILD)/timing/seed{}.log --quiet
	@for seed in $(SEEDS); do echo "seed $$seed"; \
	  grep "Max frequency.*\(clk_core\|lvds\)" $(BUILD)/timing/seed$$seed.log | tail -3; done
