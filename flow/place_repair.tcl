# setup repair on the global placement, ahead of legalization
# The synthesized netlist drives large loads with small cells (a lane control bit took 159 ps to its output and
# a clamp select 475 ps to fan out in run 15), and the flow repaired only design rules before the tree. On the run
# 15 placement a repair of the worst 5% of the failing endpoints took the worst slack from -490.8 to -229.8 ps in
# ten minutes, and a second one over all of them to -101.9 ps in 41 more (run 16).
source $::env(PLATFORM_DIR)/setRC.tcl

# Func holds scan_en at 0 and shift times it against the 10 ns scan clock, which sign-off checks. The flow's
# constraints leave it free so that repair buffers its net, so its paths are taken out here, as after the tree.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
