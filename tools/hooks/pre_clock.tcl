# The tree builder spends skew on timing unless it is bounded.
lappend clock_tree_options -max_skew 0.15
