source [file join [file dirname [info script]] common.tcl]

set stage [setting FLOW_STAGE 3_1_gpl]
load_stage $stage
write_verilog [setting FLOW_NETLIST_OUT $pnr_dir/$stage.v]
