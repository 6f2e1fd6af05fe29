# setup repair on the global placement, ahead of legalization
# The synthesized netlist drives large loads with small cells (a lane control bit took 159 ps to its output and
# a clamp select 475 ps to fan out in run 15), and the flow repaired only design rules before the tree. On the run
# 15 placement a repair of the worst 5% of the failing endpoints took the worst slack from -490.8 to -229.8 ps in
# ten minutes, and a second one over all of them to -101.9 ps in 41 more (run 16).
source $::env(PLATFORM_DIR)/setRC.tcl

# scan enable
# The flow's constraints leave scan_en free so that repair_design buffers its net. Its setup paths are taken
# out of repair here and again after the tree, since against the func clock its 66,000 loads would set the
# worst endpoints, while shift gives it 70% of the 10 ns scan period. Its hold paths stay timed for the hold
# repair after the tree, since a hold check does not depend on the period and so is the same in shift.
set_false_path -setup -from [get_ports scan_en]

# port buffers beside their pins
# A port has no slew limit, so repair_design left the wire from a port buffer to its pin unbuffered
# wherever placement put the buffer beside its register (67 fF and 992 ps of slew at level_data[83] in
# run 16). With the buffer at its pin, the long wire lies between two cells, where repair_design sees it.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}

# root cells, held at the clk pin through global placement (flow/fences.tcl)
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 974 "$released cells held at the clk pin released"

# The detailed placement step sets no dont-use list of its own, and the setup repair of run 16 put 239
# cells of the flow's list into the design. The list is set here for both repairs.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design

# Placement repaired to 0 ps in run 27 and the tree of run 26 then left 6,270 endpoints below 0, most within
# 47 ps, from the skew inside the large branches (up to 161.6 ps). The repair therefore aims 50 ps above 0.
set setup_margin 50
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Setup repair can leave a chain of single-load rebuffer cells on a loop it could not mend: 32 of them in
# series on the output buffer's spare count set the worst slack of run 19 (-127.8 ps, +145.1 ps without them).
# Such chains of four or more are removed and the repair runs again. remove_buffers is given the names,
# since with no names it strips every buffer.
proc next_rebuffer {inst} {
  set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} {
    return NULL
  }
  set next [[lindex $loads 0] getInst]
  return [expr {[string match *rebuffer* [$next getName]] ? $next : "NULL"}]
}

set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]
      && [next_rebuffer [$driver getInst]] eq $inst} {
    continue
  }
  set chain [list [$inst getName]]
  for {set next [next_rebuffer $inst]} {$next ne "NULL"} {set next [next_rebuffer $next]} {
    lappend chain [$next getName]
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
  }
}
utl::info FLW 934 "[llength $chained] rebuffer cells in chains of four or more"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
