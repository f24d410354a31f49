# RESET-DOMAIN NETLIST
# $(call reset_domains_netlist,TOP,FILES,FOLDER) synthesizes the RTL flat and
# writes FOLDER/TOP.json (the netlist), FOLDER/TOP_cells.json (a model of each
# library cell in generic gates) and FOLDER/TOP_removed.txt (every register
# bit of the RTL and whether it kept its flop).
reset_domains_netlist = RESET_DOMAINS_TOP=$(1) RESET_DOMAINS_RTL="$(2)" RESET_DOMAINS_DIR=$(3) \
                        TECH_TCL=$(TECH_TCL) SYNTH_THREADS=$(SYNTH_THREADS) \
                        $(TOOL_ENV) $(SYNTH) tools/reset_domains.tcl > $(3)/$(1).log 2>&1 \
                        || { tail -n 20 $(3)/$(1).log; exit 1; }
