# bounds of the first full pass
# Detailed routing stops after its first iteration of search and repair (the router counts from 0 and runs the
# last one named), with the violations it has left counted in its report and in sign-off, and antenna repair
# after it is left out; each round of that repair routes again. The first iteration took 3 h 27 min at 14
# threads and left 314,591 violations (run 25). The second ran with about 40% of the router's memory in swap,
# and its serial steps, which visit the whole design, kept the router on one thread waiting for swap, so after
# an hour it had done a tenth of its work (run 25).
set ::env(DETAILED_ROUTE_END_ITERATION) 0
set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 1

# access points
# The global route step has already run the router's pin access and kept the access points in the
# database, so the router takes them from there (-no_pin_access) instead of spending another 55 minutes at
# 8 threads on them. The flow drops its own argument list when this one is set, so the iteration bound is
# repeated here.
set ::env(DETAILED_ROUTE_ARGS) "-no_pin_access -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1"
