# FLAT TIMING
# The top with the tiles' netlist and parasitics in place of their views, one
# sta process per corner, both at once. Each speed grade reads its own
# constraints and the layouts of its own sign-off runs.
FLAT_CORNERS = SS FF
flat_run = TMPDIR=/tmp FLAT_CORNER=$(1) FLAT_DIR=$(2) \
	sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(2)/$(1).log 2>&1

# $(call flat_timing,FOLDER)
define flat_timing
	@mkdir -p $(1)
	rm -f $(1)/summary.txt $(addprefix $(1)/,$(addsuffix .summary,$(FLAT_CORNERS)))
	status=0; pids=; \
	for corner in $(FLAT_CORNERS); do $(call flat_run,$$corner,$(1)) & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^FAIL' $(addprefix $(1)/,$(addsuffix .log,$(FLAT_CORNERS))); \
	cat $(addprefix $(1)/,$(addsuffix .summary,$(FLAT_CORNERS))) > $(1)/summary.txt || status=1; \
	cat $(1)/summary.txt; \
	exit $$status
endef

.PHONY: flat-timing flat-timing-1ghz test-flat-timing
flat-timing:
	$(call flat_timing,$(BUILD)/flat_timing)

flat-timing-1ghz: export FLAT_SDC = constraints/l2c_corr_func_1ghz.sdc
flat-timing-1ghz: export FLAT_TOP_RUN = $(BUILD)/signoff/l2c_corr_1ghz
flat-timing-1ghz: export FLAT_TILE_RUN = $(BUILD)/signoff/corr_tile_1ghz
flat-timing-1ghz:
	$(call flat_timing,$(BUILD)/flat_timing_1ghz)

# Half the clk_core period must fail setup at SS.
test-flat-timing: FLAT_DIR = $(BUILD)/tests/flat_timing
test-flat-timing:
	@mkdir -p $(FLAT_DIR)
	! FLAT_PERIOD_SCALE=0.5 $(call flat_run,SS,$(FLAT_DIR))
	grep -x 'clk_core period 555.5' $(FLAT_DIR)/SS.log
	grep '^FAIL SS setup slack -' $(FLAT_DIR)/SS.log
	grep -q '^worst setup slack -' $(FLAT_DIR)/SS.rpt
