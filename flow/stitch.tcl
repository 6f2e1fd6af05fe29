# scan chains by location, after the first global placement: chains 0 to 14 share the clk flops and
# chain 15 holds the hclk flops. Each chain runs north through the west half of its strip and back
# south through the east half, so both its ends lie near the scan pins on the south edge. A
# synchronizer's second stage follows its first, so no chain ends on a first stage and a first stage
# feeds nothing but its second.
set block [ord::get_db_block]

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# orders flops up the west half and down the east half; second stages ride behind their first.
# ORFS sources this file inside a procedure, so shared variables are global.
proc serpentine {flops} {
  set placed [lmap inst $flops {list $inst {*}[centre $inst]}]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $placed $half end]]]
  set chain {}
  foreach entry $order {
    set inst [lindex $entry 0]
    lappend chain $inst
    if {[dict exists $::second_stage $inst]} {
      lappend chain [dict get $::second_stage $inst]
    }
  }
  return $chain
}

# the flop whose D a synchronizer's first stage drives, through buffers and inverters. Synthesis may name
# the second stage after the synchronizer's output (u_ready_sync.q), so it is found by its wiring.
proc second_stage {inst} {
  set found {}
  set pending [list [[$inst findITerm QN] getNet]]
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
    utl::error FLW 922 "synchronizer stage [$inst getName] drives [llength $found] flops, expected one"
  }
  return [lindex $found 0]
}

# scan flops by clock domain
set domains {clk {} hclk {}}
set ::second_stage {}
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from '$port', not from clk or hclk"
  }
  dict lappend domains $port $inst
  if {[string match *stage1_q* [$inst getName]]} {
    set next [second_stage $inst]
    dict set ::second_stage $inst $next
    lappend followers $next
  }
}

# chains: 15 strips of clk flops from west to east, then the hclk flops
set chains {}
proc leaders {flops followers} {
  set kept {}
  foreach inst $flops {
    if {$inst ni $followers} {
      lappend kept $inst
    }
  }
  return $kept
}

set leaders [leaders [dict get $domains clk] $followers]
set leaders [lmap entry [lsort -integer -index 1 [lmap inst $leaders {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
set count [llength $leaders]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [serpentine [lrange $leaders $first $last]]
}
lappend chains [serpentine [leaders [dict get $domains hclk] $followers]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach flops $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the scan output leaves its tie cell for the chain's last flop
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  # Synthesis may have put buffers between the tie cell and the port. The whole dead branch goes, back
  # to the first net that still has another load, since a dangling driver keeps the port's name in the
  # written netlist and drives the port there.
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [lindex [$tied getITerms] 0]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![$driver isOutputSignal] || ![regexp {^(TIE|BUF|HB|INV)} $master]} {
      break
    }
    set upstream "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  utl::info FLW 921 "scan chain $index: [llength $flops] flops"
  incr index
}
