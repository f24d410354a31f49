# PLACE AND ROUTE
PNR_RUN ?= $(TOOL_ENV) $(PNR) -exit
OPENROAD ?= openroad
KLAYOUT ?= klayout
RCX_RULES ?= $(ASAP7_PLATFORM)/rcx_patterns.rules
CELL_GDS := $(BUILD)/tech/gds/cells_rvt.gds $(BUILD)/tech/gds/cells_lvt.gds
LAYOUT_TECH := $(BUILD)/tech/klayout/asap7.lyt
PNR_VIEW_CORNERS := ss tt ff
TILE_VIEWS := $(BUILD)/corr_tile/views
TILE_VIEW_FILES := $(TILE_VIEWS)/corr_tile.lef $(addprefix $(TILE_VIEWS)/corr_tile_,$(addsuffix .lib,$(PNR_VIEW_CORNERS)))

FLOW_COMMON := flow/lib/common.tcl

# TIMING SET-UP
# The stages from placement to route time as sign-off does, with the tools'
# timer settings and, once the layout is routed, OpenROAD's extractor. The
# tile's timing views are left as they were. The top's sign-off reads the
# same view files as the top's layout, so they open no gap between the two.
FLOW_TIMING = FLOW_TIMER_HOOK=$(TIMER_HOOK) FLOW_REPAIR_HOOK=$(REPAIR_HOOK) FLOW_RCX_RULES=$(RCX_RULES) \
              FLOW_EXTRACTOR=$(OPENROAD)

# FINAL LAYOUTS
# The route of each level is its final layout, and the tile's views come from it.
FINAL_DIR_corr_tile = $(BUILD)/corr_tile/pnr
FINAL_DB_corr_tile = $(FINAL_DIR_corr_tile)/5_route.odb
FINAL_DIR_l2c_corr = $(BUILD)/l2c_corr/pnr
FINAL_DB_l2c_corr = $(FINAL_DIR_l2c_corr)/5_route.odb
FINAL_TILE_VIEWS = $(TILE_VIEWS)

# Files that each stage reads, apart from the databases
FLOW_INPUTS_floorplan = flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/ports.txt)
FLOW_INPUTS_scan = flow/lib/scan.tcl
FLOW_INPUTS_gpl = flow/lib/gpl.tcl flow/$(1)/place.tcl $(call layout_sdc_inputs,$(1)) $(TIMER_HOOK) $(REPAIR_HOOK)
FLOW_INPUTS_place = flow/lib/place.tcl flow/lib/spares.tcl flow/lib/reports.tcl $(call layout_sdc_inputs,$(1)) \
	$(TIMER_HOOK) $(REPAIR_HOOK)
FLOW_INPUTS_cts = flow/lib/cts.tcl flow/lib/reports.tcl flow/$(1)/clock.tcl $(call layout_sdc_inputs,$(1)) $(TIMER_HOOK) $(REPAIR_HOOK)
FLOW_INPUTS_route = flow/lib/route.tcl flow/lib/reports.tcl flow/lib/extract.tcl $(call layout_sdc_inputs,$(1)) \
	$(TIMER_HOOK) $(REPAIR_HOOK)
FLOW_INPUTS_gds = flow/lib/gds.py
FLOW_INPUTS_image = flow/lib/image.tcl
FLOW_INPUTS_views = flow/lib/views.tcl constraints/$(1)_func.sdc constraints/$(1)_func_1ghz.sdc
FLOW_INPUTS_check = scripts/check_floorplan.py

# $(call pnr_stamp_rule,BLOCK,STAGE). The netlist is a build output with a
# true date, so only its path goes into the stamp.
define pnr_stamp_rule
$(STAMPS)/pnr-$(1)-$(2).sha: FORCE
	$$(call stamp,$(FLOW_COMMON) flow/$(1)/setup.tcl $(call FLOW_INPUTS_$(2),$(1)),$(PNR) $(SYNTH_NETLIST_$(1)))
endef

# $(call pnr_run,BLOCK,SCRIPT,LOG,EXTRA_ENVIRONMENT)
define pnr_run
	@mkdir -p $(BUILD)/$(1)/pnr/logs
	FLOW_BLOCK=$(1) FLOW_BLOCK_DIR=$(BUILD)/$(1) FLOW_TECH=$(TECH_TCL) FLOW_THREADS=$(PNR_THREADS) \
	FLOW_NETLIST=$(SYNTH_NETLIST_$(1)) FLOW_SDC=$(call layout_sdc,$(1)) FLOW_TILE_VIEWS=$(TILE_VIEWS) $(4) \
	$(PNR_RUN) $(2) > $(BUILD)/$(1)/pnr/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/pnr/logs/$(3).log; exit 1; }
endef

# $(call pnr_image,BLOCK,STAGE)
define pnr_image
	FLOW_BLOCK=$(1) FLOW_BLOCK_DIR=$(BUILD)/$(1) FLOW_TECH=$(TECH_TCL) FLOW_TILE_VIEWS=$(TILE_VIEWS) \
	FLOW_STAGE=$(2) QT_QPA_PLATFORM=offscreen $(TOOL_ENV) $(OPENROAD) -exit -no_init flow/lib/image.tcl \
	  > $(BUILD)/$(1)/pnr/logs/$(2)_image.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/pnr/logs/$(2)_image.log; exit 1; }
endef

# $(call floorplan_check,BLOCK,STAGE)
define floorplan_check
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/$(1)/pnr/$(2).def --setup flow/$(1)/setup.tcl \
	  --tech $(TECH_TCL) $(if $(filter l2c_corr,$(1)),--lef $(TILE_VIEWS)/corr_tile.lef) \
	  --report $(BUILD)/$(1)/pnr/reports/$(2)_check.rpt.new \
	  && mv $(BUILD)/$(1)/pnr/reports/$(2)_check.rpt.new $(BUILD)/$(1)/pnr/reports/$(2)_check.rpt
endef

# SRAM macros, streamed as empty cells for the memory's own layout
GDS_BLACK_BOXES := fakeram7_256x256 fakeram7_128x64 fakeram_256x64

# $(call gds_run,BLOCK,BLOCK_GDS,BLOCK_LEFS[,FOLDER])
define gds_run
	@mkdir -p $(BUILD)/$(1)/pnr/logs
	$(TOOL_ENV) $(KLAYOUT) -zz -r flow/lib/gds.py -rd tech=$(LAYOUT_TECH) \
	  -rd def_file=$(or $(4),$(BUILD)/$(1)/pnr)/6_final.def -rd top=$(1) -rd out=$(or $(4),$(BUILD)/$(1)/pnr)/6_final.gds \
	  -rd cells="$(CELL_GDS)" -rd blocks="$(2)" -rd lefs="$(3)" -rd blackboxes="$(GDS_BLACK_BOXES)" \
	  > $(or $(4),$(BUILD)/$(1)/pnr)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(or $(4),$(BUILD)/$(1)/pnr)/logs/6_final_gds.log; exit 1; }
endef

# The top's GDS takes in the routed tile's as the cell corr_tile.
GDS_BLOCKS_l2c_corr = $(BUILD)/corr_tile/pnr/6_final.gds
GDS_LEFS_l2c_corr = $(TILE_VIEWS)/corr_tile.lef

define pnr_rules
PNR_DIR_$(1) := $(BUILD)/$(1)/pnr
PNR_UPSTREAM_$(1) := $(SYNTH_NETLIST_$(1)) $(TECH_TCL) $(if $(filter l2c_corr,$(1)),$(TILE_VIEW_FILES))

$(foreach stage,floorplan scan gpl place cts route gds image check,$(eval $(call pnr_stamp_rule,$(1),$(stage))))

.PHONY: floorplan-$(1) gpl-$(1) place-$(1) cts-$(1) route-$(1) gds-$(1) final-$(1)
floorplan-$(1): $$(PNR_DIR_$(1))/reports/1_floorplan.png
gpl-$(1): $$(PNR_DIR_$(1))/3_1_gpl.odb
place-$(1): $$(PNR_DIR_$(1))/reports/3_place.png $$(PNR_DIR_$(1))/reports/3_place_check.rpt
cts-$(1): $$(PNR_DIR_$(1))/reports/4_cts.png
route-$(1): $$(PNR_DIR_$(1))/reports/6_final.png $$(PNR_DIR_$(1))/reports/6_final_check.rpt
gds-$(1): $$(PNR_DIR_$(1))/6_final.gds
final-$(1): place-$(1) cts-$(1) route-$(1) gds-$(1) $(if $(filter corr_tile,$(1)),views-corr_tile)

$$(PNR_DIR_$(1))/1_floorplan.odb: $(STAMPS)/pnr-$(1)-floorplan.sha $$(PNR_UPSTREAM_$(1))
	$$(call pnr_run,$(1),flow/lib/floorplan.tcl,1_floorplan)

$$(PNR_DIR_$(1))/2_scan.odb: $(STAMPS)/pnr-$(1)-scan.sha $$(PNR_DIR_$(1))/1_floorplan.odb
	$$(call pnr_run,$(1),flow/lib/scan.tcl,2_scan)

$$(PNR_DIR_$(1))/3_1_gpl.odb: $(STAMPS)/pnr-$(1)-gpl.sha $$(PNR_DIR_$(1))/2_scan.odb
	$$(call pnr_run,$(1),flow/lib/gpl.tcl,3_1_gpl,$(FLOW_TIMING))

$$(PNR_DIR_$(1))/3_place.odb: $(STAMPS)/pnr-$(1)-place.sha $$(PNR_DIR_$(1))/3_1_gpl.odb
	$$(call pnr_run,$(1),flow/lib/place.tcl,3_place,$(FLOW_TIMING))

$$(PNR_DIR_$(1))/4_cts.odb: $(STAMPS)/pnr-$(1)-cts.sha $$(PNR_DIR_$(1))/3_place.odb
	$$(call pnr_run,$(1),flow/lib/cts.tcl,4_cts,$(FLOW_TIMING))

# The route stage also writes 6_final.def, 6_final.v and 6_final.spef.
$$(PNR_DIR_$(1))/5_route.odb: $(STAMPS)/pnr-$(1)-route.sha $$(PNR_DIR_$(1))/4_cts.odb
	$$(call pnr_run,$(1),flow/lib/route.tcl,5_route,$(FLOW_TIMING))

$$(PNR_DIR_$(1))/6_final.gds: $(STAMPS)/pnr-$(1)-gds.sha $$(PNR_DIR_$(1))/5_route.odb $$(GDS_BLOCKS_$(1)) $$(GDS_LEFS_$(1))
	$$(call gds_run,$(1),$$(GDS_BLOCKS_$(1)),$$(GDS_LEFS_$(1)))

$$(PNR_DIR_$(1))/reports/%.png: $(STAMPS)/pnr-$(1)-image.sha $$(PNR_DIR_$(1))/%.odb
	$$(call pnr_image,$(1),$$*)

$$(PNR_DIR_$(1))/reports/6_final.png: $(STAMPS)/pnr-$(1)-image.sha $$(PNR_DIR_$(1))/5_route.odb
	$$(call pnr_image,$(1),6_final)

$$(PNR_DIR_$(1))/reports/3_place_check.rpt: $(STAMPS)/pnr-$(1)-check.sha $$(PNR_DIR_$(1))/3_place.odb
	$$(call floorplan_check,$(1),3_place)

$$(PNR_DIR_$(1))/reports/6_final_check.rpt: $(STAMPS)/pnr-$(1)-check.sha $$(PNR_DIR_$(1))/5_route.odb
	$$(call floorplan_check,$(1),6_final)
endef

$(foreach block,$(BLOCKS),$(eval $(call pnr_rules,$(block))))

# PATH SLACK
# The worst path of each group of a level at one stage, PATH_STAGE=3_place by
# default, in reports/<stage>_path_slack.rpt. A group is a start and an end
# pattern of register names, and a start of * takes any start.
PATH_STAGE ?= 3_place
PATH_GROUPS_corr_tile := u_dump_unit.held_first_ms* u_dump_unit.bin_* * u_dump_unit.bin_*
PATH_GROUPS_l2c_corr := u_loop.u_cordic.* u_loop.u_cordic.y[* u_loop.u_cordic.* u_loop.u_cordic.x[* * u_loop.u_cordic.*

define path_slack_rule
.PHONY: path-slack-$(1)
path-slack-$(1): $$(PNR_DIR_$(1))/$$(PATH_STAGE).odb flow/lib/path_slack.tcl
	$$(call pnr_run,$(1),flow/lib/path_slack.tcl,$$(PATH_STAGE)_path_slack,FLOW_STAGE=$$(PATH_STAGE) FLOW_PATHS='$$(PATH_GROUPS_$(1))')
	@grep -h -e '^worst slack' $$(PNR_DIR_$(1))/logs/$$(PATH_STAGE)_path_slack.log
	@grep -h -e ' -> ' $$(PNR_DIR_$(1))/reports/$$(PATH_STAGE)_path_slack.rpt
endef

$(foreach block,$(BLOCKS),$(eval $(call path_slack_rule,$(block))))

# CHECKER CASE
# A DEF with one fault of each kind, which the floorplan check must find.
.PHONY: test-check-floorplan
test-check-floorplan: $(TECH_TCL)
	@mkdir -p $(BUILD)/tests
	-$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/bad_tile.def \
	  --setup flow/corr_tile/setup.tcl --tech $(TECH_TCL) > $(BUILD)/tests/check_floorplan.txt
	grep '^FAIL ' $(BUILD)/tests/check_floorplan.txt | diff tests/cases/floorplan/bad_tile.expected -

# SPARE REPORTS
# runs/spares_NAME.rst lists the spare groups of a level's routed DEF.
define spare_report_rule
.PHONY: spare-report-$(1)
spare-report-$(1): $(FINAL_DB_$(1))
	$(PYTHON) scripts/spare_report.py --def $(FINAL_DIR_$(1))/6_final.def --setup flow/$(1)/setup.tcl \
	  --tech $(TECH_TCL) $(if $(filter l2c_corr,$(1)),--lef $(TILE_VIEWS)/corr_tile.lef) --level $(1) \
	  --out runs/spares_$(1).rst
endef

$(foreach block,$(BLOCKS),$(eval $(call spare_report_rule,$(block))))

# HOLD BUFFERS
# The hold buffers of a level's routed DEF by the pins that their chains end on.
define hold_trace_rule
.PHONY: hold-trace-$(1)
hold-trace-$(1): $(FINAL_DB_$(1))
	$(PYTHON) scripts/hold_trace.py --def $(FINAL_DIR_$(1))/6_final.def \
	  $(foreach lef,$(wildcard $(BUILD)/tech/cells_*.lef $(BUILD)/tech/macros/*.lef),--lef $(lef)) \
	  $(foreach master,fakeram7_256x256 fakeram7_128x64 fakeram_256x64,--block $(master) SRAM) \
	  $(if $(filter l2c_corr,$(1)),--lef $(TILE_VIEWS)/corr_tile.lef --block corr_tile tile)
endef

$(foreach block,$(BLOCKS),$(eval $(call hold_trace_rule,$(block))))

# TILE VIEWS
# The abstract and one timing view a corner come from the routed tile. Each
# corner has a session of its own, and the SDC drops its driving cells, which
# would be counted into every arc of the view. The timing views take the
# 1 GHz clock, so that the minimum period that they give the tile's clock pin
# counts the setup uncertainty of that grade.
TILE_DB = $(PNR_DIR_corr_tile)/5_route.odb

$(eval $(call pnr_stamp_rule,corr_tile,views))

# The top is synthesized against the tile's timing view, which is brought up
# to date before the top's synthesis inputs are hashed.
$(STAMPS)/synth-l2c_corr.sha: $(TILE_VIEW_FILES)

.PHONY: views-corr_tile
views-corr_tile: $(TILE_VIEW_FILES)

$(TILE_VIEWS)/corr_tile_views.sdc: $(STAMPS)/pnr-corr_tile-views.sha
	@mkdir -p $(@D)
	{ grep -v set_driving_cell constraints/corr_tile_func.sdc; \
	  grep -v '^source constraints/corr_tile_func.sdc$$' constraints/corr_tile_func_1ghz.sdc; } > $@

$(TILE_VIEWS)/corr_tile.lef: $(STAMPS)/pnr-corr_tile-views.sha $(TILE_DB)
	$(call pnr_run,corr_tile,flow/lib/views.tcl,views_lef,FLOW_STAGE=$(basename $(notdir $(TILE_DB))))

$(TILE_VIEWS)/corr_tile_%.lib: $(STAMPS)/pnr-corr_tile-views.sha $(TILE_DB) $(TILE_VIEWS)/corr_tile_views.sdc
	$(call pnr_run,corr_tile,flow/lib/views.tcl,views_$*,FLOW_STAGE=$(basename $(notdir $(TILE_DB))) \
	  FLOW_CORNER=$* FLOW_SDC=$(TILE_VIEWS)/corr_tile_views.sdc FLOW_RCX_RULES=$(RCX_RULES))
