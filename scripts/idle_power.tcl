suppress_message STA 1212
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_db $::env(CHECK_ODB)

# a routed database brings its extracted parasitics and a built clock tree
if {$::env(CHECK_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
  puts "parasitics extracted, from $::env(CHECK_SPEF); clocks propagated"
} else {
  read_sdc $::env(CHECK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement; clocks ideal"
}

# OpenSTA propagates activity through an ICG as through an AND gate, so every toggle of the enable adds
# edges to the gated clock (an enable with duty 1 gave more than the clock itself). The latch lets no such
# edge through: a gated clock pulses once in each cycle that its enable is high, whatever the enable
# does in between. Each gate output is therefore given its parent clock's activity times the probability
# that the gate is open, roots first, and the trees below follow from it.
# the clock gate above a pin of the tree, or the clock port where none is
proc clock_source {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "clock pin [get_full_name $pin] is not connected"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        error "no driver for the clock of [get_full_name $pin]"
      }
      return [list port [get_full_name $port]]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [list gate [get_full_name $cell]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "clock of [get_full_name $pin] comes from [get_full_name $cell] ($master)"
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

proc gate_open_probability {gate} {
  set open 1.0
  foreach pin_name {ENA SE} {
    set activity [get_property [get_pins [get_full_name $gate]/$pin_name] activity]
    if {[llength $activity] != 3 || ![string is double -strict [lindex $activity 1]]} {
      error "no activity on [get_full_name $gate]/$pin_name: $activity"
    }
    set open [expr {$open * (1.0 - [lindex $activity 1])}]
  }
  return [expr {1.0 - $open}]
}

proc gated_clock_activity {name} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates] == 0} {
    error "no clock gates found"
  }

  # read every enable before the first gate output is set
  array set open {}
  array set source {}
  foreach gate $gates {
    set key [get_full_name $gate]
    set open($key) [gate_open_probability $gate]
    set source($key) [clock_source [get_pins $key/CLK]]
  }

  # activity in transitions a period of the gate's own clock, 2 at a free clock
  array set activity {}
  array set clock {}
  foreach key [array names open] {
    set chain {}
    set gate $key
    while {![info exists activity($gate)]} {
      lassign $source($gate) kind source_name
      lappend chain $gate
      if {$kind eq "port"} {
        break
      }
      set gate $source_name
    }
    if {[info exists activity($gate)]} {
      set above $activity($gate)
      set root_clock $clock($gate)
    } else {
      set above 2.0
      set root_clock ""
      foreach candidate [all_clocks] {
        if {[lsearch -exact [get_full_name [get_property $candidate sources]] [lindex $source($gate) 1]] >= 0} {
          set root_clock $candidate
        }
      }
      if {$root_clock eq ""} {
        error "no clock on the port [lindex $source($gate) 1] above [lindex $chain end]"
      }
    }
    foreach gate [lreverse $chain] {
      set above [expr {$above * $open($gate)}]
      set activity($gate) $above
      set clock($gate) $root_clock
    }
  }
  foreach key [array names activity] {
    set_power_activity -pins [get_pins $key/GCLK] -clock $clock($key) -activity $activity($key) \
      -duty [expr {$activity($key) / 4.0}]
  }

  set roots {}
  foreach key [lsort [array names activity]] {
    if {[lindex $source($key) 0] eq "port" && [string match u_cg_* $key]} {
      lappend roots [format "%s %.3f" $key $open($key)]
    }
  }
  puts "$name gated clocks: [llength $gates] gates, open fraction of the root gates: [join $roots {, }]"
}

# standard cells alone: the total less macros and pads
proc standard_cell_power {name activity} {
  read_saif -scope top $activity

  # func holds scan_en low by case analysis, which the activity propagation does not read, so every
  # clock gate's test enable would be taken as open half the time
  set_power_activity -input_ports [get_ports scan_en] -activity 0.0 -duty 0.0
  gated_clock_activity $name
  report_activity_annotation
  report_power
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set cells [expr {$total - $macro - $pad}]
  puts [format "%s standard-cell power %.3f mW (macros %.3f mW left out)" $name [expr {$cells * 1e3}] [expr {$macro * 1e3}]]
  return $cells
}

set busy [standard_cell_power busy $::env(BUSY_ACTIVITY)]
set idle [standard_cell_power idle $::env(IDLE_ACTIVITY)]
if {$busy <= 0.0} {
  puts "FAIL idle power: no sustained-workload power"
  exit 1
}
set ratio [expr {100.0 * $idle / $busy}]
if {$ratio <= 15.0} {
  puts [format "PASS idle power: %.2f%% of the sustained-workload figure, at most 15%%" $ratio]
} else {
  puts [format "FAIL idle power: %.2f%% of the sustained-workload figure, above 15%%" $ratio]
  exit 1
}
