# FLOORPLAN
set utilization 0.56
set aspect_ratio 1.5
set core_margin 1.08          ;# die edge to core, four rows
set die_size {134.460 89.640}  ;# frozen with the RTL: 1.5:1 at 55.3% of the full-scan cells and macros
set bin_sram fakeram_256x64
set context_sram fakeram7_128x64
set macro_halo 2.0
set macro_targets {
    fakeram_256x64  R0 east
    fakeram7_128x64 MY {west north}
}

# PINS
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_spacing_tracks 4
set replay_pins_start 2.0     ;# from the west end of the south edge
set control_pins_gap 4.0      ;# between the clock pin and the reset and scan pins
set command_pins_gap 2.0      ;# between the event pins and the bin SRAM column
set pin_sides {
    rpl_*      south
    clk_core   south
    rst_core_n south
    scan_*     south
    test_mode  south
    cmd_*      north
    evt_*      north
}

# POWER
set tap_distance 25
set core_pin_layer M6
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4

# SCAN
set nonscan_modules {rst_sync cdc_sync}
set async_clear_pins {RESETN SETN}
set clock_gate_cells ICG*
set scan_tie_cell TIELOx1_ASAP7_75t_R
set scan_tie_pin L
set max_chain_length 600

# PLACEMENT
set routing_layers M2-M6
set place_density 0.65
set cell_padding 1            ;# sites each side
set pin_keepout 3.0           ;# soft strip beside the SRAM pin edges
set max_utilization 0.72

# SPARE CELLS
set spare_groups 32           ;# of ten cells, about 1% of the placed cells

# CLOCK TREE
set timing_corners {ss tt ff}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set sram_clock_buffer BUFx12_ASAP7_75t_R   ;# one for each SRAM clock pin

# REPAIR
set port_buffer BUFx4_ASAP7_75t_R
set setup_margin 10           ;# ps, at 1 GHz
set hold_margin 10            ;# ps
set slew_margin 20            ;# percent below the library's limits
set cap_margin 20             ;# percent

# ROUTING
set clock_routing_layers M4-M6
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
