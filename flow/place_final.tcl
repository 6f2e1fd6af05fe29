# setup repair on the legal placement
# Legalization moves cells that the repair before it sized for their spot, and it lost 67.5 ps on one endpoint
# in run 19. On the legal run 19 placement a second repair took every lane endpoint from as low as -60 ps to
# above -11 ps (run 19c), but a full legalization after it then moved the advance enable's cells again and
# lost 47 ps there. Here only the cells that the repair added or resized move in the legalization after it.
estimate_parasitics -placement
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The same 50 ps margin as the first repair (place_repair.tcl), which the tree's skew takes up later.
repair_timing -setup -setup_margin 50 -repair_tns 100

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
utl::info FLW 936 "second repair: [llength $held] cells held, the cells it added or resized legalized"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

source [file join [file dirname [info script]] supplies.tcl]
