# CLOCK WIRES
# The platform's clock wire values (51 ohm/um) are far above those of M5,
# which carries the tree.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The SRAM clock pins leave the net while the tree is built. Left on it, they
# get a macro tree of their own, which clocks them well before the registers.
set clock_net [[ord::get_db_block] findNet clk_core]
set sram_clock_pins {}
foreach inst [concat [macros_of $bin_sram] [macros_of $context_sram]] {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
}

# TREE
# A buffer tree from clk_core in the middle of the south edge
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
hang_on_register_tree $clock_net $sram_clock_pins $sram_clock_buffer
