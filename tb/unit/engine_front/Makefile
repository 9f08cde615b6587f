# Engine front-end unit tests in Verilator, checked against the model
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/engine_front
PYTHON ?= python3
VERILATOR ?= verilator
export PYTHONPATH := $(ROOT)/model

PKG := $(ROOT)/rtl/pkg/stps_pkg.sv
CORE := $(ROOT)/rtl/core
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(CORE) -I$(ROOT)/rtl/pkg -j 4

TESTS := filter-A filter-default code-A correlator-A correlator-B correlator-badmap correlator-badread lane-adder lane-adder-bad seq-A seq-B engine-A engine-B
BACK := $(ROOT)/rtl/lib/ebr_sdp.sv $(addprefix $(CORE)/,xbar_mult.sv xbar_steer.sv xbar_beams.sv grid_accum.sv grid_bank_check.sv crossbar_grid.sv)
FRONT := $(ROOT)/rtl/lib/word_select.sv $(addprefix $(CORE)/,sample_buffer.sv code_gen.sv correlator.sv engine_seq.sv)
CORRELATOR := $(addprefix $(ROOT)/rtl/lib/,ebr_sdp.sv word_select.sv) $(addprefix $(CORE)/,sample_buffer.sv code_gen.sv correlator.sv) tb_correlator.sv

.PHONY: all $(TESTS)
all: $(TESTS)

# $(call build,name,top,variant,sources[,extra verilator flags])
define build
	@mkdir -p $(BUILD)/obj-$(1)
	$(VERILATOR) $(VFLAGS) -GVARIANT=$(3) $(5) --top-module $(2) --Mdir $(BUILD)/obj-$(1) -o sim \
	  $(PKG) $(4) > $(BUILD)/obj-$(1)/build.log 2>&1 || (tail -30 $(BUILD)/obj-$(1)/build.log; exit 1)
endef

# $(call sim,name,top,variant,sources)
define sim
	$(call build,$(1),$(2),$(3),$(4))
	$(BUILD)/obj-$(1)/sim +vectors=$(BUILD)/vec-$(1)
endef

# $(call must_fail,name,plusargs,message): the run must stop on that message
define must_fail
	if $(BUILD)/obj-$(1)/sim +vectors=$(BUILD)/vec-$(1) $(2) > $(BUILD)/vec-$(1)/sim.log 2>&1; then \
	  echo "$(1): the run passed"; exit 1; fi
	@grep -q "$(3)" $(BUILD)/vec-$(1)/sim.log || (tail -20 $(BUILD)/vec-$(1)/sim.log; \
	  echo "$(1): failed without \"$(3)\""; exit 1)
	@echo "$(1): failed on \"$(3)\" as it should"
endef

filter-A:
	$(PYTHON) vectors.py filter $(BUILD)/vec-$@ --seed 11 --shift 12
	$(call sim,$@,tb_chip_filter,0,$(CORE)/xbar_mult.sv $(CORE)/chip_filter.sv tb_chip_filter.sv)

filter-default:
	$(PYTHON) vectors.py filter $(BUILD)/vec-$@ --seed 19
	$(call sim,$@,tb_chip_filter,0,$(CORE)/xbar_mult.sv $(CORE)/chip_filter.sv tb_chip_filter.sv)

code-A:
	$(PYTHON) vectors.py code $(BUILD)/vec-$@ --seed 12
	$(call sim,$@,tb_code_gen,0,$(CORE)/code_gen.sv tb_code_gen.sv)

correlator-A correlator-B: correlator-%:
	$(PYTHON) vectors.py correlator $(BUILD)/vec-$@ --variant $* --seed $(if $(filter B,$*),14,13)
	$(call sim,$@,tb_correlator,$(if $(filter B,$*),1,0),$(CORRELATOR))

# A stagger of 4 cycles ends three lane pairs together, two of them in one
# bank, and reading 260 cycles after pass_valid meets the writes of the pass
# after next. Both runs must stop on the store's assertions.
correlator-badmap:
	$(PYTHON) vectors.py correlator $(BUILD)/vec-$@ --variant A --seed 13
	$(call build,$@,tb_correlator,0,$(CORRELATOR),-GSTAGGER=4)
	$(call must_fail,$@,,lanes end in store bank)

correlator-badread:
	$(PYTHON) vectors.py correlator $(BUILD)/vec-$@ --variant A --seed 13
	$(call build,$@,tb_correlator,0,$(CORRELATOR))
	$(call must_fail,$@,+read_delay=260,read while it is written)

# The lane adder's carry cells are proven against its arithmetic, and a wrong
# carry generate in their INIT must break the proof.
lane-adder:
	./lane_adder_equiv.sh

lane-adder-bad:
	@mkdir -p $(BUILD)/lane-adder-bad
	sed "s/16'h66F8/16'h66F0/" $(CORE)/correlator.sv > $(BUILD)/lane-adder-bad/correlator.sv
	if ./lane_adder_equiv.sh $(BUILD)/lane-adder-bad/correlator.sv > $(BUILD)/lane-adder-bad/log.txt 2>&1; then \
	  echo "lane-adder-bad: the proof passed"; exit 1; fi
	@grep -q "proof did fail" $(BUILD)/lane-adder-bad/log.txt || (cat $(BUILD)/lane-adder-bad/log.txt; exit 1)
	@echo "lane-adder-bad: the proof failed as it should"

seq-A seq-B: seq-%:
	$(PYTHON) vectors.py seq $(BUILD)/vec-$@ --variant $* --seed $(if $(filter B,$*),16,15)
	$(call sim,$@,tb_engine_seq,$(if $(filter B,$*),1,0),$(CORE)/engine_seq.sv tb_engine_seq.sv)
	$(PYTHON) check_seq.py $(BUILD)/vec-$@ --variant $* --engine $(if $(filter B,$*),1,0)

engine-A engine-B: engine-%:
	$(PYTHON) vectors.py engine $(BUILD)/vec-$@ --variant $* --seed $(if $(filter B,$*),18,17)
	$(call sim,$@,tb_engine,$(if $(filter B,$*),1,0),$(FRONT) $(BACK) $(CORE)/engine.sv tb_engine.sv)
	$(PYTHON) check_engine.py $(BUILD)/vec-$@ --variant $* --engine $(if $(filter B,$*),1,0)
