# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which drop analysis refuses.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 between the macros, M7 straps over
# everything, and the M8 and M9 mesh on top, whose M9 straps are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $core_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
    -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 \
    -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.0 \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# TILE GRID
# Each tile draws its current through the M6 supply pins, so the tile grid
# lands M7 on them at a pitch of its own, with M8 between, to bound the run
# of current along each pin.
define_pdn_grid -name tiles -macro -cells $tile_master -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width $m7_strap_width -spacing 0.128 \
    -pitch $tile_m7_pitch -offset [expr {$tile_m7_pitch / 4}]
add_pdn_stripe -grid tiles -layer M8 -width $mesh_width -spacing 1.0 \
    -pitch $tile_m8_pitch -offset [expr {$tile_m8_pitch / 4}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8}
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRID
define_pdn_grid -name srams -macro -cells [list $buffer_sram $loop_sram] \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
