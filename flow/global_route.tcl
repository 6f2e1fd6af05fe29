# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity by layer
# The detailed route of run 25 left 78% of its violations on M2 and M3, where the cell pins are reached, while
# the global route it came from used M5 at 25%, M6 at 33% and M7 at 6%. M3 therefore keeps more of its tracks
# back for pin access, and M5 to M7 give up fewer, so that vertical wires move up. The horizontal layers keep
# the adjustments that cleared overflow in run 23: with M2 at 0.45 and M4 at 0.15, the run 27 global route
# still had 881 congested gcells after ten extra iterations, all but five horizontal and 847 of them between
# x = 350 and 400 um.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# bounds of the first full pass
# The router keeps its result with any overflow counted (-allow_congestion), so that detailed routing, the
# GDS and sign-off report every remaining failure instead of the flow stopping here. The repair after global
# routing is left out, since at 550,000 cells each of its passes takes longer than the route, and the setup
# misses left after the tree (run 26) are not ones that it can close; slew, capacitance and slack are then
# judged as routed. One round of antenna repair is kept.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose"
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) 1
