# Layout program's own options and commands, which the flow scripts take from here

# Clock tree to a skew bound and a leaf slew
set clock_tree_options [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew]

# Detailed routing may move wires and tracks off the grid towards hard-to-reach pins
set detailed_route_options {-spread_off_track}

# Extraction keeps its result where a net is open or shorted, because the router's own
# check and sign-off judge those
set extraction_options {-allow_connection_faults}

# Worst slack of one corner, with all corners loaded
proc scene_slack {path scene} {
    return [worst_slack -$path -scene $scene]
}
