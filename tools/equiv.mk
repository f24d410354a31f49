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

# DUMP UNIT AGAINST AN EARLIER REVISION
# The dump unit of the work tree is synthesized alone and proved against the
# RTL of EQUIV_BASE and against its own reference. The bin add holds other
# registers than the fold's RTL, so the first proof takes the registers free
# and starts both designs from two clocks of reset.
EQUIV_BASE ?= 628d6ea
EQUIV_DIR_dump_unit = $(EQUIV_BUILD)/dump_unit/equiv
EQUIV_RTL_dump_unit = rtl/tile/dump_unit.sv
EQUIV_SOURCES_dump_unit = $(PACKAGE) rtl/common/clk_gate.sv rtl/common/sram_256x64.sv
EQUIV_LIBS_dump_unit = $(sort $(wildcard $(EQUIV_BUILD)/tech/lib/ss/*.lib)) $(EQUIV_BUILD)/tech/macros/fakeram_256x64.lib
EQUIV_LIB_FLAGS_dump_unit = $(addprefix --lib ,$(EQUIV_LIBS_dump_unit))

# $(call module_equiv,FOLDER,JOB,GOLDEN,CANDIDATE,TOP,LIBS,CLOCKS,MODE_LINES)
# Golden and candidate lie in FOLDER/in and share the golden's list of boxes.
define module_equiv
	{ echo "input_paths:"; \
	  echo "  - ['in/$(3)', 'in/$(3).boxes']"; \
	  echo "  - ['in/$(4)', 'in/$(3).boxes']"; \
	  echo "verilog_design1_top: '$(5)'"; \
	  echo "verilog_design2_top: '$(5)'"; \
	  echo "liberty_files: $(call quoted_list,$(6))"; \
	  $(8) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call quoted_list,$(7))"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: $(2).json"; \
	} > $(1)/$(2).yaml
	cd $(1) && $(TOOL_ENV) $(EQUIV) --config $(2).yaml > $(2).log 2>&1; \
	  status=$$?; echo "$(2): $$(grep -h Verdict $(1)/$(2).log || tail -n 20 $(1)/$(2).log)"; \
	  exit $$status
endef

.PHONY: equiv-dump_unit test-equiv-dump_unit
equiv-dump_unit: $(TECH_TCL)
	rm -rf $(EQUIV_DIR_dump_unit)
	mkdir -p $(EQUIV_DIR_dump_unit)/in $(EQUIV_DIR_dump_unit)/base
	git show $(EQUIV_BASE):rtl/tile/dump_unit.sv > $(EQUIV_DIR_dump_unit)/base/dump_unit.sv
	$(TOOL_ENV) $(SYNTH) ref --top dump_unit $(EQUIV_LIB_FLAGS_dump_unit) -o $(EQUIV_DIR_dump_unit)/in/base.v \
	  $(EQUIV_SOURCES_dump_unit) $(EQUIV_DIR_dump_unit)/base/dump_unit.sv > $(EQUIV_DIR_dump_unit)/base_ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR_dump_unit)/base_ref.log; exit 1; }
	$(TOOL_ENV) $(SYNTH) ref --top dump_unit $(EQUIV_LIB_FLAGS_dump_unit) -o $(EQUIV_DIR_dump_unit)/in/reference.v \
	  $(EQUIV_SOURCES_dump_unit) $(EQUIV_RTL_dump_unit) > $(EQUIV_DIR_dump_unit)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR_dump_unit)/reference.log; exit 1; }
	$(TOOL_ENV) $(SYNTH) --top dump_unit $(EQUIV_LIB_FLAGS_dump_unit) --registers keep --same-polarity \
	  --stages $(EQUIV_DIR_dump_unit)/in/stages --threads $(SYNTH_THREADS) -o $(EQUIV_DIR_dump_unit)/in/dump_unit.v \
	  $(EQUIV_SOURCES_dump_unit) $(EQUIV_RTL_dump_unit) > $(EQUIV_DIR_dump_unit)/synth.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR_dump_unit)/synth.log; exit 1; }
	$(call module_equiv,$(EQUIV_DIR_dump_unit),against_base,base.v,dump_unit.v,dump_unit,$(EQUIV_LIBS_dump_unit),clk,\
	  echo "mode: reset"; echo "reset: {rst_n: 0}"; echo "reset_cycles: 2";)
	$(call module_equiv,$(EQUIV_DIR_dump_unit),against_reference,reference.v,dump_unit.v,dump_unit,$(EQUIV_LIBS_dump_unit),clk,\
	  echo "mode: replace";)

# The proof against the base must find the difference in a copy of the dump
# unit whose carry selects the wrong upper sum.
EQUIV_CASE_DIR_dump_unit = $(EQUIV_BUILD)/tests/equiv_dump_unit

test-equiv-dump_unit: $(TECH_TCL)
	rm -rf $(EQUIV_CASE_DIR_dump_unit)
	mkdir -p $(EQUIV_CASE_DIR_dump_unit)
	sed 's/bin_carry ? bin_high_carried : bin_high/bin_carry ? bin_high : bin_high_carried/' \
	  rtl/tile/dump_unit.sv > $(EQUIV_CASE_DIR_dump_unit)/dump_unit.sv
	! cmp -s rtl/tile/dump_unit.sv $(EQUIV_CASE_DIR_dump_unit)/dump_unit.sv
	! $(MAKE) --no-print-directory equiv-dump_unit EQUIV_RTL_dump_unit=$(EQUIV_CASE_DIR_dump_unit)/dump_unit.sv \
	  EQUIV_DIR_dump_unit=$(EQUIV_CASE_DIR_dump_unit)/equiv
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_CASE_DIR_dump_unit)/equiv/against_base.log
