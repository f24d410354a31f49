source [file join [file dirname [info script]] common.tcl]

# LAYOUT
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
if {$block eq "l2c_corr"} {
    read_lef $tile_views/corr_tile.lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the extractor
# takes it from there. The values are those of the estimates, set in ohms.
set file [open $RC_TCL]
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
close $file

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
