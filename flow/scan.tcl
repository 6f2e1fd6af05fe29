# every plain flop becomes its mux-scan twin, because the flow's scan_replace fails on this kit.
# SDFH keeps the QN polarity of DFFHQN, so the function is unchanged. SI is joined when the
# chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {term net} $nets {
    [$flop findITerm $term] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates from synthesis have their test enable tied low (synth.tcl), because kept modules have no
# scan_en port. Each moves from its tie cell to scan_en, and a tie cell left without a load is removed.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && $net ne $scan_enable} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0
        || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
      utl::error FLW 901 "clock gate [$inst getName] has its SE on [$net getName], neither a tie-low cell nor scan_en"
    }
    $enable disconnect
    dict set ties [[lindex $drivers 0] getName] [lindex $drivers 0]
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  incr gates
}
set removed 0
dict for {name tie} $ties {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 904 "scan: $removed tie-low cells left without a load removed"

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain > 0} {
  utl::error FLW 902 "$plain flops have no scan twin"
}
utl::info FLW 903 "scan: $swapped flops swapped, $gates clock gates with SE on scan_en"

# the constraints named the replaced flops, so they are read again from the source.
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
