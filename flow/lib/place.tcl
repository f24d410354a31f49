source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/reports.tcl

load_stage 3_1_gpl
read_constraints
set_dont_use $DONT_USE
set_routing_layers -signal $routing_layers

# SPARE CELLS
# Groups for metal-only ECOs go in after global placement, before the
# chains, which leave them out.
source $flow_dir/lib/spares.tcl

# SCAN STITCHING
# Chains are stitched by location after this first global placement.
source $flow_dir/lib/scan_stitch.tcl

# DESIGN REPAIR
# The func SDC holds scan_en and test_mode by case analysis, under which
# repair leaves their nets alone. They are freed for this step so that both
# get a buffer tree.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

save_stage 3_place 1

stage_reports 3_place
