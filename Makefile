# Build, test and place-and-route entry points
VARIANT ?= A
VARIANT_NUM = $(if $(filter B,$(VARIANT)),1,0)
BUILD ?= build
PYTHON ?= python3
JOBS ?= $(shell nproc)
# committed seed first, then three others
SEEDS ?= 1 2 3 4
UNIT_RUNS = shell engine_front engine_back detect eth reg_endpoint sdram snapshot_regs finger bank carry_chains
export TMPDIR = /tmp
export PYTHONPATH = $(CURDIR)/model

RTL_SOURCES = $(shell $(PYTHON) flow/filelist.py --relative)
SIM_SOURCES = $(shell $(PYTHON) flow/filelist.py --relative --sim)
RTL_INCLUDES = $(wildcard rtl/*/*.svh)
LPF = constraints/stps.lpf

.PHONY: unit-finger-crowd docs help ci lint lint-A lint-B synth-pack-A synth-pack-B unit $(addprefix unit-,$(UNIT_RUNS)) model-test pins synth synth-shell synth-core synth-core-A synth-core-B pack tb mutants stats model ooc units full release long shell-placement shell-check-test shell-eco-test clean

help:
	@echo "make ci                 what CI runs"
	@echo "make lint | model-test | pins | tb | unit | mutants"
	@echo "make synth pack VARIANT=A|B"
	@echo "make ooc UNIT=module [VARIANT=A]"
	@echo "make full VARIANT=A|B   full-size place and route on four seeds and the release checks"
	@echo "make release            full builds of A and B and the shell comparison between them"
	@echo "make long VARIANT=A|B|sdram  full-length simulation of one variant, or whole-SDRAM captures"
	@echo "make stats | model      detection statistics, Murphi model"
	@echo "make four-state | netlist-smoke VARIANT=A|B | coverage   release checks outside CI"
	@echo "make four-state-plant | netlist-smoke-plant | coverage-floor-test   the same checks on bad inputs"
	@echo "make netlist-model-test  the block RAM model of the netlist and four-state runs"

ci: lint model-test pins docs shell-check-test timing-report-test carry-chains-test replica-check-test \
  crossing-check-test rgmii-check-test
	$(MAKE) -j4 synth-pack-A synth-pack-B tb unit
	$(MAKE) shell-eco-test
	$(MAKE) mutants

# lint
lint: lint-A lint-B
lint-A lint-B: lint-%:
	verilator --lint-only -Wall -Wno-fatal --timing -Irtl/core -Irtl/pkg \
	  --top-module stps_top -GVARIANT=$(if $(filter B,$*),1,0) $(SIM_SOURCES) \
	  2> $(BUILD)/lint-$*.log || (cat $(BUILD)/lint-$*.log; exit 1)
	@$(PYTHON) flow/lint_gate.py $(BUILD)/lint-$*.log

# model
model-test:
	timeout 600 $(PYTHON) -m pytest -q model/tests tb/check

stats:
	$(PYTHON) model/stats.py --variant A --grids 500 --out runs/stats-A.md
	$(PYTHON) model/stats.py --variant B --grids 500 --out runs/stats-B.md

model:
	formal/run_model.sh

# documents
docs:
	$(PYTHON) flow/check_docs.py

# pins
pins:
	$(PYTHON) constraints/check_pins.py $(LPF)

# synthesis: the shell once for both variants, the core per variant, and the
# two netlists stitched under stps_top without a second synthesis of the shell
SHELL_NETLIST = $(BUILD)/synth/shell/stps_shell.json
SHELL_SOURCES = $(filter-out rtl/core/%,$(RTL_SOURCES) $(RTL_INCLUDES))
synth: $(BUILD)/synth/$(VARIANT)/.stamp
synth-shell: $(BUILD)/synth/shell/.stamp
synth-core: $(BUILD)/synth/$(VARIANT)/core.stamp
synth-core-A synth-core-B: synth-core-%:
	$(MAKE) synth-core VARIANT=$*

# the shell and both cores are synthesized side by side before the stitching
synth-pack-A synth-pack-B: synth-pack-%: synth-shell synth-core-%
	$(MAKE) synth pack VARIANT=$*

# The shell placement binds cells by name, and ABC renames much of the shell
# at any change of its RTL. So the shell is synthesized from the RTL that the
# placement was made from, which the ECO's diff gives back, and the change is
# patched into the netlist and checked there (flow/shell_eco.py).
SHELL_ECO = flow/eco/lvds_rx_lock.diff

# shell synthesis from the placed RTL, then the ECO; $(1) names further top
# parameters
define synth_shell
	@mkdir -p $(@D)
	$(PYTHON) flow/cached.py --stamp $@ --inputs $(SHELL_SOURCES) flow/synth.tcl flow/tie_constants.py \
	  flow/shell_eco.py $(SHELL_ECO) --outputs $(@D)/stps_shell.json -- \
	  "$(PYTHON) flow/shell_eco.py placed-rtl $(SHELL_ECO) rtl/shell/lvds_rx.sv $(@D)/placed/lvds_rx.sv && \
	  TOP=stps_shell PARAMS='$(1)' OUT=$(@D)/stps_shell.synth \
	  PLACED_SOURCES=rtl/shell/lvds_rx.sv=$(abspath $(@D))/placed/lvds_rx.sv \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl && \
	  $(PYTHON) flow/tie_constants.py $(@D)/stps_shell.synth.json stps_shell $(@D)/stps_shell.base.json && \
	  $(PYTHON) flow/shell_eco.py patch $(@D)/stps_shell.base.json $(@D)/stps_shell.json"
endef

$(BUILD)/synth/shell/.stamp: FORCE
	$(call synth_shell,)

# the ECO's check on a planted wrong LUT in front of locked and in the count
shell-eco-test: synth-shell
	@mkdir -p $(BUILD)/shell-eco
	$(PYTHON) flow/shell_eco.py check $(BUILD)/synth/shell/stps_shell.base.json $(SHELL_NETLIST)
	for plant in locked count; do \
	  $(PYTHON) flow/shell_eco.py patch --plant $$plant $(BUILD)/synth/shell/stps_shell.base.json \
	    $(BUILD)/shell-eco/planted-$$plant.json || exit 1; \
	  if $(PYTHON) flow/shell_eco.py check $(BUILD)/synth/shell/stps_shell.base.json \
	    $(BUILD)/shell-eco/planted-$$plant.json > $(BUILD)/shell-eco/planted-$$plant.txt 2>&1; then \
	    echo "the ECO check passed a planted $$plant LUT"; exit 1; fi; \
	  grep "wrong function" $(BUILD)/shell-eco/planted-$$plant.txt || exit 1; \
	done
	if $(PYTHON) flow/shell_eco.py placed-rtl $(SHELL_ECO) $(BUILD)/synth/shell/placed/lvds_rx.sv \
	  $(BUILD)/shell-eco/twice.sv > $(BUILD)/shell-eco/twice.txt 2>&1; then \
	  echo "the ECO diff undid itself twice"; exit 1; fi
	grep "placed again" $(BUILD)/shell-eco/twice.txt

# The finger bank's four units do not fit the device beside the search path
# yet (README), so the full-chip netlist is built without them unless
# FINGER_BANK=1; simulation always has the bank.
FINGER_BANK ?= 0
# Fewer FINGER_UNITS leave units out of the bank, only to probe how much of
# the device routes (runs/2026-12-23-bank-capacity.md).
FINGER_UNITS ?= 4

$(BUILD)/synth/$(VARIANT)/core.stamp: FORCE
	@mkdir -p $(@D)
	$(PYTHON) flow/cached.py --stamp $@ --inputs $(RTL_SOURCES) $(RTL_INCLUDES) flow/synth.tcl \
	  --outputs $(@D)/stps_core.json -- \
	  "TOP=stps_core VARIANT=$(VARIANT) PARAMS=\"FINGER_BANK=$(FINGER_BANK) FINGER_UNITS=$(FINGER_UNITS)\" OUT=$(@D)/stps_core yosys -q -l $(@D)/core.log -c flow/synth.tcl"

# The core's carry chains in the stitched netlist are rewritten so that
# nextpnr adds no feed-in or feed-out cells to them (flow/carry_chains.py),
# and the rewrite is proven equivalent before the netlist is used. The stitch
# refuses a core netlist with an open output port, so this is the last step
# before nextpnr. The stitched netlist must also have no register of one
# engine or chip filter driving another copy of the unit, which Yosys makes by
# merging their identical registers (flow/check_replicas.py). The finger
# units still share some (README), so the check is left out with the bank.
# The shell is left as synthesized, because its placement is bound by cell
# name and nextpnr names the cells it adds.
CARRY_FLOW = flow/carry_chains.py flow/check_carry_chains.py
REPLICA_CHECK = $(if $(filter 0,$(FINGER_BANK)),$(PYTHON) flow/check_replicas.py $(@D)/stps.stitched.json stps_top &&)
$(BUILD)/synth/$(VARIANT)/.stamp: $(BUILD)/synth/shell/.stamp $(BUILD)/synth/$(VARIANT)/core.stamp
	$(PYTHON) flow/cached.py --stamp $@ \
	  --inputs $(SHELL_NETLIST) $(@D)/stps_core.json rtl/shell/stps_top.sv flow/stitch.tcl flow/check_stitch.py \
	  $(CARRY_FLOW) flow/check_replicas.py --outputs $(@D)/stps.json -- \
	  "SHELL_JSON=$(SHELL_NETLIST) CORE_JSON=$(@D)/stps_core.json OUT=$(@D)/stps.stitched \
	  yosys -q -l $(@D)/stitch.log -c flow/stitch.tcl && \
	  $(PYTHON) flow/check_stitch.py $(@D)/stps.stitched.json base=$(SHELL_NETLIST):stps_shell \
	  core=$(@D)/stps_core.json:stps_core && \
	  $(REPLICA_CHECK) \
	  $(PYTHON) flow/carry_chains.py --prefix core. $(@D)/stps.stitched.json stps_top $(@D)/stps.json && \
	  $(PYTHON) flow/check_carry_chains.py $(@D)/stps.stitched.json $(@D)/stps.json stps_top"

pack: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/$(VARIANT)/stps.json \
	  --lpf $(LPF) --pack-only --log $(BUILD)/synth/$(VARIANT)/pack.log
	$(PYTHON) flow/check_pack.py $(BUILD)/synth/$(VARIANT)/pack.log

# testbench
tb:
	tb/top/run_all.sh

# unit testbenches, side by side
unit: $(addprefix unit-,$(UNIT_RUNS))
unit-shell:
	$(MAKE) -C tb/unit/shell
unit-engine_front:
	$(MAKE) -C tb/unit/engine_front -j6
unit-engine_back:
	tb/unit/engine_back/word_select_equiv.sh
	$(PYTHON) tb/unit/engine_back/run.py
unit-detect:
	$(PYTHON) tb/unit/detect/run.py
unit-eth:
	tb/unit/eth/run.sh
unit-reg_endpoint:
	tb/unit/reg_endpoint/run.sh
unit-sdram:
	tb/unit/sdram/run.sh
unit-snapshot_regs:
	tb/unit/snapshot_regs/run.sh
unit-finger:
	$(PYTHON) tb/unit/finger/run.py
	$(PYTHON) tb/unit/finger/run.py --slots 6
	$(PYTHON) tb/unit/finger/run.py --loading
unit-bank:
	$(PYTHON) tb/unit/bank/run.py
# every finger of a unit ending its pilot within two samples, outside CI
unit-finger-crowd:
	$(PYTHON) tb/unit/finger/run.py --crowd --build $(BUILD)/finger-crowd
unit-carry_chains:
	BUILD=$(BUILD) tb/unit/carry_chains/run.sh

# planted bugs
mutants:
	$(PYTHON) flow/plant_bugs.py run --table tests/cases/planted_bugs.tsv

# full-length runs outside CI: the variant's long case through the top-level
# testbench, or two whole-device captures of the snapshot controller
long:
ifeq ($(VARIANT),sdram)
	tb/long/run_sdram.sh
else
	$(PYTHON) tb/top/run_case.py tests/cases/tb_long_$(VARIANT).json --variant $(VARIANT) --jobs 4; \
	  status=$$?; cat $(BUILD)/tb/runs/tb_long_$(VARIANT)-$(VARIANT)/check.out 2>/dev/null; exit $$status
endif

# one unit alone, aiming a third above its clock; OOC_PARAMS sets further
# top parameters (NAME=value words) and names the run folder after them
UNIT ?= correlator
OOC_TARGET ?= 160
OOC_PARAMS ?=
OOC = $(BUILD)/ooc/$(UNIT)-$(VARIANT)$(subst =,,$(subst $(eval) ,-,$(if $(OOC_PARAMS),-$(strip $(OOC_PARAMS)))))
ooc:
	@mkdir -p $(OOC)
	rm -f $(OOC)/seed*
	TOP=$(UNIT) VARIANT=$(VARIANT) PARAMS="$(OOC_PARAMS)" OOC_IO=1 OUT=$(OOC)/$(UNIT).synth \
	  yosys -q -l $(OOC)/synth.log -c flow/synth.tcl
	cp $(OOC)/$(UNIT).synth.stat.txt $(OOC)/$(UNIT).stat.txt
	if grep -q '"type": "CCU2C"' $(OOC)/$(UNIT).synth.json; then \
	  $(PYTHON) flow/carry_chains.py $(OOC)/$(UNIT).synth.json $(UNIT) $(OOC)/$(UNIT).json && \
	  $(PYTHON) flow/check_carry_chains.py $(OOC)/$(UNIT).synth.json $(OOC)/$(UNIT).json $(UNIT); \
	else cp $(OOC)/$(UNIT).synth.json $(OOC)/$(UNIT).json; fi
	printf '%s\n' $(SEEDS) | xargs -P $(JOBS) -I{} sh -c 'PNR_EXTRA="--freq $(OOC_TARGET)" flow/pnr.sh \
	  $(OOC)/$(UNIT).json $(OOC)/seed{} {} || true'
	$(PYTHON) flow/timing_report.py --target $(OOC_TARGET) --any-seed $(foreach s,$(SEEDS),$(OOC)/seed$(s).report.json)

# every unit of flow/units.tsv alone, out of context, and the table beside
# the budget rows; units not built yet are listed as not measured
UNIT_MODULES = $(shell sed -e '/^\#/d' flow/units.tsv | cut -f11 | tr ' ' '\n' | cut -d'*' -f1 | sort -u)
units:
	@mkdir -p $(BUILD)
	@for module in $(UNIT_MODULES); do \
	  goal=$$(awk -F'\t' -v m="$$module" '$$11 ~ ("(^| )" m "\\*") { g = $$10; \
	    if (match($$11, m "\\*[0-9]+@[0-9]+")) { split(substr($$11, RSTART, RLENGTH), p, "@"); g = p[2] } \
	    print g }' flow/units.tsv); \
	  if grep -q "^module $$module\b" $$($(PYTHON) flow/filelist.py); then \
	    placer=static; case $$module in grid_accum|sample_buffer|finger_blocks) placer=heap;; esac; \
	    PLACER=$$placer $(MAKE) --no-print-directory ooc UNIT=$$module OOC_TARGET=$$goal \
	      > $(BUILD)/ooc-$$module-$(VARIANT).txt 2>&1 \
	      || echo "ooc $$module: see $(BUILD)/ooc-$$module-$(VARIANT).txt"; \
	  fi; \
	done
	$(PYTHON) flow/unit_table.py --variant $(VARIANT) --build $(BUILD) | tee $(BUILD)/units-$(VARIANT).md

# full-size run: four seeds side by side, each placed with the shell bound to
# its committed placement, estimated from its placement and then routed. The
# timing sign-off, the shell check and the committed seed's crossing delays
# and RGMII budget decide the result, and only a committed seed that passes
# them is drawn and packed.
FULL = $(BUILD)/full/$(VARIANT)
SHELL_PLACEMENT = constraints/shell.place
SHELL_SITES = $(SHELL_PLACEMENT) constraints/shell_eco.place
full: synth
	@mkdir -p $(FULL)
	rm -f $(FULL)/seed* $(FULL)/stps.bit $(FULL)/placement.png
	printf '%s\n' $(SEEDS) | xargs -P $(JOBS) -I{} sh -c \
	  'SHELL_PLACEMENT="$(SHELL_SITES)" flow/pnr.sh $(BUILD)/synth/$(VARIANT)/stps.json $(FULL)/seed{} {} $(LPF) || true'
	$(PYTHON) flow/timing_report.py --lpf $(LPF) $(foreach s,$(SEEDS),$(FULL)/seed$(s).report.json)
	$(PYTHON) flow/check_shell.py $(FULL)/seed$(firstword $(SEEDS)).placed.json --placement $(SHELL_SITES)
	$(PYTHON) flow/check_crossings.py $(FULL)/seed$(firstword $(SEEDS)).sdf --finger-bank $(FINGER_BANK)
	$(PYTHON) flow/check_rgmii.py $(FULL)/seed$(firstword $(SEEDS)).sdf
	$(PYTHON) flow/placement_png.py $(FULL)/seed$(firstword $(SEEDS)).placed.json $(FULL)/placement.png
	ecppack --compress $(FULL)/seed$(firstword $(SEEDS)).config $(FULL)/stps.bit

# shell placement, made once and committed: the shell placed with the core of
# A around it, each group's reset synchronizer and alignment buffer fixed next
# to its clock pin (doc/floorplan.rst)
SHELL_RUN = $(BUILD)/shell/placement
shell-placement:
	$(MAKE) synth VARIANT=A
	@mkdir -p $(SHELL_RUN)
	SHELL_ANCHOR=1 PLACE_ONLY=1 flow/pnr.sh $(BUILD)/synth/A/stps.json $(SHELL_RUN)/seed1 1 $(LPF)
	$(PYTHON) flow/shell_placement.py $(SHELL_RUN)/seed1.placed.json $(SHELL_PLACEMENT) \
	  --run "the shell placed around the core of A, RTL of $$(git rev-parse --short HEAD) (make shell-placement)"

# release check: the shell of the routed A and B builds on the same sites
RELEASE_STAGE ?= routed
release:
	failed=; \
	$(MAKE) full VARIANT=A || failed="$$failed full-A"; \
	$(MAKE) full VARIANT=B || failed="$$failed full-B"; \
	$(PYTHON) flow/check_shell.py $(BUILD)/full/A/seed$(firstword $(SEEDS)).$(RELEASE_STAGE).json \
	  $(BUILD)/full/B/seed$(firstword $(SEEDS)).$(RELEASE_STAGE).json || failed="$$failed shell"; \
	if [ -n "$$failed" ]; then echo "release failed:$$failed"; exit 1; fi

# the timing sign-off on sets of seed fixtures: a committed seed that misses
# while the others meet, a committed seed met alone and an unfinished seed
# must each fail, and a good set must pass
timing-report-test:
	$(PYTHON) flow/test_timing_report.py $(BUILD)/timing-report

# the crossing check on an excerpt of a routed SDF: it passes as routed and
# fails on a slow gray bit, word or single bit, a crossing it cannot find, a
# table row without cells, a crossing left out of the table and a missing file
crossing-check-test:
	$(PYTHON) flow/test_check_crossings.py $(BUILD)/crossing-check

# the RGMII budget on the routed I/O cells: it passes as routed and fails on a
# late data input, a late transmit clock, a DDR register outside its I/O cell
# and a missing SDF file or timing database
rgmii-check-test:
	$(PYTHON) flow/test_check_rgmii.py $(BUILD)/rgmii-check

# the shell check on its fixtures: equal builds pass, a moved cell, a cell of
# no known part and a missing file must each fail with their own message
SHELL_CASES = tests/cases/shell
shell-check-test:
	@mkdir -p $(BUILD)/shell-check
	$(PYTHON) flow/check_shell.py $(SHELL_CASES)/a.json $(SHELL_CASES)/b.json
	@for case in b_moved:"differences in the shell" b_unparsed:"belongs to no known part" \
	  missing:"No such file"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) flow/check_shell.py $(SHELL_CASES)/a.json $(SHELL_CASES)/$$name.json \
	    > $(BUILD)/shell-check/$$name.log 2>&1; then echo "shell check passed $$name"; exit 1; fi; \
	  grep -q "$$message" $(BUILD)/shell-check/$$name.log || { cat $(BUILD)/shell-check/$$name.log; exit 1; }; \
	  echo "shell check fails on $$name as it must"; done

# The carry-chain rewrite on its test netlist: it must take cells out of the
# pack, its proof must pass, and the proof must fail on a wrong generator.
CARRY_TEST = $(BUILD)/carry-chains
carry-chains-test:
	@mkdir -p $(CARRY_TEST)
	TMPDIR=/tmp yosys -q -p "read_verilog -sv tests/cases/carry_chains/chains.sv; synth_ecp5 -top chains; \
	  write_json $(CARRY_TEST)/chains.synth.json"
	$(PYTHON) flow/carry_chains.py $(CARRY_TEST)/chains.synth.json chains $(CARRY_TEST)/chains.json
	$(PYTHON) flow/check_carry_chains.py $(CARRY_TEST)/chains.synth.json $(CARRY_TEST)/chains.json chains
	$(PYTHON) flow/carry_chains.py --plant $(CARRY_TEST)/chains.synth.json chains $(CARRY_TEST)/planted.json
	if $(PYTHON) flow/check_carry_chains.py $(CARRY_TEST)/chains.synth.json $(CARRY_TEST)/planted.json chains \
	  > $(CARRY_TEST)/planted.txt 2>&1; then echo "carry check passed a wrong generator"; exit 1; fi
	grep -q "not proven equivalent" $(CARRY_TEST)/planted.txt
	@echo "carry check fails on the wrong generator as it must"
	for netlist in chains.synth chains; do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(CARRY_TEST)/$$netlist.json \
	    --pack-only --log $(CARRY_TEST)/$$netlist.pack.log > /dev/null 2>&1 || exit 1; done
	$(PYTHON) flow/check_pack.py $(CARRY_TEST)/chains.pack.log --fewer $(CARRY_TEST)/chains.synth.pack.log

# The replica check on two copies of a test unit: it must fail when Yosys has
# merged their input registers and pass when each copy keeps its own.
REPLICA_TEST = $(BUILD)/replicas
replica-check-test:
	@mkdir -p $(REPLICA_TEST)
	TMPDIR=/tmp yosys -q -p "read_verilog -sv tests/cases/replicas/units.sv; synth_ecp5 -top units; \
	  write_json $(REPLICA_TEST)/merged.json"
	TMPDIR=/tmp yosys -q -p "read_verilog -sv -DSEPARATE tests/cases/replicas/units.sv; synth_ecp5 -top units; \
	  write_json $(REPLICA_TEST)/separate.json"
	$(PYTHON) flow/check_replicas.py $(REPLICA_TEST)/separate.json units
	if $(PYTHON) flow/check_replicas.py $(REPLICA_TEST)/merged.json units > $(REPLICA_TEST)/merged.txt; then \
	  echo "replica check passed the merged registers"; exit 1; fi
	grep -q "search\[[01]\].unit_copy.copy.* drives search\[[01]\]" $(REPLICA_TEST)/merged.txt
	@echo "replica check fails on the merged registers as it must"

# Release checks outside CI. The four-state run elaborates the RTL with Yosys
# and runs it in Icarus, so each variant takes minutes.
.PHONY: timing-report-test crossing-check-test rgmii-check-test carry-chains-test replica-check-test four-state four-state-A four-state-B four-state-plant netlist-smoke netlist-smoke-plant netlist-model-test coverage coverage-floor-test
four-state: four-state-A four-state-B
four-state-A four-state-B: four-state-%:
	tb/release/four_state.sh $*

# a copy of the RTL whose PHY reset flag has no power-on value must fail
PLANT = $(BUILD)/release/plant
four-state-plant:
	rm -rf $(PLANT) && mkdir -p $(PLANT) && cp -r rtl $(PLANT)/
	sed -i 's/logic released = 1.b0;/logic released;/' $(PLANT)/rtl/eth/phy_control.sv
	grep -q "^  logic released;" $(PLANT)/rtl/eth/phy_control.sv
	if tb/release/four_state.sh A $(PLANT)/rtl > $(PLANT)/four_state.txt 2>&1; then \
	  cat $(PLANT)/four_state.txt; echo "four-state run passed the planted X"; exit 1; fi
	grep -m 3 "unknown shell pins" $(PLANT)/four_state.txt
	@echo "four-state run fails on the planted X as it must"

# Netlist smoke test: the core netlist of make synth, stitched to a shell
# synthesized with the testbench's 1,250-cycle PHY reset, its carry chains
# rewritten as for nextpnr, written out as Verilog and run through one
# top-level case with yosys's ECP5 cell models. The open carry outputs get
# nets of their own, because a simulator takes no constant on an output.
SMOKE = $(BUILD)/release/netlist
SMOKE_CASE ?= tests/cases/tb_link.json
SMOKE_NETLIST = $(SMOKE)/$(VARIANT)/stps_netlist.v
SMOKE_JOBS ?= 4

$(SMOKE)/shell/.stamp: FORCE
	$(call synth_shell,PHY_RESET_CYCLES=1250)

$(SMOKE)/$(VARIANT)/.stamp: $(SMOKE)/shell/.stamp $(BUILD)/synth/$(VARIANT)/core.stamp
	@mkdir -p $(@D)
	$(PYTHON) flow/cached.py --stamp $@ \
	  --inputs $(SMOKE)/shell/stps_shell.json $(BUILD)/synth/$(VARIANT)/stps_core.json rtl/shell/stps_top.sv \
	  flow/stitch.tcl flow/check_stitch.py $(CARRY_FLOW) tb/unit/carry_chains/simulation.py \
	  --outputs $(SMOKE_NETLIST) -- \
	  "SHELL_JSON=$(SMOKE)/shell/stps_shell.json CORE_JSON=$(BUILD)/synth/$(VARIANT)/stps_core.json OUT=$(@D)/stps \
	  yosys -q -l $(@D)/stitch.log -c flow/stitch.tcl && \
	  $(PYTHON) flow/check_stitch.py $(@D)/stps.json base=$(SMOKE)/shell/stps_shell.json:stps_shell \
	  core=$(BUILD)/synth/$(VARIANT)/stps_core.json:stps_core && \
	  $(PYTHON) flow/carry_chains.py --prefix core. $(@D)/stps.json stps_top $(@D)/stps.rewritten.json && \
	  $(PYTHON) flow/check_carry_chains.py $(@D)/stps.json $(@D)/stps.rewritten.json stps_top && \
	  $(PYTHON) tb/unit/carry_chains/simulation.py copy $(@D)/stps.rewritten.json stps_top stps_netlist \
	  $(@D)/stps.sim.json && \
	  yosys -q -l $(@D)/write.log -p 'read_json $(@D)/stps.sim.json; \
	  delete t:\$$scopeinfo; write_verilog -noattr $(SMOKE_NETLIST)' && \
	  echo PHY_RESET_CYCLES=1250 > $(SMOKE)/$(VARIANT)/stps_netlist.params"

# tb_link alone for the broken-cell plant; tb_basic has both engines search,
# tb_snapshot captures and reads out the SDRAM
SMOKE_CASES ?= $(SMOKE_CASE) tests/cases/tb_basic.json tests/cases/tb_snapshot.json
netlist-smoke: $(SMOKE)/$(VARIANT)/.stamp
	for case in $(SMOKE_CASES); do \
	  $(PYTHON) tb/top/run_case.py $$case --variant $(VARIANT) --netlist $(SMOKE_NETLIST) --jobs $(SMOKE_JOBS) || exit 1; \
	done

# The block RAM model against a plain memory in Icarus and Verilator, then
# seven settings outside the model, each of which must stop the run.
MODEL_TEST = $(BUILD)/release/dp16kd
netlist-model-test:
	@mkdir -p $(MODEL_TEST)
	iverilog -g2012 -o $(MODEL_TEST)/good tb/release/DP16KD.sv tb/release/tb_dp16kd.sv
	vvp -n $(MODEL_TEST)/good | tee $(MODEL_TEST)/good.txt
	grep -q "^PASS block RAM model" $(MODEL_TEST)/good.txt
	cd $(MODEL_TEST) && verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd \
	  $(CURDIR)/tb/release/DP16KD.sv $(CURDIR)/tb/release/tb_dp16kd.sv > verilator.log 2>&1
	$(MODEL_TEST)/obj_dir/Vtb_dp16kd | tee $(MODEL_TEST)/good-verilator.txt
	grep -q "^PASS block RAM model" $(MODEL_TEST)/good-verilator.txt
	for bad in 1 2 3 4 5 6 7; do \
	  iverilog -g2012 -DBAD=$$bad -o $(MODEL_TEST)/bad$$bad tb/release/DP16KD.sv tb/release/tb_dp16kd.sv || exit 1; \
	  vvp -n $(MODEL_TEST)/bad$$bad > $(MODEL_TEST)/bad$$bad.txt 2>&1; \
	  grep -q "not modelled" $(MODEL_TEST)/bad$$bad.txt || { cat $(MODEL_TEST)/bad$$bad.txt; \
	    echo "block RAM model ran setting $$bad that it does not model"; exit 1; }; \
	  grep -m 1 "not modelled" $(MODEL_TEST)/bad$$bad.txt; done
	@echo "block RAM model matches the plain memory and stops on every setting outside it"

# one LUT4 of the transmitter's CRC inverted must fail the same case
netlist-smoke-plant: $(SMOKE)/$(VARIANT)/.stamp
	@mkdir -p $(SMOKE)/plant-$(VARIANT)
	$(PYTHON) flow/break_cell.py $(SMOKE_NETLIST) $(SMOKE)/plant-$(VARIANT)/stps_netlist.v \
	  --cell '^base\.ethernet\.transmit_mac\..*crc'
	cp $(SMOKE)/$(VARIANT)/stps_netlist.params $(SMOKE)/plant-$(VARIANT)/
	if $(PYTHON) tb/top/run_case.py $(SMOKE_CASE) --variant $(VARIANT) --jobs $(SMOKE_JOBS) \
	  --netlist $(SMOKE)/plant-$(VARIANT)/stps_netlist.v > $(SMOKE)/plant-$(VARIANT)/result.txt; then \
	  cat $(SMOKE)/plant-$(VARIANT)/result.txt; echo "netlist smoke test passed a broken cell"; exit 1; fi
	cat $(SMOKE)/plant-$(VARIANT)/result.txt
	grep -q "check.out" $(SMOKE)/plant-$(VARIANT)/result.txt || \
	  { echo "the broken netlist did not reach the checker"; exit 1; }
	@echo "netlist smoke test fails on the broken cell as it must"

# line coverage of the top-level testbench over the CI cases, both variants
coverage:
	JOBS=3 tb/release/coverage.sh

# the report on the merged counts of make coverage, with a floor above them
coverage-floor-test:
	if $(PYTHON) tb/release/coverage_report.py $(BUILD)/coverage/merged.dat --floor 99.9 \
	  > $(BUILD)/coverage/floor-test.txt; then echo "coverage report passed a floor of 99.9%"; exit 1; fi
	tail -1 $(BUILD)/coverage/floor-test.txt
	@echo "coverage report fails on a floor above the measured figure as it must"

clean:
	rm -rf $(BUILD)/*

FORCE:
