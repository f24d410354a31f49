include tools/fourstate.mk

# SPECIFICATION TARGETS
# Targets that sign-off does not measure, on the newest layout of each level:
# the routed one, or the placement of a run that has not reached routing yet.
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))),$(firstword $(1)))

TARGETS_TILE_DEF = $(call newest,$(FINAL_DIR_corr_tile)/6_final.def $(addprefix $(PNR_DIR_corr_tile)/,6_final.def 4_cts.def 3_place.def))
TARGETS_TOP_DEF = $(call newest,$(FINAL_DIR_l2c_corr)/6_final.def $(addprefix $(PNR_DIR_l2c_corr)/,6_final.def 4_cts.def 3_place.def))
TARGETS_TOP_NETLIST = $(call newest,$(FINAL_DIR_l2c_corr)/6_final.v $(addprefix $(PNR_DIR_l2c_corr)/,6_final.v 3_place.v 3_1_gpl.v) \
                        $(SYNTH_NETLIST_l2c_corr))

# $(call targets_run,GRADE SUFFIX) takes the IR drop from that grade's runs.
define targets_run
	$(PYTHON) scripts/targets.py --tech $(TECH_TCL) --tile-setup flow/corr_tile/setup.tcl \
	  --tile-floorplan $(PNR_DIR_corr_tile)/1_floorplan.def --tile-def $(TARGETS_TILE_DEF) \
	  --tile-lef $(TILE_VIEWS)/corr_tile.lef --top-def $(TARGETS_TOP_DEF) --top-netlist $(TARGETS_TOP_NETLIST) \
	  --tile-limits signoff/corr_tile$(1).limits.toml --top-limits signoff/l2c_corr$(1).limits.toml \
	  --signoff $(BUILD)/signoff --runs corr_tile$(1) l2c_corr$(1) --report $(BUILD)/targets$(1).rpt
endef

.PHONY: targets targets-1ghz test-targets
targets:
	$(call targets_run,)

targets-1ghz:
	$(call targets_run,_1ghz)

# A top whose horizontal tile channel is 12 um wide must fail on both channel
# rows, and on them only among the channels.
test-targets:
	@mkdir -p $(BUILD)/tests
	! $(PYTHON) scripts/targets.py --top-def tests/cases/targets/channel_12um.def \
	  --tile-lef tests/cases/targets/corr_tile.lef --signoff tests/cases/targets \
	  --report $(BUILD)/tests/targets.rpt > /dev/null
	grep 'tile channel' $(BUILD)/tests/targets.rpt
	test "$$(grep -c '^horizontal tile channel, .* 12\.000 um .* FAIL$$' $(BUILD)/tests/targets.rpt)" = 2
	test "$$(grep -c '^vertical tile channel, .* 6\.054 um .* pass$$' $(BUILD)/tests/targets.rpt)" = 2

# FOUR-STATE RESET SIMULATION
# FOURSTATE_REPLACE=ORIGINAL=COPY runs the bench with COPY in the place of one
# RTL file.
FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE_REPLACE ?=
FOURSTATE_RTL = $(RELEASE_RTL)
FOURSTATE_SOURCES = $(foreach file,$(FOURSTATE_RTL),$(if $(filter $(file)=%,$(FOURSTATE_REPLACE)),$(patsubst $(file)=%,%,$(FOURSTATE_REPLACE)),$(file))) \
                    $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv)) tests/fourstate_tb.sv

define fourstate_files
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(FOURSTATE_SOURCES) > $(FOURSTATE_DIR)/files.f
	$(if $(FOURSTATE_REPLACE),grep -qx '$(lastword $(subst =, ,$(FOURSTATE_REPLACE)))' $(FOURSTATE_DIR)/files.f)
endef

.PHONY: fourstate test-fourstate
fourstate:
	$(fourstate_files)
	$(call fourstate_run,$(FOURSTATE_DIR)/files.f,$(FOURSTATE_DIR)/run.log) \
	  || { tail -n 25 $(FOURSTATE_DIR)/run.log; exit 1; }
	grep 'fourstate: PASS' $(FOURSTATE_DIR)/run.log

# With the reset of one control flop left out, aid_ready stays unknown.
test-fourstate: FOURSTATE_DIR = $(BUILD)/tests/fourstate
test-fourstate: FOURSTATE_REPLACE = rtl/top/aid_in.sv=tests/cases/fourstate/aid_in.sv
test-fourstate:
	$(fourstate_files)
	! $(call fourstate_run,$(FOURSTATE_DIR)/files.f,$(FOURSTATE_DIR)/run.log)
	grep -m 2 'fourstate: aid_ready unknown after the resets' $(FOURSTATE_DIR)/run.log
	grep 'fourstate: FAIL' $(FOURSTATE_DIR)/run.log

# RESET DOMAINS
# No flop may take an asynchronous set or clear from another clock domain. The
# RTL is synthesized flat with every register kept, the macros and the
# clock-gating cell as library cells, and the check reads the library cells
# through their models.
include tools/reset_domains.mk

RESET_DOMAINS_DIR = $(BUILD)/reset_domains
RESET_DOMAINS_RTL = $(RELEASE_RTL)
RESET_DOMAINS_ARGS = --domain clk_core:rst_core_n --domain clk_smp:rst_smp_n --domain clk_ring:rst_ring_n \
                     --static test_mode --clock-gate ICGx1_ASAP7_75t_R:CLK

# $(call reset_domains_check,TOP) with the netlist files of that top
reset_domains_check = $(PYTHON) scripts/reset_domains.py $(RESET_DOMAINS_DIR)/$(1).json --top $(1) \
                      --cells $(RESET_DOMAINS_DIR)/$(1)_cells.json --removed $(RESET_DOMAINS_DIR)/$(1)_removed.txt

.PHONY: reset-domains test-reset-domains
reset-domains: $(TECH_TCL)
	@mkdir -p $(RESET_DOMAINS_DIR)
	$(call reset_domains_netlist,l2c_corr,$(RESET_DOMAINS_RTL),$(RESET_DOMAINS_DIR))
	set -o pipefail; $(call reset_domains_check,l2c_corr) $(RESET_DOMAINS_ARGS) | tee $(RESET_DOMAINS_DIR)/l2c_corr.rpt

# Of the three flops of the case, the one cleared by the other domain's reset
# port and the one cleared through a flop of the other domain must fail. The
# check must also fail where a register bit of the RTL lost its flop, here
# read from a list that says so.
test-reset-domains: RESET_DOMAINS_DIR = $(BUILD)/tests/reset_domains
test-reset-domains: $(TECH_TCL)
	@mkdir -p $(RESET_DOMAINS_DIR)
	$(call reset_domains_netlist,foreign_clear,tests/cases/reset_domains/foreign_clear.sv,$(RESET_DOMAINS_DIR))
	! $(call reset_domains_check,foreign_clear) --domain clk_a:rst_a_n --domain clk_b:rst_b_n --static test_mode \
	  > $(RESET_DOMAINS_DIR)/foreign_clear.rpt
	cat $(RESET_DOMAINS_DIR)/foreign_clear.rpt
	grep -q '^flag_b (1 bit) in clk_b: asynchronous control from reset port rst_a_n of clk_a$$' $(RESET_DOMAINS_DIR)/foreign_clear.rpt
	grep -q '^sync_b (1 bit) in clk_b: asynchronous control from flop held_a of clk_a$$' $(RESET_DOMAINS_DIR)/foreign_clear.rpt
	grep -q '^reset_domains: FAIL 3 registers with an asynchronous control, 2 cleared from another domain, 0 not traced$$' \
	  $(RESET_DOMAINS_DIR)/foreign_clear.rpt
	! $(call reset_domains_check,foreign_clear) --domain clk_a:rst_a_n --domain clk_b:rst_b_n --static test_mode \
	  --removed tests/cases/reset_domains/foreign_clear_removed.txt > $(RESET_DOMAINS_DIR)/foreign_clear_removed.rpt
	grep -qx 'held_a: no flop in the netlist (plain, nothing reads it)' $(RESET_DOMAINS_DIR)/foreign_clear_removed.rpt
	grep -q '^reset_domains: FAIL .*, 1 register bit without a flop$$' $(RESET_DOMAINS_DIR)/foreign_clear_removed.rpt
