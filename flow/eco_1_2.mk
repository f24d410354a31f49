# RELEASE 1.2
# The 1 GHz grade. The timing ECO stage repairs the tile's route and release
# 1.1's top at a clk_core period of 1.000 ns, holding placement and clock
# trees. The top is repaired against the repaired tile's timing views.
ECO12_TILE_DIR := $(FINAL_DIR_corr_tile)
ECO12_TILE_START := $(PNR_DIR_corr_tile)/5_route.odb
ECO12_TOP_DIR := $(FINAL_DIR_l2c_corr)
ECO12_TOP_START := $(ECO_DIR)/7_eco.odb
ECO12_TILE_VIEW_FILES := $(FINAL_TILE_VIEWS)/corr_tile.lef \
                         $(addprefix $(FINAL_TILE_VIEWS)/corr_tile_,$(addsuffix .lib,$(PNR_VIEW_CORNERS)))

# $(call eco12_settings,BLOCK) lists the stage's inputs.
eco12_settings = $(FLOW_COMMON) flow/$(1)/setup.tcl flow/lib/eco.tcl flow/lib/reports.tcl \
	constraints/$(1)_func.sdc constraints/$(1)_func_1ghz.sdc $(ECO_REPAIR_HOOK)

# TILE
$(STAMPS)/eco12-corr_tile.sha: FORCE
	$(call stamp,$(call eco12_settings,corr_tile) flow/corr_tile/eco.tcl,$(PNR) $(ECO12_TILE_START))

$(ECO12_TILE_DIR)/7_eco.odb: $(STAMPS)/eco12-corr_tile.sha $(ECO12_TILE_START)
	$(call pnr_run,corr_tile,flow/lib/eco.tcl,7_eco_1_2,FLOW_RCX_RULES=$(RCX_RULES) \
	  FLOW_ECO_START=$(ECO12_TILE_START) FLOW_ECO_DIR=$(ECO12_TILE_DIR) FLOW_ECO_SETTINGS=flow/corr_tile/eco.tcl \
	  FLOW_SDC=constraints/corr_tile_func_1ghz.sdc FLOW_REPAIR_HOOK=$(ECO_REPAIR_HOOK))

$(ECO12_TILE_DIR)/6_final.gds: $(STAMPS)/pnr-corr_tile-gds.sha $(ECO12_TILE_DIR)/7_eco.odb
	$(call gds_run,corr_tile,,,$(ECO12_TILE_DIR))

# The repaired tile's views. Its abstract must equal release 1.1's, which
# the top's floorplan and routes were made with. The timing views come from
# the 1 GHz constraints, so that the minimum period that they give the
# tile's clock pin counts the setup uncertainty of that grade.
$(FINAL_TILE_VIEWS)/corr_tile_views.sdc: constraints/corr_tile_func_1ghz.sdc constraints/corr_tile_func.sdc
	@mkdir -p $(@D)
	{ grep -v set_driving_cell constraints/corr_tile_func.sdc; \
	  grep -v '^source constraints/corr_tile_func.sdc$$' constraints/corr_tile_func_1ghz.sdc; } > $@

$(FINAL_TILE_VIEWS)/corr_tile.lef: $(STAMPS)/pnr-corr_tile-views.sha $(ECO12_TILE_DIR)/7_eco.odb $(TILE_VIEWS)/corr_tile.lef
	$(call pnr_run,corr_tile,flow/lib/views.tcl,views_1_2_lef,FLOW_STAGE=7_eco \
	  FLOW_VIEW_FROM=$(ECO12_TILE_DIR) FLOW_VIEW_DIR=$(FINAL_TILE_VIEWS))
	cmp $@ $(TILE_VIEWS)/corr_tile.lef

$(FINAL_TILE_VIEWS)/corr_tile_%.lib: $(STAMPS)/pnr-corr_tile-views.sha $(ECO12_TILE_DIR)/7_eco.odb \
                                     $(FINAL_TILE_VIEWS)/corr_tile_views.sdc
	$(call pnr_run,corr_tile,flow/lib/views.tcl,views_1_2_$*,FLOW_STAGE=7_eco FLOW_VIEW_FROM=$(ECO12_TILE_DIR) \
	  FLOW_VIEW_DIR=$(FINAL_TILE_VIEWS) FLOW_CORNER=$* FLOW_SDC=$(FINAL_TILE_VIEWS)/corr_tile_views.sdc \
	  FLOW_RCX_RULES=$(RCX_RULES))

$(ECO12_TILE_DIR)/reports/6_final.png: $(STAMPS)/pnr-corr_tile-image.sha $(ECO12_TILE_DIR)/7_eco.odb
	FLOW_BLOCK=corr_tile FLOW_BLOCK_DIR=$(BUILD)/corr_tile FLOW_TECH=$(TECH_TCL) FLOW_STAGE=6_final \
	FLOW_IMAGE_DIR=$(ECO12_TILE_DIR) QT_QPA_PLATFORM=offscreen $(TOOL_ENV) $(OPENROAD) -exit -no_init \
	  flow/lib/image.tcl > $(ECO12_TILE_DIR)/image.log 2>&1 || { tail -n 30 $(ECO12_TILE_DIR)/image.log; exit 1; }

# TOP
$(STAMPS)/eco12-l2c_corr.sha: FORCE
	$(call stamp,$(call eco12_settings,l2c_corr) flow/l2c_corr/eco_1_2.tcl,$(PNR) $(ECO12_TOP_START))

$(ECO12_TOP_DIR)/7_eco.odb: $(STAMPS)/eco12-l2c_corr.sha $(ECO12_TOP_START) $(ECO12_TILE_VIEW_FILES)
	$(call pnr_run,l2c_corr,flow/lib/eco.tcl,7_eco_1_2,FLOW_RCX_RULES=$(RCX_RULES) \
	  FLOW_ECO_START=$(ECO12_TOP_START) FLOW_ECO_DIR=$(ECO12_TOP_DIR) FLOW_ECO_SETTINGS=flow/l2c_corr/eco_1_2.tcl \
	  FLOW_SDC=constraints/l2c_corr_func_1ghz.sdc FLOW_TILE_VIEWS=$(FINAL_TILE_VIEWS) FLOW_REPAIR_HOOK=$(ECO_REPAIR_HOOK))

$(ECO12_TOP_DIR)/6_final.gds: $(STAMPS)/pnr-l2c_corr-gds.sha $(ECO12_TOP_DIR)/7_eco.odb $(ECO12_TILE_DIR)/6_final.gds \
                              $(FINAL_TILE_VIEWS)/corr_tile.lef
	$(call gds_run,l2c_corr,$(ECO12_TILE_DIR)/6_final.gds,$(FINAL_TILE_VIEWS)/corr_tile.lef,$(ECO12_TOP_DIR))

$(ECO12_TOP_DIR)/reports/6_final.png: $(STAMPS)/pnr-l2c_corr-image.sha $(ECO12_TOP_DIR)/7_eco.odb
	FLOW_BLOCK=l2c_corr FLOW_BLOCK_DIR=$(BUILD)/l2c_corr FLOW_TECH=$(TECH_TCL) FLOW_TILE_VIEWS=$(FINAL_TILE_VIEWS) \
	FLOW_STAGE=6_final FLOW_IMAGE_DIR=$(ECO12_TOP_DIR) QT_QPA_PLATFORM=offscreen $(TOOL_ENV) $(OPENROAD) -exit -no_init \
	  flow/lib/image.tcl > $(ECO12_TOP_DIR)/image.log 2>&1 || { tail -n 30 $(ECO12_TOP_DIR)/image.log; exit 1; }

.PHONY: eco-1.2-corr_tile eco-1.2
eco-1.2-corr_tile: $(ECO12_TILE_DIR)/6_final.gds $(ECO12_TILE_VIEW_FILES) $(ECO12_TILE_DIR)/reports/6_final.png
eco-1.2: eco-1.2-corr_tile $(ECO12_TOP_DIR)/6_final.gds $(ECO12_TOP_DIR)/reports/6_final.png
