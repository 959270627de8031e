# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Trace a clock pin back to its port
# Before the clock tree only clock gates and buffers stand between a flop
# and its clock port, so the walk follows each driver's clock or first input.
proc clock_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk { lappend core_flops $inst }
    apb_clk { lappend apb_flops $inst }
    default { error "scan flop [$inst getName] is clocked from '$port'" }
  }
}
puts "Scan flops: [llength $core_flops] on core_clk, [llength $apb_flops] on apb_clk"

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group of flops as a U
# The chain climbs the west half of its region and comes back down the east
# half, in bands that alternate direction, so both ends lie near the south
# edge where the scan pins are.
proc u_order {flops band} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [location $inst] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend west [list $row $key $inst]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend east [list [expr {-$row}] $key $inst]
    }
  }
  set order {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $west]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $east]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Split the core flops into strips of equal count
set band [expr {40 * $dbu}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -index 0 -integer $by_x]
set chains {}
set strips $::env(SCAN_CHAINS_CORE)
set total [llength $by_x]
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * $total / $strips}]
  set last [expr {($chain + 1) * $total / $strips - 1}]
  set strip {}
  foreach entry [lrange $by_x $first $last] {
    lappend strip [lindex $entry 1]
  }
  lappend chains [u_order $strip $band]
}
lappend chains [u_order $apb_flops $band]

# Choose the chain ends
# A chain ends on a flop with a reset, so that scan_out is known from reset on
# in functional mode, and never on a synchronizer's first stage, which may
# capture a metastable value. The nearest such flop moves to the end.
proc good_end {inst} {
  if {[regexp {stage_first} [$inst getName]]} {
    return 0
  }
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

set fixed {}
foreach order $chains {
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && ![good_end [lindex $order $index]]} {
    incr index -1
  }
  if {![good_end [lindex $order $index]]} {
    error "no flop of a chain can end it"
  }
  if {$index != [llength $order] - 1} {
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
  }
  lappend fixed $order
}
set chains $fixed

# Find or make the net on a pin
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$gate_master eq "NULL" || $scan_mode_net eq "NULL"} {
  error "the scan_out gate or the scan_mode net is missing"
}
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [pin_net [$inst findITerm Q] "scan_link_[$inst getId]"]
  }

  # Drive scan_out from the chain end, gated by scan_mode
  # The gate holds scan_out at 0 in functional mode, where the chain end may
  # carry SRAM read data that is unknown until a word is written. The port is
  # tied low in the netlist, so its tie net is dropped, and the tie cell with
  # it once nothing else hangs on it.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated_net
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        set tie [$driver getInst]
        $driver disconnect
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
  incr chain
}

# Join the new gates to the supplies
global_connect
