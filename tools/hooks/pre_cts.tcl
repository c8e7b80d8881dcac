# Tree options that only laypnr's clock_tree_synthesis takes

# Without a bound the tree builder spends skew on setup paths, which moves the
# port registers off the mean arrival.
lappend cts_args -max_skew $skew_bound -max_slew $clock_slew_target
