# options of the router's own for the B0 layout, read by flow/b0.mk and flow/route_eco.tcl

# the tree builder balances for skew alone, without looking at the data paths
export DLMAP_CTS_SKEW_ONLY = -no_timing

# the routed-database ECO evens out the clock tree with this hook
export DLMAP_ECO_CLOCK_TREE = $(abspath tools/hooks/clock_tree_routed.tcl)
