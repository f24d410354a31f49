# HAND-OFF
# The views that chip integration takes from the routed levels: GDS, LEF,
# Liberty at SS and FF, netlists with and without fill and taps, SPEF and a
# standalone SDC for each mode and speed grade, with the technology set-up
# script and the Vt-mix report. The tile's LEF and Liberty are the ones the top was built
# with. Every view is read back, and readback.rpt is written only when all
# of them pass. The read-back compares the SDCs with the sign-off runs of
# both levels, which must be of the same layouts, and allows a gap of
# HANDOFF_TOLERANCE ps.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_VT_MIX ?= $(BUILD)/vt_mix.rpt
HANDOFF_TOLERANCE ?= 3
HANDOFF_TESTS ?= $(BUILD)/tests/handoff
HANDOFF_MODES := func shift func_1ghz
HANDOFF_CORNERS := ss ff

HANDOFF_VIEWS = $(foreach block,$(BLOCKS),$(addprefix $(HANDOFF)/$(block)/$(block),\
                  .gds .lef _ss.lib _ff.lib .v _physical.v .spef $(addprefix _,$(addsuffix .sdc,$(HANDOFF_MODES))))) \
                $(HANDOFF)/tech_setup.py $(HANDOFF)/vt_mix.rpt
HANDOFF_CHECKS = $(foreach block,$(BLOCKS),$(block)_views $(block)_netlist $(block)_physical \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(addprefix $(block)_$(mode)_$(corner),_own _signoff _arrival))))
HANDOFF_RESULTS = $(addprefix $(HANDOFF_WORK)/check/,$(addsuffix .txt,$(HANDOFF_CHECKS)))

.PHONY: handoff check-handoff test-handoff
handoff: final-corr_tile final-l2c_corr vt-mix $(HANDOFF)/readback.rpt

check-handoff: $(HANDOFF)/readback.rpt

# $(call handoff_session,BLOCK,SCRIPT,LOG,ENVIRONMENT). Each session reads the
# final database of its level.
handoff_session = FLOW_BLOCK=$(1) FLOW_BLOCK_DIR=$(BUILD)/$(1) FLOW_TECH=$(TECH_TCL) FLOW_THREADS=$(PNR_THREADS) \
	FLOW_TILE_VIEWS=$(FINAL_TILE_VIEWS) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_FINAL_DIR=$(FINAL_DIR_$(1)) \
	HANDOFF_FINAL_STAGE=$(basename $(notdir $(FINAL_DB_$(1)))) $(4) $(PNR_RUN) $(2) > $(3) 2>&1

# $(call handoff_run,BLOCK,SCRIPT,LOG,ENVIRONMENT)
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF)/$(1)
	$(call handoff_session,$(1),$(2),$(HANDOFF_WORK)/logs/$(3).log,$(4)) \
	  || { tail -n 30 $(HANDOFF_WORK)/logs/$(3).log; exit 1; }
endef

# $(call handoff_check,BLOCK,NAME,ENVIRONMENT). A session that fails leaves
# its verdict in the result file, or none if it crashed, and the read-back
# report judges both.
define handoff_check
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/check
	@rm -f $(HANDOFF_WORK)/check/$(2).txt
	-$(call handoff_session,$(1),flow/lib/handoff_check.tcl,$(HANDOFF_WORK)/logs/check_$(2).log,\
	  FLOW_TILE_VIEWS=$(HANDOFF)/corr_tile HANDOFF_RESULT=$(HANDOFF_WORK)/check/$(2).txt $(3))
endef

# The top's sessions read the tile's views, and its checks the handed-off copies.
HANDOFF_DB_corr_tile = $(FINAL_DB_corr_tile)
HANDOFF_DB_l2c_corr = $(FINAL_DB_l2c_corr) $(TILE_VIEW_FILES)
HANDOFF_TILE_VIEWS = $(addprefix $(HANDOFF)/corr_tile/corr_tile,.lef _ss.lib _ff.lib)
HANDOFF_CHECK_INPUTS_corr_tile = $(HANDOFF_DB_corr_tile) flow/lib/handoff_check.tcl
HANDOFF_CHECK_INPUTS_l2c_corr = $(HANDOFF_DB_l2c_corr) $(HANDOFF_TILE_VIEWS) flow/lib/handoff_check.tcl

# LAYOUT, PARASITICS, NETLISTS, CONSTRAINTS
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(FINAL_DIR_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The route stage writes the SPEF beside its database.
$(HANDOFF)/$(1)/$(1).spef: $(FINAL_DB_$(1))
	@mkdir -p $$(@D)
	cp $(FINAL_DIR_$(1))/6_final.spef $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $$(HANDOFF_DB_$(1)) flow/lib/handoff_views.tcl
	$$(call handoff_run,$(1),flow/lib/handoff_views.tcl,$(1)_netlist,HANDOFF_VIEW=netlist)

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $$(HANDOFF_DB_$(1)) flow/lib/handoff_sdc.tcl
	$$(call handoff_run,$(1),flow/lib/handoff_sdc.tcl,$(1)_$$*_sdc,FLOW_SDC=$$< HANDOFF_SDC=$$@)

$(HANDOFF_WORK)/check/$(1)_views.txt: $(addprefix $(HANDOFF)/$(1)/$(1),.lef _ss.lib _ff.lib) $$(HANDOFF_CHECK_INPUTS_$(1))
	$$(call handoff_check,$(1),$(1)_views,HANDOFF_CHECK=views)

$(HANDOFF_WORK)/check/$(1)_netlist.txt: $(HANDOFF)/$(1)/$(1).v $$(HANDOFF_CHECK_INPUTS_$(1))
	$$(call handoff_check,$(1),$(1)_netlist,HANDOFF_CHECK=netlist HANDOFF_NETLIST=$$<)

$(HANDOFF_WORK)/check/$(1)_physical.txt: $(HANDOFF)/$(1)/$(1)_physical.v $$(HANDOFF_CHECK_INPUTS_$(1))
	$$(call handoff_check,$(1),$(1)_physical,HANDOFF_CHECK=netlist HANDOFF_NETLIST=$$<)
endef

# $(call handoff_signoff_spef,BLOCK,MODE,CORNER), from the sign-off run of the mode's grade
handoff_signoff_spef = $(HANDOFF_SIGNOFF)/$(1)$(if $(filter func_1ghz,$(2)),_1ghz)/parasitics/$(subst ss,SS,$(subst ff,FF,$(3))).spef

# $(call handoff_timing_rules,BLOCK,MODE,CORNER). Each SDC is timed with the
# handed-off SPEF, and with sign-off's own extraction beside the project's
# constraints read through sign-off's arrival procedures. The gap to
# sign-off's slack can then be told apart from what the timers do
# differently.
define handoff_timing_rules
$(HANDOFF_WORK)/check/$(1)_$(2)_$(3)_own.txt: $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1).spef \
                                              $$(HANDOFF_CHECK_INPUTS_$(1))
	$$(call handoff_check,$(1),$(1)_$(2)_$(3)_own,HANDOFF_CHECK=timing HANDOFF_MODE=$(2) FLOW_CORNER=$(3) \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef)

$(HANDOFF_WORK)/check/$(1)_$(2)_$(3)_signoff.txt: $(HANDOFF)/$(1)/$(1)_$(2).sdc $$(HANDOFF_CHECK_INPUTS_$(1)) \
                                                  $(wildcard $(call handoff_signoff_spef,$(1),$(2),$(3)))
	$$(call handoff_check,$(1),$(1)_$(2)_$(3)_signoff,HANDOFF_CHECK=timing HANDOFF_MODE=$(2) FLOW_CORNER=$(3) \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc HANDOFF_SPEF=$(call handoff_signoff_spef,$(1),$(2),$(3)))

$(HANDOFF_WORK)/check/$(1)_$(2)_$(3)_arrival.txt: constraints/$(1)_$(2).sdc $$(HANDOFF_CHECK_INPUTS_$(1)) \
                                                  $(wildcard $(call handoff_signoff_spef,$(1),$(2),$(3)))
	$$(call handoff_check,$(1),$(1)_$(2)_$(3)_arrival,HANDOFF_CHECK=timing HANDOFF_ARRIVAL=1 HANDOFF_MODE=$(2) \
	  FLOW_CORNER=$(3) HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_SPEF=$(call handoff_signoff_spef,$(1),$(2),$(3)))
endef

$(foreach block,$(BLOCKS),$(eval $(call handoff_rules,$(block))))
$(foreach block,$(BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_rules,$(block),$(mode),$(corner))))))

# TILE VIEWS
$(HANDOFF)/corr_tile/corr_tile.lef: $(FINAL_TILE_VIEWS)/corr_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/corr_tile/corr_tile_%.lib: $(FINAL_TILE_VIEWS)/corr_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# As for the tile, each corner has a session of its own and the SDC drops its
# driving cells, which would be counted into every arc of the view. Both
# levels' views come from the 1 GHz constraints, so that the minimum period
# of the clock pin counts that grade's setup uncertainty.
$(HANDOFF)/l2c_corr/l2c_corr.lef: $(HANDOFF_DB_l2c_corr) flow/lib/handoff_views.tcl
	$(call handoff_run,l2c_corr,flow/lib/handoff_views.tcl,l2c_corr_lef,HANDOFF_VIEW=abstract)

$(HANDOFF_WORK)/l2c_corr_views.sdc: $(HANDOFF)/l2c_corr/l2c_corr_func_1ghz.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF)/l2c_corr/l2c_corr_%.lib: $(HANDOFF_WORK)/l2c_corr_views.sdc $(HANDOFF_DB_l2c_corr) flow/lib/handoff_views.tcl
	$(call handoff_run,l2c_corr,flow/lib/handoff_views.tcl,l2c_corr_$*_lib,HANDOFF_VIEW=liberty FLOW_CORNER=$* FLOW_SDC=$<)

# SET-UP AND VT MIX
$(HANDOFF)/tech_setup.py: scripts/tech_setup.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vt_mix.rpt: $(HANDOFF_VT_MIX)
	@mkdir -p $(@D)
	cp $< $@

# READ-BACK
$(HANDOFF)/readback.rpt: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS) scripts/handoff_check.py \
                         $(wildcard $(addprefix $(HANDOFF_SIGNOFF)/,$(addsuffix /report.json,$(BLOCKS))))
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --results $(HANDOFF_WORK)/check --build $(BUILD) \
	  --signoff $(HANDOFF_SIGNOFF) --platform $(ASAP7_PLATFORM) --work $(HANDOFF_WORK) \
	  --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF_WORK)/readback.rpt \
	  $(foreach block,$(BLOCKS),--final $(block)=$(FINAL_DIR_$(block)):$(basename $(notdir $(FINAL_DB_$(block)))))
	cp $(HANDOFF_WORK)/readback.rpt $@

# The read-back must fail on an SDC that sources sign-off's arrival
# procedures, on one whose port list matches nothing, and on a hand-off
# folder without views.
HANDOFF_ARRIVAL_FAIL = needs sign-off's arrival procedures: source /opt/signoff/sdc.tcl
HANDOFF_TEST_SESSION = HANDOFF_CHECK=timing HANDOFF_MODE=func FLOW_CORNER=ss \
                       HANDOFF_SPEF=$(FINAL_DIR_corr_tile)/6_final.spef

test-handoff: $(HANDOFF_DB_corr_tile)
	@mkdir -p $(HANDOFF_TESTS)/empty
	! $(call handoff_session,corr_tile,flow/lib/handoff_check.tcl,$(HANDOFF_TESTS)/arrival.log,\
	  $(HANDOFF_TEST_SESSION) HANDOFF_SDC=tests/cases/handoff/corr_tile_arrival.sdc HANDOFF_RESULT=$(HANDOFF_TESTS)/arrival.txt)
	cat $(HANDOFF_TESTS)/arrival.txt
	grep -qx "FAIL tests/cases/handoff/corr_tile_arrival.sdc line 18 $(HANDOFF_ARRIVAL_FAIL)" $(HANDOFF_TESTS)/arrival.txt
	! $(call handoff_session,corr_tile,flow/lib/handoff_check.tcl,$(HANDOFF_TESTS)/bad_port.log,\
	  $(HANDOFF_TEST_SESSION) HANDOFF_SDC=tests/cases/handoff/corr_tile_bad_port.sdc HANDOFF_RESULT=$(HANDOFF_TESTS)/bad_port.txt)
	cat $(HANDOFF_TESTS)/bad_port.txt
	grep -q '^FAIL read_sdc corr_tile_bad_port.sdc: .*rpl_date' $(HANDOFF_TESTS)/bad_port.txt
	! $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_TESTS)/empty --results $(HANDOFF_TESTS)/empty \
	  --build $(BUILD) --signoff $(HANDOFF_TESTS)/empty --platform $(ASAP7_PLATFORM) --work $(HANDOFF_TESTS)/empty \
	  --report $(HANDOFF_TESTS)/empty.rpt > /dev/null
	test "$$(grep -c '^FAIL .* \[-\] missing or empty$$' $(HANDOFF_TESTS)/empty.rpt)" = 22
	grep -qx FAIL $(HANDOFF_TESTS)/empty.rpt

# CHECKSUMS
# Every hand-off view by its SHA-256, the GDS by its digest with the dates
# left out, for the release record. The read-back report is not a view and is
# left out.
HANDOFF_SUMMED = $(filter-out %.gds,$(HANDOFF_VIEWS))

.PHONY: handoff-sums
handoff-sums:
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_SUMMED))
	@$(PYTHON) scripts/gds_digest.py --root $(HANDOFF) $(filter %.gds,$(HANDOFF_VIEWS))

# PINS AGAINST RELEASE 1.2.1
# Both LEFs must keep release 1.2.1's outline, pins, pin order and shapes, so
# that chip integration takes new views but no new floorplan.
# The top's listing is also the floorplan's list of port places.
PINS_TESTS = $(BUILD)/tests/pins
PINS_1_2_1_corr_tile = tests/cases/pins_1_2_1_corr_tile.txt
PINS_1_2_1_l2c_corr = flow/l2c_corr/ports.txt

.PHONY: pins-compare test-pins-compare
pins-compare: $(HANDOFF)/corr_tile/corr_tile.lef $(HANDOFF)/l2c_corr/l2c_corr.lef
	status=0; \
	$(foreach level,$(BLOCKS),$(PYTHON) scripts/lef_pins.py $(HANDOFF)/$(level)/$(level).lef \
	  --against $(PINS_1_2_1_$(level)) || status=1;) \
	exit $$status

# One pin of the tile moved by a track must fail.
test-pins-compare: $(TILE_VIEWS)/corr_tile.lef
	@mkdir -p $(PINS_TESTS)
	sed '0,/RECT  67.2 0 67.224 0.084/s//RECT  67.248 0 67.272 0.084/' $(TILE_VIEWS)/corr_tile.lef > $(PINS_TESTS)/moved.lef
	! $(PYTHON) scripts/lef_pins.py $(PINS_TESTS)/moved.lef --against tests/cases/pins_1_2_1_corr_tile.txt \
	  > $(PINS_TESTS)/moved.txt
	cat $(PINS_TESTS)/moved.txt
	grep -qx -- '- 0 clk_core INPUT M5 67.2 0 67.224 0.084' $(PINS_TESTS)/moved.txt
	grep -q '^FAIL .*: 2 lines differ' $(PINS_TESTS)/moved.txt
