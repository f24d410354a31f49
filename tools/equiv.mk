# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved build folder with its inputs copied into in/.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_BUILD = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))
comma := ,
space := $(subst ,, )
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

EQUIV_LIBS = $(sort $(wildcard $(EQUIV_BUILD)/tech/lib/ss/*.lib)) $(sort $(wildcard $(EQUIV_BUILD)/tech/macros/*.lib))

EQUIV_DIR_corr_tile = $(EQUIV_BUILD)/corr_tile/equiv
EQUIV_NETLIST_corr_tile := $(PNR_DIR_corr_tile)/3_1_gpl.v
EQUIV_CLOCKS_corr_tile = $(shell sed -n 's/^create_clock .*get_ports \([^]]*\)\].*/\1/p' constraints/corr_tile_func.sdc)

.PHONY: equiv-corr_tile

$(EQUIV_NETLIST_corr_tile): $(PNR_DIR_corr_tile)/3_1_gpl.odb flow/lib/write_netlist.tcl
	$(call pnr_run,corr_tile,flow/lib/write_netlist.tcl,3_1_gpl_netlist,FLOW_STAGE=3_1_gpl FLOW_NETLIST_OUT=$@)

# Scan shifting is held off. The chains are not stitched at this stage, so the
# scan outputs stay tied low and are compared like any other output.
equiv-corr_tile: $(EQUIV_NETLIST_corr_tile) $(SYNTH_NETLIST_corr_tile)
	rm -rf $(EQUIV_DIR_corr_tile)
	mkdir -p $(EQUIV_DIR_corr_tile)/in
	cp $(EQUIV_NETLIST_corr_tile) $(EQUIV_DIR_corr_tile)/in/corr_tile.v
	cp -r $(SYNTH_DIR_corr_tile)/reference.v $(SYNTH_DIR_corr_tile)/reference.v.boxes \
	  $(SYNTH_DIR_corr_tile)/stages $(EQUIV_DIR_corr_tile)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/corr_tile.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'corr_tile'"; \
	  echo "verilog_design2_top: 'corr_tile'"; \
	  echo "liberty_files: $(call quoted_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call quoted_list,$(EQUIV_CLOCKS_corr_tile))"; \
	  $(if $(word 2,$(EQUIV_CLOCKS_corr_tile)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $(EQUIV_DIR_corr_tile)/job.yaml
	cd $(EQUIV_DIR_corr_tile) && $(TOOL_ENV) $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h Verdict $(EQUIV_DIR_corr_tile)/eqcheck.log || tail -n 20 $(EQUIV_DIR_corr_tile)/eqcheck.log; \
	  exit $$status
