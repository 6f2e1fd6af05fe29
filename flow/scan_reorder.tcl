# scan chains by clock leaf, once the tree is built
# flow/stitch.tcl orders each chain by location after the first global placement, before any clock net exists,
# so neighbours in a chain often hang on different leaves of the tree. In run 12 the shift paths between them
# made most of the 40,374 hold endpoints after the tree, and 26,600 of its 47,202 hold buffers stood on them.
# Here the chains are stitched again by leaf. Each keeps its ports and its domain. The clk flops are dealt to
# chains 0 to 14 whole leaves at a time, with a leaf split only where a chain is full, so the chains stay even,
# and the leaves are taken depth first down the tree from the clk pin, the children of each clock net latest
# first by the clock arrival at their flops. Neighbouring leaves then share the deepest part of the tree that
# they can, so a shift path between them sees little on-chip variation, and where their arrivals differ it runs
# from the later clock to the earlier one. In run 19d, with the leaves in order of their centre, shift paths
# joined branches whose clocks arrived up to 274 ps apart, and the worst hold endpoint after repair (-187 ps)
# was one of them. Chain 15 keeps the hclk flops, with its leaves on a serpentine by their centre (north through
# the west half, south through the east half, as in stitch.tcl). A synchronizer's second stage still follows
# its first.
# Sourced by flow/post_cts.tcl before repair; ORFS sources hooks inside a procedure, so procedures take all they
# use as arguments and the shared state is global.
set block [ord::get_db_block]

proc reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flops whose SI a net feeds, through buffers and inverters, with the buffers passed on the way
proc reorder_si_loads {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $flops
}

# the pin or port where the path from a flop's QN net to its scan output port starts to serve the port alone:
# the port itself, or the input of the first buffer or inverter after which every net has only the next stage
# as its load; empty when the flop drives no port
# Restitching moves this pin to the new last flop. A buffer or inverter that also drives functional loads stays
# on the old flop, since moving it would hand those loads to the new one: in run 21 the last flop of chain 15
# reached its port through the inverter that also drives bit 0 of the held write data, and the restitch put the
# held transfer size on those 26 table inputs. Only the polarity of the chain can change, and the scan shift
# check takes either.
proc reorder_port_tap {qn_net} {
  set port NULL
  set pending [list $qn_net]
  while {$port eq "NULL" && [llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      set port $bterm
    }
    foreach load [$current getITerms] {
      if {![$load isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
        lappend pending [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  if {$port eq "NULL"} {
    return {}
  }
  set tap [list bterm $port]
  set net [$port getNet]
  while {$net ne $qn_net} {
    set loads [expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : $iterm}
    }]]}]
    if {$loads != 1} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set tap [list iterm $input]
    set net [$input getNet]
  }
  return $tap
}

# serpentine of items, each {key x y}: north through the west half, south through the east half
proc reorder_serpentine {items} {
  set items [lsort -integer -index 1 $items]
  set half [expr {[llength $items] / 2}]
  return [concat [lsort -integer -index 2 [lrange $items 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $items $half end]]]
}

# buffers left driving nothing, back to the first net with another load
proc reorder_sweep {net} {
  set block [ord::get_db_block]
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}


# the flop whose D a synchronizer's first stage drives, through buffers and inverters, as in stitch.tcl
proc reorder_second_stage {flop} {
  set found {}
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 949 "synchronizer stage [$flop getName] drives [llength $found] flops, expected one"
  }
  return [lindex $found 0]
}

# units: a flop, or a synchronizer's first stage with its second; each {leaf x y flops}
proc reorder_units {flops} {
  set second {}
  foreach flop $flops {
    if {[string match *stage1_q* [$flop getName]]} {
      dict set second [$flop getName] [reorder_second_stage $flop]
    }
  }
  set followers {}
  foreach next [dict values $second] {
    dict set followers [$next getName] 1
  }
  set units {}
  foreach flop $flops {
    if {[dict exists $followers [$flop getName]]} {
      continue
    }
    set members [list $flop]
    if {[dict exists $second [$flop getName]]} {
      lappend members [dict get $second [$flop getName]]
    }
    lappend units [list [[[$flop findITerm CLK] getNet] getName] {*}[reorder_centre $flop] $members]
  }
  return $units
}

# the flops of one chain in order: leaves on a serpentine by their centre, each leaf's flops along it
proc reorder_chain {units} {
  set leaves {}
  foreach unit $units {
    dict lappend leaves [lindex $unit 0] $unit
  }
  set groups {}
  dict for {leaf members} $leaves {
    set xs 0
    set ys 0
    foreach unit $members {
      incr xs [lindex $unit 1]
      incr ys [lindex $unit 2]
    }
    lappend groups [list $leaf [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
  }
  set groups [reorder_serpentine $groups]
  set half [expr {[llength $groups] / 2}]
  set order {}
  set position 0
  foreach group $groups {
    set members [dict get $leaves [lindex $group 0]]
    if {$position < $half} {
      set members [lsort -integer -index 2 $members]
    } else {
      set members [lsort -integer -decreasing -index 2 $members]
    }
    foreach unit $members {
      lappend order {*}[lindex $unit 3]
    }
    incr position
  }
  return $order
}

# latest clock arrival at SS at a flop's clock pin
proc reorder_arrival {flop} {
  set pin [get_pins -quiet "[$flop getName]/CLK"]
  if {[llength $pin] != 1} {
    utl::error FLW 967 "no clock pin found for [$flop getName]"
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set latest {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]] && [lindex [split [$path tag]] 1] eq "slow" && \
        ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 967 "no clock arrival at [$flop getName]/CLK"
  }
  return $latest
}

# the leaves below a clock net depth first, children latest first, as {arrival leaves}
proc reorder_tree {net} {
  set items {}
  set sink NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend items [reorder_tree [$output getNet]]
      }
    } elseif {$sink eq "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      set sink $inst
    }
  }
  if {$sink ne "NULL"} {
    lappend items [list [reorder_arrival $sink] [list [$net getName]]]
  }
  if {[llength $items] == 0} {
    return [list 0 {}]
  }
  set items [lsort -real -decreasing -index 0 $items]
  return [list [lindex $items 0 0] [concat {*}[lmap item $items {lindex $item 1}]]]
}

proc reorder_leaf_changes {flops} {
  set changes 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[[[lindex $flops $k] findITerm CLK] getNet] ne [[[lindex $flops [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# the chains as stitched, with the net of each first scan input and the pin or port after each last flop
set heads {}
set taps {}
set chains {}
set ::reorder_hops_before 0
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set seen {}
  set head_net NULL
  while {1} {
    set loads [reorder_si_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] != 1} {
      utl::error FLW 960 "scan chain $index: [llength $loads] scan inputs on one scan path net"
    }
    set flop [lindex $loads 0]
    if {[dict exists $seen [$flop getName]]} {
      utl::error FLW 961 "scan chain $index loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    if {$head_net eq "NULL"} {
      set head_net [[$flop findITerm SI] getNet]
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] == 0} {
    utl::error FLW 962 "scan chain $index is empty"
  }
  set tap [reorder_port_tap [[[lindex $chain end] findITerm QN] getNet]]
  if {[llength $tap] == 0} {
    utl::error FLW 962 "scan chain $index: the last flop [[lindex $chain end] getName] drives no port"
  }
  lappend heads $head_net
  lappend taps $tap
  lappend chains $chain
  incr ::reorder_hops_before [reorder_leaf_changes $chain]
}

# clk flops dealt to chains 0 to 14 by leaf in tree order, each leaf's flops south to north
set clk_units [reorder_units [concat {*}[lrange $chains 0 14]]]
set total [llength [concat {*}[lrange $chains 0 14]]]
set leaves {}
foreach unit $clk_units {
  dict lappend leaves [lindex $unit 0] $unit
}
# the path iterator reads arrivals as they stand, so timing is brought up to date first
sta::worst_slack_cmd max
set tree_leaves [lindex [reorder_tree [$block findNet clk]] 1]
set orders [lrepeat 15 {}]
set chain 0
set filled 0
set dealt_leaves 0
foreach leaf $tree_leaves {
  if {![dict exists $leaves $leaf]} {
    continue
  }
  incr dealt_leaves
  foreach unit [lsort -integer -index 2 [dict get $leaves $leaf]] {
    while {$chain < 14 && $filled >= ($chain + 1) * $total / 15} {
      incr chain
    }
    lset orders $chain [concat [lindex $orders $chain] [lindex $unit 3]]
    incr filled [llength [lindex $unit 3]]
  }
}
if {$dealt_leaves != [dict size $leaves]} {
  utl::error FLW 968 "[expr {[dict size $leaves] - $dealt_leaves}] clock leaves of the clk chains not found below clk"
}
lappend orders [reorder_chain [reorder_units [lindex $chains 15]]]
if {[llength [concat {*}$orders]] != [llength [concat {*}$chains]]} {
  utl::error FLW 963 "[llength [concat {*}$orders]] flops restitched out of [llength [concat {*}$chains]]"
}

# the cell that a net's value comes from, through buffers and inverters
proc reorder_source {net} {
  set path {}
  set source ""
  while {$net ne "NULL"} {
    if {[dict exists $::reorder_sources [$net getName]]} {
      set source [dict get $::reorder_sources [$net getName]]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set source [$inst getName]
      break
    }
    lappend path [$net getName]
    set net [[$inst findITerm A] getNet]
  }
  foreach name $path {
    dict set ::reorder_sources $name $source
  }
  return $source
}

# every input other than a scan input, with the cell that its value comes from, to hold the restitch to the
# scan paths
proc reorder_drivers {block} {
  set ::reorder_sources {}
  set drivers {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" [reorder_source [$iterm getNet]]
    }
  }
  return $drivers
}
set drivers_before [reorder_drivers $block]
set port_taps {}

# restitch: each SI on its predecessor's QN net, the first on the scan input's net, the port's pin on the last
set ::reorder_hops_after 0
set ::reorder_swept 0
set freed {}
foreach order $orders {
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend freed [[$si getNet] getName]
    $si disconnect
  }
}
for {set index 0} {$index < 16} {incr index} {
  set order [lindex $orders $index]
  set previous [lindex $heads $index]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lassign [lindex $taps $index] kind pin
  # the stages from the moved pin to the port take the new flop's value, as they should
  if {$kind eq "iterm"} {
    set stage [$pin getInst]
    while {$stage ne "NULL"} {
      dict set port_taps "[$stage getName]/A" 1
      set loads [lmap load [[[$stage findITerm Y] getNet] getITerms] {
        expr {[$load isOutputSignal] ? [continue] : [$load getInst]}
      }]
      set stage [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
    }
  }
  set old_tap [$pin getNet]
  if {$old_tap ne $previous} {
    $pin disconnect
    $pin connect $previous
    lappend freed [$old_tap getName]
  }
  incr ::reorder_hops_after [reorder_leaf_changes $order]
  utl::info FLW 964 "scan chain $index: [llength $order] flops, [reorder_leaf_changes $order] leaf changes"
}
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr ::reorder_swept [reorder_sweep $net]
  }
}
set moved {}
dict for {pin driver} [reorder_drivers $block] {
  if {[dict exists $drivers_before $pin] && [dict get $drivers_before $pin] ne $driver &&
      ![dict exists $port_taps $pin]} {
    lappend moved "$pin ([dict get $drivers_before $pin] to $driver)"
  }
}
if {[llength $moved]} {
  utl::error FLW 969 "the restitch changed the driver of [llength $moved] inputs other than scan inputs:\
    [join [lrange $moved 0 9] {, }]"
}
utl::info FLW 965 "scan chains by clock leaf: $::reorder_hops_before leaf changes along the chains before,\
  $::reorder_hops_after after; $::reorder_swept buffers left without load removed"
