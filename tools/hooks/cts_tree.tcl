# laypnr's tree builder with the flow's skew bound. Without -max_skew it
# spends skew on data paths, and registers on port paths then drift from
# the mean arrival that the port budgets count from.
clock_tree_synthesis -max_skew $::tree_skew
