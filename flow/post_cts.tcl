set block [ord::get_db_block]

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# BUFx12 chain between a branch root and its tree, spread along the way to the tree
proc insert_delay {root count} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set driver [$root getFirstOutput]
  set net [$driver getNet]
  set branch [regsub {^u_cg_} [lindex [split [$root getName] /] 0] {}]
  lassign [centre $root] start_x start_y
  set loads [$net getTermBBox]
  set index 0
  for {set step 1} {$step <= $count} {incr step} {
    while {[$block findInst clkdelay_${branch}_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $cell clkdelay_${branch}_$index]
    set link [odb::dbNet_create $block clkdelaynet_${branch}_$index]
    $link setSigType CLOCK
    set fraction [expr {double($step) / ($count + 1)}]
    $buffer setLocation [expr {round($start_x + $fraction * ([$loads xCenter] - $start_x))}] \
      [expr {round($start_y + $fraction * ([$loads yCenter] - $start_y))}]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $driver connect $link
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $net
    set driver [$buffer findITerm Y]
  }
}

# BUFx12 chain between a root clock gate, or another cell, and the net that clocks it, beside the cell
proc insert_delay_ahead {gate count {branch ""}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set input [$gate findITerm CLK]
  if {$input eq "NULL"} {
    set input [$gate findITerm A]
  }
  if {$branch eq ""} {
    set branch [regsub {^u_cg_} [lindex [split [$gate getName] /] 0] {}]
  }
  set location [$gate getLocation]
  set index 0
  for {set step 1} {$step <= $count} {incr step} {
    while {[$block findInst clkahead_${branch}_$index] ne "NULL" || [$block findNet clkaheadnet_${branch}_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $cell clkahead_${branch}_$index]
    set link [odb::dbNet_create $block clkaheadnet_${branch}_$index]
    $link setSigType CLOCK
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $input connect $link
  }
}

# a delay for a branch root, ahead of it, where the spine below can take it over
proc add_delay {root count} {
  insert_delay_ahead $root $count
}

# mean late arrival at the slow corner over a sample of the registers, or the SRAM clock pins, below a branch root
proc branch_mean {root} {
  set pins {}
  set pending [list [[$root getFirstOutput] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  set stride [expr {max(1, [llength $pins] / 300)}]
  set values {}
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    set paths [[lindex [[get_pins [lindex $pins $index]] vertices] 0] path_iterator rise max]
    set latest {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock prop)*" [$path tag]] && [lindex [split [$path tag]] 1] eq "slow" && \
          ($latest eq "" || [$path arrival] > $latest)} {
        set latest [$path arrival]
      }
    }
    $paths finish
    if {$latest ne ""} {
      lappend values $latest
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 958 "no clock arrival at the registers below [$root getName]"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# branch roots on the pin
# The tree builder balances every branch from the clk pin, so it puts chains of delay buffers between the pin
# and the root gates of the faster engines. Each root gate and the free-running branch buffer go back on the
# pin's own net, the buffers above them are removed, and each root gets as many buffers of the same cell
# instead. Behind a root gate only the repeaters that its wire to its tree needs go after the gate, one for
# every 60 um, and the rest stand ahead of it. The gate's enable comes from a register on the free tree at the
# full latency, and in run 19d, with every buffer after the gates, the gates' clock arrived 850 ps before that
# register's and the enable missed by 431.7 ps. Each buffer ahead of a gate moves its clock about 25 ps later.
set clk_net [$block findNet clk]
set branch_roots [lmap inst [$block getInsts] {
  expr {[string match {u_cg_*/u_icg} [$inst getName]] || [$inst getName] eq "clkbuf_free" ? $inst : [continue]}
}]
set top_buffers {}
set delays {}
foreach root $branch_roots {
  set input [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
  set count 0
  set driver [driver_of [$input getNet]]
  while {$driver ne "NULL"} {
    set buffer [$driver getInst]
    if {[string match *delaybuf_* [$buffer getName]]} {
      incr count
    }
    dict set top_buffers [$buffer getName] $buffer
    set inputs [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [driver_of [[lindex $inputs 0] getNet]]
  }
  dict set delays [$root getName] $count
  $input disconnect
  $input connect $clk_net
}
# the builder's dummy loads on those nets go with them
dict for {name buffer} $top_buffers {
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $top_buffers [$load getName]]} {
      continue
    }
    set load_output [$load getFirstOutput]
    if {$load_output ne "NULL" && [$load_output getNet] ne "NULL"} {
      utl::error FLW 955 "$name above the branch roots also drives [$load getName]"
    }
    dict set top_buffers [$load getName] $load
  }
}
dict for {name buffer} $top_buffers {
  set output [$buffer getFirstOutput]
  set output [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  odb::dbInst_destroy $buffer
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

set dbu [$block getDbUnitsPerMicron]
set added 0
set ahead 0
foreach root $branch_roots {
  $root setPlacementStatus PLACED
  set count [dict get $delays [$root getName]]
  if {[string match ICG* [[$root getMaster] getName]]} {
    lassign [centre $root] x y
    set loads [[[$root getFirstOutput] getNet] getTermBBox]
    set span [expr {(abs([$loads xCenter] - $x) + abs([$loads yCenter] - $y)) / double($dbu)}]
    set repeaters [expr {min($count, int($span / 60.0))}]
    insert_delay $root $repeaters
    insert_delay_ahead $root [expr {$count - $repeaters}]
    incr added $repeaters
    incr ahead [expr {$count - $repeaters}]
  } else {
    insert_delay_ahead $root $count
    incr ahead $count
  }
}
utl::info FLW 956 "[dict size $top_buffers] buffers above the branch roots removed,\
  $added delay buffers put after them and $ahead ahead of the root gates"

# SRAM clock branch
# The eight SRAM access gates get a branch of their own from the clk pin: a root buffer beside the pin, a chain
# north to a trunk buffer at the middle of the SRAM row, one buffer over each half of the row and one in the
# channel of each SRAM pair, which drives the two gates there. Every gate then sits at the same depth and at
# nearly the same wire length from the pin, and the branch balance below brings the mean of the eight SRAM
# clock pins to the registers' mean. Hanging the gates on leaves of the free tree missed three times
# (runs 14a to 14c): the leaves near the row are few, and the nearest one put four gates on one net.
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set branch_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc new_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# each access gate beside its SRAM's clock pin, sized up because the pin takes 25 fF
set gates {}
set srams 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set property [odb::dbStringProperty_find $sram clock_gate]
  if {$property eq "NULL"} {
    continue
  }
  set gate [$block findInst [$property getValue]]
  set gated_net [$block findNet [[odb::dbStringProperty_find $sram clock_net] getValue]]
  $gate swapMaster $strong_gate
  set pin [[$sram findITerm clk] getBBox]
  set macro [$sram getBBox]
  if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
    set x [expr {[$macro xMin] - $halo - [$strong_gate getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  $gate setLocation $x [expr {min([$pin yMin], [[$block getCoreArea] yMax] - [$strong_gate getHeight])}]
  [$sram findITerm clk] connect $gated_net
  lappend gates $gate
  incr srams
}
if {$srams != 8} {
  utl::error FLW 954 "$srams SRAMs taken off the clock before the tree, expected 8"
}

# the two gates of a pair share the channel between their SRAMs, so gates taken west to east pair up
set gates [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $gates]
set channels {}
foreach {west east} $gates {
  lassign [centre $west] west_x west_y
  lassign [centre $east] east_x east_y
  # across a channel, not across the back-to-back SRAMs of two pairs
  set gap [expr {($east_x - $west_x) / double($dbu)}]
  if {$gap < 50 || $gap > 150} {
    utl::error FLW 959 "SRAM gates [$west getName] and [$east getName] are $gap um apart, not across one channel"
  }
  lappend channels [list $west $east [expr {($west_x + $east_x) / 2.0}] [expr {min($west_y, $east_y) - 2 * $row_height}]]
}

# taps, halves and trunk, bottom up; the halves and the trunk stand in the rows below the SRAM row
set row_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]
set below_row [expr {$row_bottom - 2 * $row_height}]
set taps {}
set index 0
foreach channel $channels {
  lassign $channel west east x y
  set tap [new_clock_buffer clksram_tap_$index $branch_cell $x $y]
  [$west findITerm CLK] connect [[$tap findITerm Y] getNet]
  [$east findITerm CLK] connect [[$tap findITerm Y] getNet]
  lappend taps $tap
  incr index
}
set halves {}
foreach {first second} $taps side {0 1} {
  lassign [centre $first] first_x first_y
  lassign [centre $second] second_x second_y
  set half [new_clock_buffer clksram_half_$side $branch_cell [expr {($first_x + $second_x) / 2.0}] $below_row]
  [$first findITerm A] connect [[$half findITerm Y] getNet]
  [$second findITerm A] connect [[$half findITerm Y] getNet]
  lappend halves $half
}
lassign [centre [lindex $halves 0]] west_x west_y
lassign [centre [lindex $halves 1]] east_x east_y
set trunk [new_clock_buffer clksram_trunk $branch_cell [expr {($west_x + $east_x) / 2.0}] $below_row]
foreach half $halves {
  [$half findITerm A] connect [[$trunk findITerm Y] getNet]
}

# root beside the pin, on the pin's own net like the other branch roots, and a chain to the trunk with a
# buffer about every 60 um
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set sram_root [new_clock_buffer clkbuf_sram [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] \
  [expr {[$clk_box xMin] + 6 * $dbu}] [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]]
[$sram_root findITerm A] connect [$block findNet clk]
[$trunk findITerm A] connect [[$sram_root findITerm Y] getNet]
lassign [centre $sram_root] root_x root_y
lassign [centre $trunk] trunk_x trunk_y
set chain [expr {int((abs($trunk_x - $root_x) + abs($trunk_y - $root_y)) / (60.0 * $dbu))}]
insert_delay $sram_root $chain
utl::info FLW 951 "SRAM clock branch: root, $chain chain buffers, trunk, 2 halves, 4 taps, 8 gates"
lappend branch_roots $sram_root

# trunk rule
# The nets of the top of each tree get double width and spacing: nets that drive only buffers and gates,
# span more than 50 um, and lie at most three tree levels below the pin, where the delay buffers of a
# branch root and the spine count as no level. A first trial put 4,582 nets on the rule and global routing then took it off
# 774 of them (GRT-0273); a second, with every such net over 20 um at any depth, put 1,671 on it, and the
# router restarted its congestion loop for each net it took the rule off. Repair after the tree stopped on the
# builder's own rule (ODB-0445), so this rule is taken off for repair and put back after it.
create_ndr -name clock_trunk -spacing {*2} -width {*2}

proc trunk_rule {state} {
  set block [ord::get_db_block]
  foreach name $::trunk_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  set ::trunk_nets {}
  if {$state ne "on"} {
    return
  }
  set trunk_span [expr {50 * [$block getDbUnitsPerMicron]}]
  foreach root {clk hclk} {
    set pending [list [list [$block findNet $root] 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
          set output [[$inst getFirstOutput] getNet]
          set step [expr {[regexp {^clk(delay|ahead|spine)_} [$inst getName]] ? 0 : 1}]
          if {$output ne "NULL" && $depth + $step <= 3} {
            lappend pending [list $output [expr {$depth + $step}]]
          }
        } else {
          set leaf 1
        }
      }
      set box [$net getTermBBox]
      if {!$leaf && [driver_of $net] ne "NULL" && [$box dx] + [$box dy] > $trunk_span} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend ::trunk_nets [$net getName]
      }
    }
  }
}
set ::trunk_nets {}

# branch balance
# The builder's own delay estimate leaves the branch means up to 75 ps apart at SS. The mean arrival of a
# sample of each branch's registers is measured, and every faster branch gets more chain buffers ahead of its
# root, each of which adds about 24 ps at SS. A buffer added near a root where the wire is short
# adds less (eight on the SRAM branch added 126 ps in run 15), so later passes measure again and use the
# delay that each branch's own buffers gave. That measure is not taken below 16 ps a buffer: one buffer on the
# inverse column branch gave 7 ps, and the four that an 8 ps step then added gave 82 ps (run 16b).
# Each pass measures with the trunk rule in place, since the rule lowers the resistance of the longest clock
# nets. Without it the balance read the SRAM branch of run 15b 62 ps later than the routed widths give (run 16).
set totals {}
foreach pass {1 2 3} {
  trunk_rule on
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach root $branch_roots {
    dict set means [$root getName] [branch_mean $root]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name mean} $means {
    set step 24e-12
    if {$pass > 1 && [dict get $totals $name] > 0} {
      set step [expr {max(16e-12, ($mean - [dict get $start_means $name]) / [dict get $totals $name])}]
    }
    set count [expr {round(($latest - $mean) / $step)}]
    add_delay [$block findInst $name] $count
    if {$pass == 1} {
      dict set start_means $name $mean
      dict set totals $name 0
    }
    dict incr totals $name $count
    utl::info FLW 957 "pass $pass, $name: branch mean [format %.0f [expr {$mean * 1e12}]] ps at SS,\
      $count more delay buffers of [format %.0f [expr {$step * 1e12}]] ps"
  }
}

# delay spine
# Every branch leaves the clk pin through a chain of its own, so a path between two branches shares only the
# pin, and the 5% derate of each mode then takes about a tenth of the whole insertion delay from it (run 30:
# the worst setup path, from the forward transpose registers to their SRAM, had 0 ps of clock reconvergence
# credit across 815 and 953 ps of clock). The chains ahead of the roots are therefore replaced by one spine
# with a tap at each chain's length, so that two branches share the spine up to the shorter one. A balance
# pass after it measures again, since the pin's net then drives three loads instead of thirteen.
proc chain_ahead {root} {
  set input [$root findITerm CLK]
  if {$input eq "NULL"} {
    set input [$root findITerm A]
  }
  set chain {}
  set driver [driver_of [$input getNet]]
  while {$driver ne "NULL" && [string match clkahead_* [[$driver getInst] getName]]} {
    set chain [linsert $chain 0 [$driver getInst]]
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return [list $input $chain]
}
proc build_spine {roots} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set chains [lmap root $roots {chain_ahead $root}]
  set longest [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]
  set location [[$block findInst clkbuf_free] getLocation]
  set taps [list [$block findNet clk]]
  for {set step 1} {$step <= $longest} {incr step} {
    set buffer [odb::dbInst_create $block $cell clkspine_$step]
    set net [odb::dbNet_create $block clkspinenet_$step]
    $net setSigType CLOCK
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $taps end]
    [$buffer findITerm Y] connect $net
    lappend taps $net
  }
  foreach chain $chains {
    lassign $chain input buffers
    $input disconnect
    set outputs [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    $input connect [lindex $taps [llength $buffers]]
  }
  utl::info FLW 983 "delay spine of $longest buffers, taps at [join [lsort -integer [lmap chain $chains {llength [lindex $chain 1]}]] {, }]"
}
build_spine $branch_roots
foreach pass {4 5} {
  trunk_rule on
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach root $branch_roots {
    dict set means [$root getName] [branch_mean $root]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name mean} $means {
    set count [expr {round(($latest - $mean) / 24e-12)}]
    add_delay [$block findInst $name] $count
    utl::info FLW 957 "pass $pass, $name: branch mean [format %.0f [expr {$mean * 1e12}]] ps at SS,\
      $count more delay buffers of 24 ps"
  }
}

# port budgets count from the mean register clock arrival, which is known only now.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)

# scan enable
# Setup from scan_en is taken out of repair, as in the placement repair: left timed against the func clock,
# its 66,000 loads made the worst 97,000 setup endpoints (-3,976 ps), while shift gives it 70% of the 10 ns
# scan period. Hold from scan_en to the SE pins is repaired, since the hold check is the same in shift.
set_false_path -setup -from [get_ports scan_en]

# scan chains by clock leaf, before repair sees their shift paths
source [file join [file dirname [info script]] scan_reorder.tcl]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# enable register, clocked early
# The root gates' clocks arrive 340 to 670 ps before the free registers' (run 21), so the register of their
# enable, clocked with the free registers, has the period less the depth of the deepest gated tree for its
# path to the gates. In run 21 that path missed by 166.1 ps at inv_col. The register therefore gets a chain of
# buffers of its own from the clk pin, which clocks it earlier by half the difference between its input's slack
# and the gates' worst enable slack. It is never clocked before the latest gate, so that no gate sees the
# enable change at its own edge. The chain shares less of the tree with the register's inputs than the free
# branch did, so the input loses more than the shift: in run 24 a chain aimed at the arrival left the input at
# -40.8 ps and the gates at +43.2 ps. The first pass therefore builds four fifths of the chain, and a second
# adds buffers until the two slacks are about equal.
proc setup_slack {pin} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
  if {$path eq ""} {
    utl::error FLW 976 "no timed path to $pin"
  }
  return [get_property $path slack]
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set enable_registers [lmap inst [$block getInsts] {
  expr {[string match adv_en* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $enable_registers] != 1} {
  utl::error FLW 975 "[llength $enable_registers] root gate enable registers adv_en*, expected one"
}
set enable_register [lindex $enable_registers 0]
set enable_name [$enable_register getName]
set gate_names [lmap root $branch_roots {expr {[string match ICG* [[$root getMaster] getName]] ? [$root getName] : [continue]}}]
sta::worst_slack_cmd max
set gate_slack [tcl::mathfunc::min {*}[lmap gate $gate_names {setup_slack $gate/ENA}]]
set input_slack [setup_slack $enable_name/D]
set free_arrival [clock_arrival $enable_name/CLK]
set latest_gate [tcl::mathfunc::max {*}[lmap gate $gate_names {clock_arrival $gate/CLK}]]
set shift [expr {min(($input_slack - $gate_slack) / 2.0, $free_arrival - $latest_gate)}]
if {$shift > 24} {
  set clock_input [$enable_register findITerm CLK]
  $clock_input disconnect
  $clock_input connect $clk_net
  set pin_arrival [clock_arrival clkbuf_free/A]
  set count [expr {max(1, int(0.8 * ($free_arrival - $shift - $pin_arrival) / 24.0))}]
  insert_delay_ahead $enable_register $count enable
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [clock_arrival $enable_name/CLK]
  set step [expr {max(16.0, ($arrival - $pin_arrival) / $count)}]
  set gate_now [tcl::mathfunc::min {*}[lmap gate $gate_names {setup_slack $gate/ENA}]]
  set input_now [setup_slack $enable_name/D]
  set more [expr {min(max(0, round(($gate_now - $input_now) / (2.0 * $step))), int(($free_arrival - $arrival) / $step))}]
  insert_delay_ahead $enable_register $more enable
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  utl::info FLW 977 [format "enable register: gates' enable slack %.1f ps and its input's %.1f ps with the free\
    clock; clocked %.1f ps earlier by %d buffers from the clk pin, now %.1f and %.1f ps" $gate_slack $input_slack \
    [expr {$free_arrival - [clock_arrival $enable_name/CLK]}] [expr {$count + $more}] \
    [tcl::mathfunc::min {*}[lmap gate $gate_names {setup_slack $gate/ENA}]] [setup_slack $enable_name/D]]

  # scan path out of the early register
  # The register now launches its scan output well before the next flop of its chain is clocked (267 ps at SS
  # in run 24), and the hold repair of run 24 kept that one input as its worst endpoint through all its
  # iterations, so it never reached the residual buffer's misses behind it. The scan input after the register
  # therefore gets a delay of its own first. Run alone on the run 24 database, this block with twelve BUFx2 left
  # that input at +87.0 ps at SS and +2.1 ps at FF, with 464.4 ps of setup slack, so it puts in fourteen.
  set delay_count 0
  foreach flop [reorder_si_loads [[$enable_register findITerm QN] getNet]] {
    set scan_input [get_pins -quiet "[$flop getName]/SI"]
    if {$scan_input eq ""} {
      utl::error FLW 978 "scan input of [$flop getName] not found for its delay"
    }
    set box [$flop getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    for {set i 0} {$i < 14} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $scan_input -location $location \
        -buffer_name scan_delay_$delay_count -net_name scan_delay_net_$delay_count
      incr delay_count
    }
  }
  estimate_parasitics -placement
  utl::info FLW 979 "$delay_count delay buffers on the scan path out of the enable register"
} else {
  utl::info FLW 977 [format "enable register left on the free clock: gates' enable slack %.1f ps, its input's %.1f ps" \
    $gate_slack $input_slack]
}

trunk_rule off

source [file join [file dirname [info script]] port_clocks.tcl]

# design rules after the restitch
# The restitch joins flops that placement never saw on one net, and the last flop of a chain drives its
# scan_out pin from wherever the tree's order leaves it, so those wires are unbuffered. In run 23 the worst
# setup slack after repair was such a wire (scan_out[5], -223.0 ps), and the enable register's input was
# driven through 35 fF at 557 ps of slew. The repair runs before the clock cells are held, because it stops
# (RSZ-3006) on a net whose loads include a held cell, such as the enable of a clock gate (run 24).
repair_design_helper

# global_connect skips a held cell (ODB-0383), so the tree's cells are joined to the supplies before they are
# held: in run 27 the 29,498 supply pins of its clock cells were left open. The parasitics are estimated after
# it, since repair stops on the estimate that the connection changes (EST-0104, run 30).
global_connect
estimate_parasitics -placement

# clock cells keep their size and threshold voltage
# Setup repair in run 15b swapped the top of the free tree, its root and its delay buffers to SLVT, which left
# that branch 45 ps earlier than the balance above had made it.
# The flag is set on the database instance, since set_dont_touch finds no instance whose name holds an
# escaped bracket.
set clock_cells 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
utl::info FLW 966 "$clock_cells clock tree cells held from repair"

# TRIAL_REPAIR_ITERATIONS bounds the repair for a trial run on a design that misses the clock by far. Hold
# goes first there, so that the trial counts hold buffers, and 0 skips repair to judge the tree alone.
if {[info exists ::env(TRIAL_REPAIR_ITERATIONS)] && $::env(TRIAL_REPAIR_ITERATIONS) ne ""} {
  utl::warn FLW 952 "trial run: repair bounded at $::env(TRIAL_REPAIR_ITERATIONS) iterations"
  if {$::env(TRIAL_REPAIR_ITERATIONS) > 0} {
    repair_timing_helper -hold -max_iterations $::env(TRIAL_REPAIR_ITERATIONS)
    repair_timing_helper -setup -max_iterations $::env(TRIAL_REPAIR_ITERATIONS)
  }
} else {
  # Placement meets the clock with ideal clocks (run 22), and the misses after the tree come from the skew
  # inside the large branches: 3,687 functional endpoints below -47 ps in run 23, most of them inside the
  # inverse and forward passes, where a repair of the worst 2% had left them. Setup repair now works on every
  # failing endpoint. -max_iterations 400 still bounds the passes of its search, which limits the time of this
  # step roughly. Hold repair is whole.
  repair_timing_helper -setup -max_iterations 400
  repair_timing_helper -hold
}

detailed_placement
estimate_parasitics -placement
global_connect

# trunk rule, back on once repair is done
trunk_rule on
utl::info FLW 953 "[llength $::trunk_nets] clock trunk nets on double width and spacing"
