# RELEASE 1.1
# SMP_OVERFLOW counts every entry lost to a full sample FIFO. The count moves
# from two bits carried in each FIFO entry to a 16-bit Gray count on clk_smp
# with a synchronizer into clk_core.
set eco_prefix eco_1_1
set eco_changed {u_buf_writer.overflow[*]}

# The new clk_smp flops are scan flops and take the place in chain 60 of the
# removed drops register.
set eco_scan_masters {u_smp_front.drop_gray* SDFHx1_ASAP7_75t_R}
set eco_scan_places {{u_smp_front.drops\[0\]$_DFFE_PP_} u_smp_front.drop_gray*}

# The synchronizer goes beside the register that it feeds, and the patch's
# cells keep two free sites on either side, in the crowded middle of the top.
set eco_near {u_buf_writer.u_drop_sync* u_buf_writer.overflow*}
set eco_padding 2
set eco_leaf_sinks 16
