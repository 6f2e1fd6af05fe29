# The platform estimates clock wires at 51 ohm/um, well above any of M4 to M7 (12 to 20 ohm/um), where the
# tree is routed. M5 stands for them.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root clock gates
set root_gates [lsort [lmap inst [$block getInsts] {
  expr {[string match {u_cg_*/u_icg} [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $root_gates] != 10} {
  utl::error FLW 940 "found [llength $root_gates] root clock gates u_cg_*, expected 10"
}

# The root gates drive whole engine trees from the south edge, so they are sized up from the ICGx1 that
# synthesis gives every gate.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate $root_gates {
  $gate swapMaster $strong_gate
}

# every other clock gate
# Each gate drives the wire to the root of its own tree. As ICGx1 it took 180 ps there at SS with a 400 ps
# slew, and those gates set the latency that the tree builder balances every branch to.
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $strong_gate
    incr sized
  }
}
utl::info FLW 948 "$sized more clock gates sized to [$strong_gate getName]"

# two rows of five, centred a few rows north of the clk pin
# The gates are held FIRM through the tree step, because the tree builder's gate cloning otherwise moves each
# one to the centre of its loads, over 300 um from the pin for u_cg_fwd_col. The post-CTS hook releases them.
proc place_at_pin {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      set site_width [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}] $y
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 947 "no row at y [expr {double($y) / [$block getDbUnitsPerMicron]}] um for [$inst getName]"
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [expr {[[$block getCoreArea] yMin] + 4 * $row_height}]
set pitch [expr {round(3.0 * $dbu)}]
set index 0
foreach gate $root_gates {
  set column [expr {$index % 5 - 2}]
  set row [expr {$index / 5}]
  place_at_pin $gate [expr {$centre + $column * $pitch}] [expr {$bottom + 2 * $row * $row_height}]
  incr index
}
utl::info FLW 941 "[llength $root_gates] root clock gates placed at the clk pin as [$strong_gate getName]"

# root gate enable
# The enable register is clocked at the full latency and the gates near the start of the tree, so its path to
# the gates has little more than the register's clock-to-output. Placement buffers that path for gates spread
# over the die, so its buffers are removed, and the register and any inverter after it go in the row between
# the two rows of gates.
proc enable_cone {root_gates} {
  set buffers {}
  set cells {}
  foreach gate $root_gates {
    set net [[$gate findITerm ENA] getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        utl::error FLW 939 "root gate enable net [$net getName] has no driver"
      }
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        dict set buffers [$driver getName] 1
      } else {
        dict set cells [$driver getName] $driver
        if {![string match INV* $master]} {
          break
        }
      }
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [list [dict keys $buffers] [dict values $cells]]
}

lassign [enable_cone $root_gates] enable_buffers enable_cells
set removed [llength $enable_buffers]
if {$removed} {
  remove_buffers {*}$enable_buffers
}
lassign [enable_cone $root_gates] enable_buffers enable_cells
if {[llength $enable_buffers]} {
  utl::error FLW 938 "buffers left on the root gate enable: $enable_buffers"
}
set offset [expr {-[llength $enable_cells] / 2}]
foreach cell $enable_cells {
  place_at_pin $cell [expr {$centre + $offset * $pitch}] [expr {$bottom + $row_height}]
  $cell setPlacementStatus PLACED
  incr offset
}
utl::info FLW 937 "root gate enable: $removed buffers removed,\
  [join [lmap cell $enable_cells {$cell getName}] {, }] placed between the gates"

# SRAM clocks
# The tree builder would put each SRAM access gate on its macro tree with every other clock gate on clk,
# apart from the registers that talk to the SRAM. The macro pins and their gates leave the clock net here,
# and the post-CTS hook hangs each gate on the free-running register tree. The pairing is kept as properties
# of the SRAM, so that it survives a snapshot of the database.
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || ![string match ICG* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    utl::error FLW 942 "SRAM [$inst getName] is not clocked by a clock gate alone"
  }
  set gate [[lindex $drivers 0] getInst]
  set gate_clock [$gate findITerm CLK]
  if {[[$gate_clock getNet] getName] ne "clk"} {
    utl::error FLW 943 "SRAM gate [$gate getName] is not on the free clk net"
  }
  $pin disconnect
  $gate_clock disconnect
  odb::dbStringProperty_create $inst clock_gate [$gate getName]
  odb::dbStringProperty_create $inst clock_net [$net getName]
  incr srams
}
if {$srams != 8} {
  utl::error FLW 944 "found $srams SRAM clocks, expected 8"
}
utl::info FLW 945 "8 SRAM clock pins and their gates taken off clk for the tree"

# free-running branch
# Everything else on clk moves behind one buffer beside the pin, so that the pin's own net holds only the
# root gates and that buffer. The tree builder then gives the root gates a short tree of their own instead
# of the foot of one macro tree with every other gate. The buffer is not of the tree's buffer list, because
# the tree builder skips a net that a buffer of its own already drives (CTS-0105).
set clk_net [$block findNet clk]
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_free]
place_at_pin $free_buffer $centre [expr {$bottom - 2 * $row_height}]
set moved 0
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal] || [lsearch -exact $root_gates [$iterm getInst]] >= 0} {
    continue
  }
  $iterm disconnect
  $iterm connect $free_net
  incr moved
}
[$free_buffer findITerm A] connect $clk_net
[$free_buffer findITerm Y] connect $free_net
utl::info FLW 946 "$moved clock pins of the free-running logic moved behind [$free_buffer getName]"
