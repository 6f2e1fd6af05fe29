# routing round on the routed database
# One router iteration over the whole design takes most of a working session (run 27), and a session that
# ends stops the router with nothing saved. Each round is therefore a router call of its own on the database
# that the last round wrote, and that database is replaced only once the round ends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set round $::env(ROUTE_ROUND)
set report $::env(REPORTS_DIR)/5_2_route_round_$round.rpt
set start [clock seconds]
detailed_route -no_pin_access -droute_end_iter $::env(ROUTE_ROUND_END_ITERATION) -verbose 1 \
  -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log

# violations as the router reports them, one marker each
set violations 0
set markers [open $report]
while {[gets $markers line] >= 0} {
  if {[string match violation* [string trim $line]]} {
    incr violations
  }
}
close $markers

write_db $::env(RESULTS_DIR)/5_2_route_next.odb
file rename -force $::env(RESULTS_DIR)/5_2_route_next.odb $::env(RESULTS_DIR)/5_2_route.odb
set rounds [open $::env(REPORTS_DIR)/5_2_route_rounds.txt a]
puts $rounds "$::env(ROUTE_KEY) round $round: $violations violations, [expr {([clock seconds] - $start) / 60}] min"
close $rounds
