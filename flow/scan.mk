include tools/scan.mk

# SCAN STITCHING
# Placement and the clock tree source the stitching script, which their
# stamps do not list, so a stamp of its own joins both stages' inputs.
$(STAMPS)/scan-stitch.sha: FORCE
	$(call stamp,flow/lib/scan_stitch.tcl,)

$(foreach block,$(BLOCKS),$(eval $(PNR_DIR_$(block))/3_place.odb $(PNR_DIR_$(block))/4_cts.odb: $(STAMPS)/scan-stitch.sha))

# SCAN SHIFT SIMULATION
# Each level's final netlist shifts a random pattern through every chain of
# its chain report, which the clock-tree stage writes with the final order.
# The top takes the tile's netlist for its four macros.
SCAN_LIBERTY = $(sort $(wildcard $(BUILD)/tech/lib/tt/*.lib))
SCAN_MODELS = $(sort $(wildcard tb/macros/*.sv))
SCAN_NETLISTS_corr_tile = $(FINAL_DIR_corr_tile)/6_final.v
SCAN_NETLISTS_l2c_corr = $(FINAL_DIR_l2c_corr)/6_final.v $(FINAL_DIR_corr_tile)/6_final.v

# $(call scan_bench,FOLDER,TOP,NETLISTS,REPORT)
define scan_bench
	@mkdir -p $(1)
	$(PYTHON) scripts/scan_shift.py bench --top $(2) --report $(4) --out $(1) \
	  $(addprefix --netlist ,$(3)) $(addprefix --liberty ,$(SCAN_LIBERTY)) $(addprefix --model ,$(SCAN_MODELS))
	$(SCAN_SIM_BUILD) --top-module scan_shift_tb -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

define scan_rules
.PHONY: scan-sim-$(1)
scan-sim-$(1): $(FINAL_DB_$(1)) $(if $(filter l2c_corr,$(1)),$(FINAL_DB_corr_tile))
	$$(call scan_bench,$(BUILD)/$(1)/scan_sim,$(1),$(SCAN_NETLISTS_$(1)),$(FINAL_DIR_$(1))/reports/scan_chains.rpt)
	$(BUILD)/$(1)/scan_sim/obj/Vscan_shift_tb $$(SCAN_SIM_RUN_FLAGS) > $(BUILD)/$(1)/scan_sim/run.log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|scan:)' $(BUILD)/$(1)/scan_sim/run.log || tail -n 20 $(BUILD)/$(1)/scan_sim/run.log; \
	  exit $$$$status
endef

$(foreach block,$(BLOCKS),$(eval $(call scan_rules,$(block))))

# BROKEN CHAIN
# In a copy of the tile's netlist the last flop of chain 3 takes its SI from
# before its predecessor. The simulation must fail on it.
SCAN_BROKEN = $(BUILD)/tests/scan_broken

.PHONY: test-scan-sim
test-scan-sim: $(PNR_DIR_corr_tile)/5_route.odb
	@mkdir -p $(SCAN_BROKEN)
	$(PYTHON) scripts/scan_shift.py break --chain 3 --netlist $(SCAN_NETLISTS_corr_tile) \
	  --report $(PNR_DIR_corr_tile)/reports/scan_chains.rpt $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	  --out $(SCAN_BROKEN)/corr_tile.v
	$(call scan_bench,$(SCAN_BROKEN),corr_tile,$(SCAN_BROKEN)/corr_tile.v,$(PNR_DIR_corr_tile)/reports/scan_chains.rpt)
	! $(SCAN_BROKEN)/obj/Vscan_shift_tb $(SCAN_SIM_RUN_FLAGS) > $(SCAN_BROKEN)/run.log 2>&1
	grep -E '^(FAIL|scan:)' $(SCAN_BROKEN)/run.log
	grep -q '^FAIL chain 3 ' $(SCAN_BROKEN)/run.log
