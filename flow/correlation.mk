# TIMING CORRELATION
# Setup slack at SS of the router's timer against sign-off's on the 100 worst
# endpoints of each level's 1 GHz sign-off run, on the layout that the run
# read. The flow's route stage times it with its own settings and
# parasitics, and the check fails on an endpoint more than 5 ps off.
CORR_DIR := $(BUILD)/correlation
CORR_LAYOUT_DB = $(FINAL_DB_$(1))
CORR_LAYOUT_SPEF = $(FINAL_DIR_$(1))/6_final.spef

.PHONY: correlation $(addprefix correlation-,$(BLOCKS))
correlation: $(addprefix correlation-,$(BLOCKS))

$(addprefix correlation-,$(BLOCKS)): correlation-%: $(TECH_TCL)
	@mkdir -p $(CORR_DIR)
	$(PYTHON) scripts/correlate.py endpoints --facts $(BUILD)/signoff/$*_1ghz/timing/func/SS/sta.tsv \
	  --out $(CORR_DIR)/$*_endpoints.txt
	CORR_BLOCK=$* CORR_DB=$(call CORR_LAYOUT_DB,$*) CORR_TILE_VIEWS=$(TILE_VIEWS) \
	CORR_ENDPOINTS=$(CORR_DIR)/$*_endpoints.txt CORR_OUT=$(CORR_DIR)/$*_route.tsv FLOW_TECH=$(TECH_TCL) \
	FLOW_THREADS=$(PNR_THREADS) CORR_SPEF=$(call CORR_LAYOUT_SPEF,$*) CORR_EXTRA=$(TIMER_HOOK) \
	$(PNR_RUN) scripts/correlate.tcl > $(CORR_DIR)/$*_route.log 2>&1 || { tail -n 20 $(CORR_DIR)/$*_route.log; exit 1; }
	$(PYTHON) scripts/correlate.py table --facts $(BUILD)/signoff/$*_1ghz/timing/func/SS/sta.tsv \
	  --endpoints $(CORR_DIR)/$*_endpoints.txt --title "$*, 1 GHz, SS" --flow route=$(CORR_DIR)/$*_route.tsv \
	  --csv runs/correlation_$*_2_0.csv --check

# RELEASE 1.2.1
# The trace of release 1.2.1's gap: its ECO databases and sign-off runs, in
# the build folder of that release (RELEASE_121=FOLDER), timed under set-ups
# that each change one part of the flow's timing session for sign-off's
# (runs/respin_2_0.rst, section Flow correlation).
RELEASE_121 ?=
CORR_SETUPS := flow spef inputs spef_inputs spef_inputs_liberty after

corr_signoff = $(RELEASE_121)/signoff/$(1)_1ghz
corr_facts = $(call corr_signoff,$(1))/timing/func/SS/sta.tsv
corr_env_flow = CORR_SPEF=$(RELEASE_121)/$(1)/eco_1_2/6_final.spef
corr_env_spef = CORR_SPEF=$(call corr_signoff,$(1))/parasitics/SS.spef
corr_env_inputs = $(call corr_env_flow,$(1)) CORR_EXTRA=$(TIMER_HOOK)
corr_env_spef_inputs = $(call corr_env_spef,$(1)) CORR_EXTRA=$(TIMER_HOOK)
corr_env_spef_inputs_liberty = $(call corr_env_spef_inputs,$(1)) CORR_LIBS=$(CORR_DIR)/$(1)_signoff_libs.txt
corr_env_after = FLOW_TIMER_HOOK=$(TIMER_HOOK) FLOW_EXTRACTOR=$(OPENROAD)

# $(call corr_run,LEVEL,SETUP)
define corr_run
	CORR_BLOCK=$(1) CORR_DB=$(RELEASE_121)/$(1)/eco_1_2/7_eco.odb CORR_TILE_VIEWS=$(RELEASE_121)/corr_tile/eco_1_2/views \
	CORR_ENDPOINTS=$(CORR_DIR)/$(1)_endpoints.txt CORR_OUT=$(CORR_DIR)/$(1)_$(2).tsv FLOW_TECH=$(TECH_TCL) \
	FLOW_THREADS=$(PNR_THREADS) FLOW_RCX_RULES=$(RCX_RULES) $(call corr_env_$(2),$(1)) \
	$(PNR_RUN) scripts/correlate.tcl > $(CORR_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(CORR_DIR)/$(1)_$(2).log; exit 1; }

endef

# $(call corr_table,LEVEL,EXTRA_OPTIONS)
corr_table = $(PYTHON) scripts/correlate.py table --facts $(call corr_facts,$(1)) \
	--endpoints $(CORR_DIR)/$(1)_endpoints.txt --title "$(1), release 1.2.1 at 1 GHz, SS" \
	$(foreach setup,$(CORR_SETUPS),--flow $(setup)=$(CORR_DIR)/$(1)_$(setup).tsv) $(2)

.PHONY: $(addprefix correlation-1.2.1-,$(BLOCKS)) test-correlation

# Sign-off's own Liberty set is read where its timing run names it. The top's
# tile view stood in the release build, whose copy is in RELEASE_121.
$(addprefix correlation-1.2.1-,$(BLOCKS)): correlation-1.2.1-%: $(TECH_TCL)
	@test -n "$(RELEASE_121)" || { echo "RELEASE_121 names no build folder of release 1.2.1"; exit 1; }
	@mkdir -p $(CORR_DIR)
	$(PYTHON) scripts/correlate.py endpoints --facts $(call corr_facts,$*) --out $(CORR_DIR)/$*_endpoints.txt
	sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(call corr_signoff,$*)/timing/func/SS/sta.tcl \
	  | tr ' ' '\n' | tr -d '"' | sed 's|^/work/release121/build/|$(RELEASE_121)/|' > $(CORR_DIR)/$*_signoff_libs.txt
	$(PYTHON) scripts/correlate.py spef --flow $(RELEASE_121)/$*/eco_1_2/6_final.spef \
	  --signoff $(call corr_signoff,$*)/parasitics/SS.spef | tee $(CORR_DIR)/$*_spef.txt
	$(foreach setup,$(CORR_SETUPS),$(call corr_run,$*,$(setup)))
	$(call corr_table,$*,--csv runs/correlation_$*_1_2_1.csv --check)

# The flow's timing of release 1.2.1 is far outside 5 ps, which the check must
# report.
test-correlation: correlation-1.2.1-corr_tile
	! $(PYTHON) scripts/correlate.py table --facts $(call corr_facts,corr_tile) \
	  --endpoints $(CORR_DIR)/corr_tile_endpoints.txt --flow flow=$(CORR_DIR)/corr_tile_flow.tsv --check
