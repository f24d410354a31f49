# FLOORPLAN
set aspect_ratio 2.0
set core_margin 1.08          ;# die edge to core, four rows
set tile_master corr_tile
set buffer_sram fakeram7_256x256
set loop_sram fakeram7_128x64
set macro_halo 2.0
set sram_channel 15.0         ;# between the two SRAM columns, pin edges facing
set replay_column 10.0        ;# between the east SRAM column and the tiles
set tile_channel_horizontal 10.0
set tile_channel_vertical 6.0
set margin_north 8.0          ;# rows for the repeaters of cmd_ and evt_
set margin_south 8.0
set east_width 45.0           ;# loop engine, event router, FIFO and aid input
set aspect_ratio 2.0          ;# held by the check, the outline follows the arrangement
set macro_targets {
    u_tile0          R0 {}
    u_tile1          R0 {}
    u_tile2          MX {}
    u_tile3          MX {}
    fakeram7_256x256 MY west
    fakeram7_256x256 R0 {}
    fakeram7_128x64  R0 {east north}
}

# PINS
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_sides {
    smp_*      west
    clk_smp    west
    rst_smp_n  west
    ring_*     west
    clk_ring   west
    rst_ring_n west
    aid_*      east
    meas_*     east
    clk_core   south
    rst_core_n south
    scan_*     south
    test_mode  south
}

# POWER
set tap_distance 25
set core_pin_layer M9
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set mesh_width 1.6            ;# M8 and M9
set mesh_pitch 21.6
set tile_m7_pitch 5.4         ;# over the tiles, twice the core's density
set tile_m8_pitch 10.8
set m6_m7_cut_pitch 0.078     ;# V6 spacing of the kit's deck
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3      ;# kOhm per um at minimum width, from the extraction rules
set m9_resistance 8.9e-3

# SCAN
set nonscan_modules {rst_sync cdc_sync}
set async_clear_pins {RESETN SETN}
set clock_gate_cells ICG*
set scan_tie_cell TIELOx1_ASAP7_75t_R
set scan_tie_pin L
set max_chain_length 600

# PLACEMENT
set routing_layers M2-M7
set place_density 0.60
set cell_padding 1
set max_utilization 0.80
set routing_column_cells {u_replay.rpl_data*}          ;# replay bus register
set sram_channel_cells {u_buffer.* u_buf_writer.g_slot*} ;# bank output and write registers

# SPARE CELLS
set spare_groups 28           ;# of ten cells, about 1% of the placed cells

# CLOCK TREE
set timing_corners {ss tt ff}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set sram_clock_buffer BUFx12_ASAP7_75t_R   ;# one for each SRAM clock pin
set trunk_buffer BUFx16f_ASAP7_75t_R       ;# every buffer of the tile trunk
set delay_buffer BUFx2_ASAP7_75t_R         ;# steps that balance tiles and registers
set max_delay_cells 12
set balance_tolerance 5.0     ;# ps

# REPAIR
set port_buffer BUFx4_ASAP7_75t_R
set setup_margin 10           ;# ps, at 1 GHz
set hold_margin 10            ;# ps
set slew_margin 20            ;# percent below the library's limits
set cap_margin 20             ;# percent

# ROUTING
set clock_routing_layers M4-M7
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
