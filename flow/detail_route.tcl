# first round
# The flow's own detailed route is the first round, and it stops after the router's first iteration (the router
# counts from 0 and runs the last one named). The first iteration took 3 h 27 min at 14 threads and left 314,591
# violations (run 25), so the rounds after it go on from the database that each writes (flow/route_round.tcl).
# Antenna repair is left out here, since each of its passes routes again.
set ::env(DETAILED_ROUTE_END_ITERATION) 0
set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 1

# access points
# The global route step has already run the router's pin access and kept the access points in the
# database, so the router takes them from there (-no_pin_access) instead of spending another 55 minutes at
# 8 threads on them. The flow drops its own argument list when this one is set, so the iteration bound is
# repeated here.
set ::env(DETAILED_ROUTE_ARGS) "-no_pin_access -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1"
