source [file join [file dirname [info script]] common.tcl]

read_views ss
read_verilog [setting FLOW_NETLIST $block_dir/synth/$block.v]
link_design $block

source $flow_dir/$block/floorplan.tcl

# POWER GRID
source $flow_dir/$block/pdn.tcl

# Every supply pin must be on its net, and each net in one piece.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 1_floorplan 1
tee -file $report_dir/1_floorplan_area.rpt {report_design_area}
