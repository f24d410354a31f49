# RELEASE 1.1
# Release 1.1 is release 1.0's routed top with a functional fix. The frozen
# sources still build 1.0, whose routed top is the start of the ECO stage.
# The patches in eco/ change a copy of the RTL, the testbench and the model;
# the copy's synthesis gives the cones that the stage copies into the layout.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*'))

$(STAMPS)/eco-src.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_SRC)/patches.txt: $(STAMPS)/eco-src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	    echo $$patch >> $@.new; \
	done
	mv $@.new $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patches.txt

# SYNTHESIS OF THE PATCHED RTL
ECO_DIR := $(BUILD)/l2c_corr/eco
ECO_NETLIST := $(ECO_DIR)/synth/l2c_corr.v
ECO_SYNTH_RTL = $(addprefix $(ECO_SRC)/,$(PACKAGE) $(SYNTH_SOURCES_l2c_corr))

$(STAMPS)/eco-synth.sha: FORCE $(STAMPS)/tech.sha $(TILE_VIEW_FILES) $(ECO_SRC)/patches.txt
	$(call stamp,$(ECO_SYNTH_RTL) constraints/l2c_corr_func.sdc $(SYNTH_SCRIPT) $(TILE_VIEW_LIB) \
	  $(STAMPS)/tech.sha,$(SYNTH_BLACKBOXES_l2c_corr) $(SYNTH_RESETS_l2c_corr))

$(ECO_NETLIST): $(STAMPS)/eco-synth.sha $(ECO_SRC)/patches.txt $(TECH_TCL)
	@mkdir -p $(@D)
	$(call synth_command,l2c_corr,$(@D),$(ECO_SYNTH_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# START
# The rebuilt 1.0 layout must equal the released one: the top's routed DEF
# and the tile's views by their checksums, the tile's GDS by its digest with
# the dates left out.
ECO_START := $(PNR_DIR_l2c_corr)/5_route.odb
ECO_RELEASE_SUMS := eco/release_1_0.sha256
ECO_START_FILES := $(PNR_DIR_l2c_corr)/6_final.def $(PNR_DIR_corr_tile)/6_final.v $(TILE_VIEW_FILES)

# $(call eco_start_sums,FOLDER) prints the sums of a build folder's start.
eco_start_sums = { cd $(1) && sha256sum $(patsubst $(BUILD)/%,%,$(ECO_START_FILES)); \
	cd - > /dev/null && $(PYTHON) scripts/gds_digest.py --root $(1) $(1)/corr_tile/pnr/6_final.gds; }

$(ECO_DIR)/start_check.txt: $(ECO_RELEASE_SUMS) $(ECO_START) $(ECO_START_FILES) $(PNR_DIR_corr_tile)/6_final.gds \
                            scripts/gds_digest.py
	@mkdir -p $(@D)
	$(call eco_start_sums,$(BUILD)) > $@.new
	grep -v '^#' $(ECO_RELEASE_SUMS) | diff - $@.new
	mv $@.new $@

# A start whose top has one cell placed elsewhere and whose tile GDS has one
# changed shape must fail the check on those two files alone.
ECO_START_TEST := $(BUILD)/tests/eco_start

.PHONY: test-eco-start
test-eco-start: $(ECO_DIR)/start_check.txt
	rm -rf $(ECO_START_TEST)
	mkdir -p $(ECO_START_TEST)
	cd $(BUILD) && cp --parents $(patsubst $(BUILD)/%,%,$(ECO_START_FILES)) corr_tile/pnr/6_final.gds \
	  $(abspath $(ECO_START_TEST))
	sed -i '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(ECO_START_TEST)/l2c_corr/pnr/6_final.def
	$(PYTHON) tests/cases/eco_start/move_shape.py $(ECO_START_TEST)/corr_tile/pnr/6_final.gds
	$(call eco_start_sums,$(ECO_START_TEST)) > $(ECO_START_TEST)/sums.txt
	grep -v '^#' $(ECO_RELEASE_SUMS) > $(ECO_START_TEST)/release.txt
	! diff $(ECO_START_TEST)/release.txt $(ECO_START_TEST)/sums.txt > $(ECO_START_TEST)/diff.txt
	cat $(ECO_START_TEST)/diff.txt
	test "$$(grep -c '^>' $(ECO_START_TEST)/diff.txt)" = 2
	grep -q '^> .*  l2c_corr/pnr/6_final.def$$' $(ECO_START_TEST)/diff.txt
	grep -q '^> .*  corr_tile/pnr/6_final.gds (dates left out)$$' $(ECO_START_TEST)/diff.txt

# ECO STAGE
$(STAMPS)/pnr-l2c_corr-eco.sha: FORCE
	$(call stamp,$(FLOW_COMMON) flow/l2c_corr/setup.tcl flow/lib/eco.tcl flow/l2c_corr/eco.tcl flow/lib/reports.tcl \
	  scripts/eco_cones.py constraints/l2c_corr_func.sdc,$(PNR) $(ECO_NETLIST) $(ECO_START))

$(ECO_DIR)/7_eco.odb: $(STAMPS)/pnr-l2c_corr-eco.sha $(ECO_DIR)/start_check.txt $(ECO_NETLIST)
	$(call pnr_run,l2c_corr,flow/lib/eco.tcl,7_eco,FLOW_RCX_RULES=$(RCX_RULES) FLOW_ECO_START=$(ECO_START) \
	  FLOW_ECO_NETLIST=$(ECO_NETLIST) FLOW_ECO_DIR=$(ECO_DIR) PYTHON=$(PYTHON))

$(ECO_DIR)/6_final.gds: $(STAMPS)/pnr-l2c_corr-gds.sha $(ECO_DIR)/7_eco.odb $(GDS_BLOCKS_l2c_corr) $(GDS_LEFS_l2c_corr)
	$(call gds_run,l2c_corr,$(GDS_BLOCKS_l2c_corr),$(GDS_LEFS_l2c_corr),$(ECO_DIR))

$(ECO_DIR)/reports/6_final.png: $(STAMPS)/pnr-l2c_corr-image.sha $(ECO_DIR)/7_eco.odb
	FLOW_BLOCK=l2c_corr FLOW_BLOCK_DIR=$(BUILD)/l2c_corr FLOW_TECH=$(TECH_TCL) FLOW_TILE_VIEWS=$(TILE_VIEWS) \
	FLOW_STAGE=6_final FLOW_IMAGE_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen $(TOOL_ENV) $(OPENROAD) -exit -no_init \
	  flow/lib/image.tcl > $(ECO_DIR)/image.log 2>&1 || { tail -n 30 $(ECO_DIR)/image.log; exit 1; }

.PHONY: eco
eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/6_final.png
