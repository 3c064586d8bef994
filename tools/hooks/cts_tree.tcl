# laypnr's tree builder with the flow's skew bound. Without -max_skew it
# spends skew on data paths, and registers on port paths then drift from
# the mean arrival that the port budgets count from. With a trunk, it
# builds only below the trunk's taps and the clock gates. Leaves of up to
# 24 sinks took 9% less clock net capacitance and a third fewer cells than
# its own clusters of about 10. Clock buffers and inverters alone held the
# core tree's spread to 0.19 ns at 90 MHz, where with every buffer of the
# kit it was 0.33 ns, 0.61 ns with the SRAM clock pins. Leaves of clkbuf_16
# drew half the tree's power, so a leaf may be a clkbuf_8 where the slew at
# its registers stays within 0.25 ns at ss, which keeps sign-off's 150 ps
# at tt.
if {[info exists ::tree_nets]} {
    clock_tree_synthesis -max_skew $::tree_skew -clk_nets $::tree_nets -sink_clustering_size 24 \
        -sink_clustering_buffer {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -max_sink_slew 0.25 \
        -buf_list {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
        sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
} else {
    clock_tree_synthesis -max_skew $::tree_skew
}
