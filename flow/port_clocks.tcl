# port registers at the mean clock arrival
# The port budgets count from the mean register clock arrival, and sign-off holds the registers on port paths
# within 5% of the period of it. The tree builder balances whole branches, so a port register can sit anywhere
# in its branch's skew: on the run 27 tree the level output registers were clocked about 150 ps before the mean,
# and their hold mux on level_ready missed by 100.4 ps. Each early port register therefore takes its clock from
# a chain of buffers of its own below its leaf net, sized from the measured shortfall, and a second pass tops
# the chain up where the first fell short. A late register is only reported.
set block [ord::get_db_block]
set ::port_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_window 15e-12

# registers that a port reaches or that reach a port, by clock
set port_groups [dict create \
  clk {desc_valid desc_data[*] resid_valid resid_data[*] level_ready cost_ready
       desc_ready resid_ready level_valid level_data[*] cost_valid cost_data[*]} \
  hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hresp hrdata[*]}]

proc port_registers {patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

# latency at the slow corner of each register clock pin, and the mean, from the sign-off's own measure
proc port_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latency {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $corners slow]} {
      dict set latency [[$iterm getInst] getName] [dict get $corners slow]
    }
  }
  return [list $latency [dict get $means slow]]
}

# chain of buffers between a leaf net and some of its clock pins, at their centre
proc port_delay {iterms count name} {
  set block [ord::get_db_block]
  set xs [lmap iterm $iterms {[[$iterm getInst] getBBox] xMin}]
  set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set net [[lindex $iterms 0] getNet]
  for {set step 0} {$step < $count} {incr step} {
    set index 0
    while {[$block findInst clkport_${name}_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $::port_cell clkport_${name}_$index]
    set link [odb::dbNet_create $block clkportnet_${name}_$index]
    $link setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    set net $link
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

dict for {port_clock patterns} $port_groups {
  set registers [port_registers $patterns]
  foreach pass {1 2 3} {
    estimate_parasitics -placement
    lassign [port_latencies $port_clock] latency mean

    # early registers grouped by their leaf net, each group delayed by its median shortfall
    set groups {}
    set late 0
    set worst_early 0.0
    set worst_late 0.0
    foreach inst $registers {
      set offset [expr {[dict get $latency [$inst getName]] - $mean}]
      set worst_early [expr {min($worst_early, $offset)}]
      set worst_late [expr {max($worst_late, $offset)}]
      if {$offset < -$port_window} {
        set iterm [$inst findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] [list $iterm $offset]
      } elseif {$offset > 2 * $port_window} {
        incr late
      }
    }
    set early [tcl::mathop::+ 0 {*}[lmap {net members} $groups {llength $members}]]
    utl::info FLW 980 [format "port registers on %s, pass %d: %d registers, %d early in %d leaf groups, %d late,\
      offsets %.1f to %.1f ps from the mean of %.1f ps at SS" $port_clock $pass [llength $registers] $early \
      [dict size $groups] $late [expr {$worst_early * 1e12}] [expr {$worst_late * 1e12}] [expr {$mean * 1e12}]]
    # a pass that finds no early register changes nothing, so the passes after it would repeat it
    if {$pass == 3 || [dict size $groups] == 0} {
      break
    }

    set index 0
    dict for {net members} $groups {
      set offsets [lsort -real [lmap member $members {lindex $member 1}]]
      set shortfall [expr {-[lindex $offsets [expr {[llength $offsets] / 2}]]}]
      port_delay [lmap member $members {lindex $member 0}] [expr {max(1, round($shortfall / 24e-12))}] \
        ${port_clock}_${pass}_$index
      incr index
    }
  }
}
estimate_parasitics -placement
