# TIMING CORRELATION
# Setup slack at SS of the router's timer against sign-off's on the 100 worst
# endpoints of release 1.2.1's 1 GHz sign-off runs, on the layouts that those
# runs read. Each set-up below changes one part of the flow's timing session
# for sign-off's (runs/respin_2_0.rst, section Flow correlation).
RELEASE_121 ?= /var/cache/l2c_release121
CORR_DIR := $(BUILD)/correlation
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

# $(call corr_table,LEVEL,CSV,EXTRA_OPTIONS)
corr_table = $(PYTHON) scripts/correlate.py table --facts $(call corr_facts,$(1)) \
	--endpoints $(CORR_DIR)/$(1)_endpoints.txt --title "$(1), release 1.2.1 at 1 GHz, SS" \
	$(foreach setup,$(CORR_SETUPS),--flow $(setup)=$(CORR_DIR)/$(1)_$(setup).tsv) $(2)

.PHONY: correlation $(addprefix correlation-,$(BLOCKS)) test-correlation
correlation: $(addprefix correlation-,$(BLOCKS))

# Sign-off's own Liberty set is read where its timing run names it. The top's
# tile view stood in the release build, whose copy is in RELEASE_121.
$(addprefix correlation-,$(BLOCKS)): correlation-%: $(TECH_TCL)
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
test-correlation: correlation-corr_tile
	! $(PYTHON) scripts/correlate.py table --facts $(call corr_facts,corr_tile) \
	  --endpoints $(CORR_DIR)/corr_tile_endpoints.txt --flow flow=$(CORR_DIR)/corr_tile_flow.tsv --check
