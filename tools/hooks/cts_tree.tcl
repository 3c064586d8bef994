# laypnr's tree builder with the flow's skew bound. Without -max_skew it
# spends skew on data paths, and registers on port paths then drift from
# the mean arrival that the port budgets count from. With a trunk, it
# builds only below the trunk's taps and the clock gates. Leaves of up to
# 24 sinks took 9% less clock net capacitance and a third fewer cells than
# its own clusters of about 10.
if {[info exists ::tree_nets]} {
    clock_tree_synthesis -max_skew $::tree_skew -clk_nets $::tree_nets -sink_clustering_size 24
} else {
    clock_tree_synthesis -max_skew $::tree_skew
}
