include tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
BLOCKS := corr_tile l2c_corr
BLOCK ?= corr_tile
PYTHON ?= python3
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

TECH_TCL := $(BUILD)/tech/tech.tcl
STAMPS := $(BUILD)/stamps

# CONTENT STAMPS
# A stamp holds one hash over its input files and settings, and is rewritten
# only when that hash changes. Targets depend on stamps, not on the sources,
# because a new checkout gives every source a new date while build/ stays.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# RTL
PACKAGE := rtl/common/l2c_pkg.sv
COMMON_RTL := $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
TILE_RTL := $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))

RELEASE_RTL = $(PACKAGE) $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL)

# COLUMNS=N synthesizes from a copy of the package with that column count.
COLUMNS ?=
VARIANT := $(if $(COLUMNS),-columns$(COLUMNS))

# TECHNOLOGY
.PHONY: tech
tech: $(TECH_TCL)

$(STAMPS)/tech.sha: FORCE
	$(call stamp,scripts/tech_setup.py,$(ASAP7_PLATFORM))

$(TECH_TCL): $(STAMPS)/tech.sha
	$(PYTHON) scripts/tech_setup.py --platform $(ASAP7_PLATFORM) --out $(BUILD)/tech

# LAYOUT CONSTRAINTS
# Both levels are synthesized and laid out for the 1 GHz grade, whose
# constraints read the 900 MHz ones and redefine clk_core. The 900 MHz grade
# is signed off on the same layout.
layout_sdc = constraints/$(1)_func_1ghz.sdc
layout_sdc_inputs = constraints/$(1)_func.sdc constraints/$(1)_func_1ghz.sdc

# SYNTHESIS
# The top reads the tile as a macro: its timing view once the tile has one,
# else a black box with the tile's ports.
TILE_VIEW_LIB = $(wildcard $(BUILD)/corr_tile/views/corr_tile_ss.lib)

# The reset handshake is the top's alone, so a change to it leaves the tile's
# synthesis and layout as they are.
SYNTH_SOURCES_corr_tile = $(filter-out rtl/common/rst_handshake.sv,$(COMMON_RTL)) $(TILE_RTL)
SYNTH_SOURCES_l2c_corr = $(COMMON_RTL) $(if $(TILE_VIEW_LIB),,$(TILE_RTL)) $(TOP_RTL)
SYNTH_BLACKBOXES_l2c_corr = $(if $(TILE_VIEW_LIB),,corr_tile)
SYNTH_EXTRA_LIBS_l2c_corr = $(TILE_VIEW_LIB)
SYNTH_RESETS_corr_tile = rst_core_n
SYNTH_RESETS_l2c_corr = rst_core_n rst_smp_n rst_ring_n

define synth_rules
SYNTH_DIR_$(1) := $(BUILD)/$(1)/synth$(VARIANT)
SYNTH_NETLIST_$(1) := $$(SYNTH_DIR_$(1))/$(1).v
SYNTH_PACKAGE_$(1) := $(if $(COLUMNS),$$(SYNTH_DIR_$(1))/l2c_pkg.sv,$(PACKAGE))
SYNTH_INPUTS_$(1) = $(PACKAGE) $$(SYNTH_SOURCES_$(1)) $(call layout_sdc_inputs,$(1)) \
                    $(SYNTH_SCRIPT) $$(SYNTH_EXTRA_LIBS_$(1)) $(STAMPS)/tech.sha

.PHONY: synth-$(1)
synth-$(1): $$(SYNTH_NETLIST_$(1))

$(STAMPS)/synth-$(1)$(VARIANT).sha: FORCE $(STAMPS)/tech.sha
	$$(call stamp,$$(SYNTH_INPUTS_$(1)),$(COLUMNS) $$(SYNTH_BLACKBOXES_$(1)) $$(SYNTH_RESETS_$(1)))

$$(SYNTH_NETLIST_$(1)): $(STAMPS)/synth-$(1)$(VARIANT).sha $(TECH_TCL)
	@mkdir -p $$(SYNTH_DIR_$(1))
	$(if $(COLUMNS),sed -E 's/(localparam int COLUMNS = )[0-9]+;/\1$(COLUMNS);/' $(PACKAGE) > $$(SYNTH_PACKAGE_$(1)))
	$(if $(COLUMNS),grep -q 'COLUMNS = $(COLUMNS);' $$(SYNTH_PACKAGE_$(1)))
	$$(call synth_command,$(1),$$(SYNTH_DIR_$(1)),$$(SYNTH_PACKAGE_$(1)) $$(SYNTH_SOURCES_$(1)))
endef

# $(call synth_command,BLOCK,FOLDER,RTL)
define synth_command
	SYNTH_TOP=$(1) SYNTH_DIR=$(2) TECH_TCL=$(TECH_TCL) SYNTH_RTL="$(3)" \
	SYNTH_SDC=$(call layout_sdc,$(1)) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS_$(1))" \
	SYNTH_RESETS="$(SYNTH_RESETS_$(1))" \
	$(SYNTH_RUN) > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	@cat $(2)/stat.txt
endef

$(foreach block,$(BLOCKS),$(eval $(call synth_rules,$(block))))

.PHONY: synth synth-all
synth: synth-$(BLOCK)
synth-all: $(addprefix synth-,$(BLOCKS))

# VT MIX
# Each level is counted in its routed netlist and GDS, and the whole block in
# the top's with every tile counted once for each instance. Cell areas come
# from the set-up's LEF. A missing netlist, GDS or LEF fails.
VT_REPORT = $(BUILD)/vt_mix.rpt
VT_LEFS = $(BUILD)/tech/cells_rvt.lef $(BUILD)/tech/cells_lvt.lef $(wildcard $(BUILD)/tech/macros/*.lef)
VT_LEVELS = $(foreach block,$(BLOCKS),--level $(block) $(FINAL_DIR_$(block))/6_final.v $(FINAL_DIR_$(block))/6_final.gds)
VT_TESTS = $(BUILD)/tests/vt_mix

.PHONY: vt-mix test-vt-mix
vt-mix:
	$(PYTHON) scripts/vt_mix.py --report $(VT_REPORT) $(addprefix --lef ,$(VT_LEFS) $(BUILD)/corr_tile/views/corr_tile.lef) \
	  $(VT_LEVELS)

# The count must refuse a netlist and a GDS that hold an SLVT cell, a GDS
# without one of the netlist's cells, and a level whose netlist or GDS is
# missing or unreadable.
test-vt-mix: $(TECH_TCL)
	@mkdir -p $(VT_TESTS)
	$(PYTHON) tests/cases/vt_mix_slvt_gds.py $(VT_TESTS)/slvt.gds
	! $(PYTHON) scripts/vt_mix.py --report $(VT_TESTS)/slvt.rpt $(addprefix --lef ,$(VT_LEFS)) \
	  --level vt_mix_slvt tests/cases/vt_mix_slvt.v $(VT_TESTS)/slvt.gds > /dev/null
	grep '^FAIL' $(VT_TESTS)/slvt.rpt
	grep -qx 'FAIL vt_mix_slvt holds 1 SLVT instances' $(VT_TESTS)/slvt.rpt
	grep -qx 'FAIL $(VT_TESTS)/slvt.gds holds the cells BUFx2_ASAP7_75t_SL' $(VT_TESTS)/slvt.rpt
	test "$$(grep -c '^FAIL' $(VT_TESTS)/slvt.rpt)" = 2
	$(PYTHON) tests/cases/vt_mix_slvt_gds.py $(VT_TESTS)/short.gds DFFHQNx1_ASAP7_75t_L
	! $(PYTHON) scripts/vt_mix.py --report $(VT_TESTS)/short.rpt $(addprefix --lef ,$(VT_LEFS)) \
	  --level vt_mix_slvt tests/cases/vt_mix_slvt.v $(VT_TESTS)/short.gds > /dev/null
	grep '^FAIL' $(VT_TESTS)/short.rpt
	grep -qx 'FAIL vt_mix_slvt: 1 instances of DFFHQNx1_ASAP7_75t_L in the netlist, 0 in the GDS' $(VT_TESTS)/short.rpt
	! $(PYTHON) scripts/vt_mix.py --report $(VT_TESTS)/missing.rpt $(addprefix --lef ,$(VT_LEFS)) \
	  --level vt_mix_slvt $(VT_TESTS)/missing.v $(VT_TESTS)/missing.gds > /dev/null
	grep '^FAIL' $(VT_TESTS)/missing.rpt
	grep -q '^FAIL cannot read $(VT_TESTS)/missing.v: ' $(VT_TESTS)/missing.rpt
	grep -qx 'FAIL cannot read $(VT_TESTS)/missing.gds: no such file' $(VT_TESTS)/missing.rpt
	! $(PYTHON) scripts/vt_mix.py --report $(VT_TESTS)/swapped.rpt $(addprefix --lef ,$(VT_LEFS)) \
	  --level vt_mix_slvt $(VT_TESTS)/slvt.gds tests/cases/vt_mix_slvt.v > /dev/null
	grep '^FAIL' $(VT_TESTS)/swapped.rpt
	grep -q '^FAIL cannot read $(VT_TESTS)/slvt.gds: ' $(VT_TESTS)/swapped.rpt
	grep -q '^FAIL cannot read tests/cases/vt_mix_slvt.v: .*unknown format' $(VT_TESTS)/swapped.rpt

# The set-up must stop, and leave no tech.tcl, on a kit that lacks one of its
# views, on a kit whose RVT LEF holds the SLVT cells, and on a layout
# technology without LEF entries. Each kit is a copy of the platform made of
# links, with the files of tests/cases/tech/ taken out, pointed at another
# file or edited.
TECH_TESTS = $(BUILD)/tests/tech
TECH_MISSING = $(shell cat tests/cases/tech/missing_view.txt)
TECH_SWAP = $(shell cat tests/cases/tech/slvt_view.txt)

.PHONY: test-tech
test-tech:
	rm -rf $(TECH_TESTS)
	mkdir -p $(TECH_TESTS)
	cp -rs $(abspath $(ASAP7_PLATFORM)) $(TECH_TESTS)/missing
	rm $(TECH_TESTS)/missing/$(TECH_MISSING)
	! $(PYTHON) scripts/tech_setup.py --platform $(TECH_TESTS)/missing --out $(TECH_TESTS)/missing_out \
	  2> $(TECH_TESTS)/missing.log
	cat $(TECH_TESTS)/missing.log
	grep -qxF 'tech_setup: expected one match for $(TECH_TESTS)/missing/$(TECH_MISSING)*, found 0' $(TECH_TESTS)/missing.log
	test ! -e $(TECH_TESTS)/missing_out/tech.tcl
	cp -rs $(abspath $(ASAP7_PLATFORM)) $(TECH_TESTS)/slvt
	ln -sfn $(abspath $(ASAP7_PLATFORM))/$(lastword $(TECH_SWAP)) $(TECH_TESTS)/slvt/$(firstword $(TECH_SWAP))
	! $(PYTHON) scripts/tech_setup.py --platform $(TECH_TESTS)/slvt --out $(TECH_TESTS)/slvt_out \
	  2> $(TECH_TESTS)/slvt.log
	cat $(TECH_TESTS)/slvt.log
	grep -qx 'tech_setup: SLVT or SRAM cell named in .*/slvt_out/cells_rvt.lef' $(TECH_TESTS)/slvt.log
	test "$$(wc -l < $(TECH_TESTS)/slvt.log)" = 1
	test ! -e $(TECH_TESTS)/slvt_out/tech.tcl
	cp -rs $(abspath $(ASAP7_PLATFORM)) $(TECH_TESTS)/layout
	rm $(TECH_TESTS)/layout/KLayout/asap7.lyt
	sed -f tests/cases/tech/layout_tech.sed $(ASAP7_PLATFORM)/KLayout/asap7.lyt > $(TECH_TESTS)/layout/KLayout/asap7.lyt
	! $(PYTHON) scripts/tech_setup.py --platform $(TECH_TESTS)/layout --out $(TECH_TESTS)/layout_out \
	  2> $(TECH_TESTS)/layout.log
	cat $(TECH_TESTS)/layout.log
	grep -qxF 'tech_setup: $(TECH_TESTS)/layout/KLayout/asap7.lyt has no <base-path> or no <lef-files>' $(TECH_TESTS)/layout.log
	test ! -e $(TECH_TESTS)/layout_out/tech.tcl

# SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_SOURCES = $(RELEASE_RTL) $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv)) $(sort $(wildcard tb/*.sv tb/monitors/*.sv))

.PHONY: sim
sim: $(SIM_DIR)/Vl2c_tb

$(STAMPS)/$(notdir $(SIM_DIR)).sha: FORCE
	$(call stamp,$(SIM_SOURCES),$(VERILATE) $(SIM_BUILD_FLAGS))

$(SIM_DIR)/Vl2c_tb: $(STAMPS)/$(notdir $(SIM_DIR)).sha
	@mkdir -p $(SIM_DIR)
	$(TOOL_ENV) $(VERILATE) $(SIM_BUILD_FLAGS) --top-module l2c_tb -Mdir $(SIM_DIR) $(SIM_SOURCES) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

# PLACE AND ROUTE
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
FLOW_TARGETS := $(foreach block,$(BLOCKS),floorplan-$(block) gpl-$(block) place-$(block)) views-corr_tile
.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS):
	@echo "$@: flow/flow.mk is missing" >&2; exit 1
endif

include tools/equiv.mk
include flow/scan.mk
include flow/checks.mk
include flow/flat.mk
include flow/correlation.mk

include flow/handoff.mk

# RESETS TRACE
# The resets run at a core period of 1.000 ns in both simulators, with trace
# lines from the processes of three time steps in the order in which they ran
# (runs/resets_trace.rst). The windows hold the core half's acknowledge of the
# sample reset held by the stopped clk_core and the first sample after it, the
# fall of the core half's request after the core reset with clk_core stopped
# and the first sample after it, and the short core reset with the two
# clk_core edges after its assertion. They are times of the present run, so a
# change of the bench ahead of them moves them.
TRACE_DIR := $(BUILD)/trace
TRACE_PERIOD := 1.0
TRACE_WINDOWS := 1597.99:1598.16 29146.87:29147.03 51759.34:51760.72
TRACE_FILES = tb/trace_window.sv $(SIM_SOURCES)

$(STAMPS)/trace.sha: FORCE
	$(call stamp,$(SIM_SOURCES) scripts/trace_resets.py,$(TRACE_PERIOD) $(TRACE_WINDOWS))

$(TRACE_DIR)/done: $(STAMPS)/trace.sha
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)/src
	cp --parents $(SIM_SOURCES) $(TRACE_DIR)/src
	$(PYTHON) scripts/trace_resets.py $(TRACE_DIR)/src
	printf '%s\n' $(addprefix $(TRACE_DIR)/src/,$(TRACE_FILES)) > $(TRACE_DIR)/files.f
	$(TOOL_ENV) $(VERILATE) $(SIM_BUILD_FLAGS) --top-module l2c_tb -Mdir $(TRACE_DIR)/sim \
	  -f $(TRACE_DIR)/files.f > $(TRACE_DIR)/build.log 2>&1 || { tail -n 30 $(TRACE_DIR)/build.log; exit 1; }
	for window in $(TRACE_WINDOWS); do \
	    arguments="+test=resets +period_ns=$(TRACE_PERIOD) +trace_from=$${window%:*} +trace_to=$${window#*:}"; \
	    $(TRACE_DIR)/sim/Vl2c_tb $$arguments > $(TRACE_DIR)/verilated_$${window%:*}.log 2>&1; \
	    $(call fourstate_bench_run,$(TRACE_DIR)/files.f,$$arguments,$(TRACE_DIR)/fourstate_$${window%:*}.log); \
	done; true
	touch $@

.PHONY: resets-trace
resets-trace: $(TRACE_DIR)/done
	! grep -L 'BENCH [PF]' $(TRACE_DIR)/*_*.log | grep .
	! grep -L ' ns  \[tb ' $(TRACE_DIR)/*_*.log | grep .
	! grep -L ' ns  \[rtl\] ' $(TRACE_DIR)/*_*.log | grep .
	for log in $(TRACE_DIR)/*_*.log; do \
	    printf '%-40s %6s trace lines  %s\n' $$log "$$(grep -c ' ns  \[' $$log)" "$$(grep -h '^BENCH' $$log | tail -n 1)"; \
	done

# The resets run at core periods from 0.5 to 2.0 ns in both simulators; it
# fails if any run does, or if a monitor of tb/monitors reports an error,
# which the four-state simulator prints without ending the run.
RESETS_PERIODS := 0.5 0.75 0.95 1.0 1.001 1.05 1.111 1.25 1.5 2.0
RESETS_DIR := $(BUILD)/resets

.PHONY: resets-periods
resets-periods: $(SIM_DIR)/Vl2c_tb
	rm -rf $(RESETS_DIR)
	mkdir -p $(RESETS_DIR)
	printf '%s\n' $(SIM_SOURCES) > $(RESETS_DIR)/files.f
	for period in $(RESETS_PERIODS); do \
	    $(SIM_DIR)/Vl2c_tb +test=resets +period_ns=$$period > $(RESETS_DIR)/verilated_$$period.log 2>&1; \
	    $(call fourstate_bench_run,$(RESETS_DIR)/files.f,+test=resets +period_ns=$$period,$(RESETS_DIR)/fourstate_$$period.log); \
	    printf '%-6s %-40s %s\n' $$period "$$(grep -h '^BENCH' $(RESETS_DIR)/verilated_$$period.log | tail -n 1)" \
	      "$$(grep -h '^BENCH' $(RESETS_DIR)/fourstate_$$period.log | tail -n 1)"; \
	done | tee $(RESETS_DIR)/summary.txt
	! grep '^ERROR\|^%Error' $(RESETS_DIR)/*_*.log
	test "$$(grep -o 'BENCH PASS' $(RESETS_DIR)/summary.txt | wc -l)" = $$(( 2 * $(words $(RESETS_PERIODS)) ))

# POWER-UP
# The resets run from random flop values, once for each seed, which also sets the order of the
# first release of the three resets. It fails unless every run passes.
POWERUP_SEEDS := 1 2 3 4 5 6 7 8
POWERUP_DIR := $(BUILD)/powerup

$(STAMPS)/powerup.sha: FORCE
	$(call stamp,$(SIM_SOURCES),$(VERILATE) $(SIM_BUILD_FLAGS) $(SIM_RANDOM_FLAGS))

$(POWERUP_DIR)/Vl2c_tb: $(STAMPS)/powerup.sha
	@mkdir -p $(POWERUP_DIR)
	$(TOOL_ENV) $(VERILATE) $(SIM_BUILD_FLAGS) $(SIM_RANDOM_FLAGS) --top-module l2c_tb -Mdir $(POWERUP_DIR) \
	  $(SIM_SOURCES) > $(POWERUP_DIR)/build.log 2>&1 || { tail -n 30 $(POWERUP_DIR)/build.log; exit 1; }

.PHONY: resets-powerup
resets-powerup: $(POWERUP_DIR)/Vl2c_tb
	rm -f $(POWERUP_DIR)/seed_*.log
	for seed in $(POWERUP_SEEDS); do \
	    $(POWERUP_DIR)/Vl2c_tb +test=resets $(call sim_random_run_flags,$$seed) +release_seed=$$seed \
	      > $(POWERUP_DIR)/seed_$$seed.log 2>&1; \
	    printf '%-3s %-60s %s\n' $$seed "$$(grep -h '^power-up:' $(POWERUP_DIR)/seed_$$seed.log)" \
	      "$$(grep -h '^BENCH\|%Error' $(POWERUP_DIR)/seed_$$seed.log | tail -n 1)"; \
	done | tee $(POWERUP_DIR)/summary.txt
	test "$$(grep -c 'BENCH PASS' $(POWERUP_DIR)/summary.txt)" = $(words $(POWERUP_SEEDS))

# SIGN-OFF
# Every level is rebuilt from its RTL to GDS. Each level is signed off at
# 900 MHz and at 1 GHz on the same layout, the tile before the top, which reads its run,
# and held to the project's own checks at both grades. The scan shift runs
# once, since the shift clock is the same in both, and the resets run at ten
# core periods closes the list. All steps run, and the target fails if any
# did. SIGNOFF_FLAGS=--record writes the figures of the runs to
# runs/signoff.csv.
SIGNOFF_CONFIGS := corr_tile l2c_corr corr_tile_1ghz l2c_corr_1ghz
SIGNOFF_CHECKS := targets targets-1ghz vt-mix fourstate reset-domains flat-timing flat-timing-1ghz \
                  scan-sim-corr_tile scan-sim-l2c_corr resets-periods resets-powerup

.PHONY: signoff
signoff: final-corr_tile final-l2c_corr
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# HOUSEKEEPING
.PHONY: clean help
clean:
	rm -rf $(BUILD)/*

help:
	@echo "make tech                  ASAP7 set-up, RVT and LVT only, in $(BUILD)/tech"
	@echo "make synth BLOCK=name      synthesis of corr_tile or l2c_corr (also synth-NAME, synth-all)"
	@echo "make synth-corr_tile COLUMNS=24"
	@echo "                           the tile from a copy of the package with another column count"
	@echo "make vt-mix                cells by threshold voltage in each level's latest netlist, SLVT in its GDS"
	@echo "make test-vt-mix           the count fails on an SLVT cell, a GDS short of a cell and a missing view"
	@echo "make test-tech             the set-up stops on a kit short of a view, with SLVT cells or without LEFs"
	@echo "make targets               specification targets that sign-off does not measure, in $(BUILD)/targets.rpt"
	@echo "make test-targets          the targets fail on a top with a 12 um tile channel"
	@echo "make fourstate             four-state reset simulation of the RTL"
	@echo "make test-fourstate        the four-state run fails on an RTL copy with a reset left out"
	@echo "make reset-domains         asynchronous sets and clears of the RTL, each from its own domain"
	@echo "make test-reset-domains    the reset-domain check fails on a case with clears from another domain"
	@echo "make sim                   testbench build in $(SIM_DIR)"
	@echo "make resets-trace          the resets run at 1.000 ns with trace lines, both simulators, in $(TRACE_DIR)"
	@echo "make resets-periods        the resets run at ten core periods from 0.5 to 2.0 ns, both simulators"
	@echo "make resets-powerup        the resets run from random flop values, eight seeds and release orders"
	@echo "make floorplan-NAME, gpl-NAME, place-NAME, cts-NAME, route-NAME, final-NAME, views-corr_tile"
	@echo "make path-slack-NAME       worst slack of the level's named path groups at PATH_STAGE (3_place)"
	@echo "make flat-timing-1ghz      flat timing of the top with the tiles' netlists at 1 GHz (flat-timing: 900 MHz)"
	@echo "make targets-1ghz          specification targets with the IR drop of the 1 GHz runs"
	@echo "make scan-sim-NAME         scan shift through every chain of a placed level"
	@echo "make test-scan-sim         the scan shift fails on a tile netlist with a broken chain"
	@echo "make spare-report-NAME     spare groups, places and counts of a routed level in runs/spares_NAME.rst"
	@echo "make hold-trace-NAME       hold buffers of a routed level by the pins that their chains end on"
	@echo "make handoff               views for chip integration in $(HANDOFF), each read back (readback.rpt)"
	@echo "make check-handoff         the views and their read-back, without a new Vt-mix report"
	@echo "make test-handoff          the read-back fails on SDCs in tests/cases/handoff and on missing views"
	@echo "make pins-compare          both hand-off LEFs against release 1.2.1's outline, pins and pin order"
	@echo "make test-pins-compare     the comparison fails on a tile LEF with one pin moved"
	@echo "make correlation           the flow's routed slack against the 1 GHz sign-off runs, 100 worst endpoints"
	@echo "make handoff-sums          checksums of the hand-off views, the GDS without its dates"
	@echo "make clean"
