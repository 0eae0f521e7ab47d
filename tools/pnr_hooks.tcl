# laypnr hooks for the layout scripts

# Build the clock trees within a skew bound
# The tree builder spends skew on data paths unless -max_skew bounds it.
proc build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Repair setup on the failing paths alone
# Before routing, setup repair otherwise resizes every cell together, for area as much as
# for slack, and swaps up to a quarter of them to another threshold voltage.
proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Repair timing on the extracted routes
# Each round extracts, sizes and buffers, routes the touched nets again and extracts once more,
# and a round that loses slack is taken back.
proc repair_routed {setup_margin hold_margin extract_args route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args
}
