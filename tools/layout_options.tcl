# Layout tool options

# Options that the layout tool adds to OpenROAD's commands. The stage scripts in flow/ append these lists to the
# commands named, and an OpenROAD that lacks them can be given empty lists here.

# Bound the tree's skew, which the builder otherwise spends on data paths
set clock_tree_options [list -max_skew $clock_max_skew]

# Change only the cells of failing paths on a routed design
set eco_setup_options {-few_cells}
set eco_hold_options {-hold_missed_only}

# Swap threshold voltages alone on a routed design, with no moves and no rebuilt logic
set swap_options {-sequence vt_swap -skip_cell_moves -skip_remap}
