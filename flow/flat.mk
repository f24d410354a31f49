# FLAT TIMING
# The top with the tiles' netlist and parasitics in place of their views, one
# sta process per corner, both at once.
FLAT_DIR = $(BUILD)/flat_timing
FLAT_CORNERS = SS FF
flat_run = TMPDIR=/tmp FLAT_CORNER=$(1) FLAT_DIR=$(2) \
	sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(2)/$(1).log 2>&1

.PHONY: flat-timing test-flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/summary.txt $(addprefix $(FLAT_DIR)/,$(addsuffix .summary,$(FLAT_CORNERS)))
	status=0; pids=; \
	for corner in $(FLAT_CORNERS); do $(call flat_run,$$corner,$(FLAT_DIR)) & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^FAIL' $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_CORNERS))); \
	cat $(addprefix $(FLAT_DIR)/,$(addsuffix .summary,$(FLAT_CORNERS))) > $(FLAT_DIR)/summary.txt || status=1; \
	cat $(FLAT_DIR)/summary.txt; \
	exit $$status

# Half the clk_core period must fail setup at SS.
test-flat-timing: FLAT_DIR = $(BUILD)/tests/flat_timing
test-flat-timing:
	@mkdir -p $(FLAT_DIR)
	! FLAT_PERIOD_SCALE=0.5 $(call flat_run,SS,$(FLAT_DIR))
	grep -x 'clk_core period 555.5' $(FLAT_DIR)/SS.log
	grep '^FAIL SS setup slack -' $(FLAT_DIR)/SS.log
	grep -q '^worst setup slack -' $(FLAT_DIR)/SS.rpt
