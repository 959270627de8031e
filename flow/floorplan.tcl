# Floorplan of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# Read the design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design grooming_switch

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# Sum the netlist area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Size the outline
# Taps stand in a checkerboard, one every two tap distances in each row, so
# their share of the free row area is known before the rows exist.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / (2.0 * $::env(TAPCELL_DISTANCE))}]
set notch_share [expr {1.0 / ($::env(NOTCH_WIDTH_DIVISOR) * $::env(NOTCH_HEIGHT_DIVISOR))}]
set free_core [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_area [expr {$free_core / (1.0 - $notch_share)}]
set core_height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {$core_area / $core_height}]

# Snap the core to whole sites and rows
set core_sites [expr {int(round($core_width / $site_width))}]
set core_rows [expr {int(round($core_height / $row_height))}]
puts [format "Outline from this netlist: %d sites x %d rows" $core_sites $core_rows]

# Keep the outline of the RTL freeze
# It was derived as above from the frozen netlist and never grows, so a later
# netlist is laid out on it whatever its own derivation gives.
if {[info exists ::env(CORE_SITES)]} {
  set core_sites $::env(CORE_SITES)
  set core_rows $::env(CORE_ROWS)
  puts [format "Outline of the RTL freeze: %d sites x %d rows" $core_sites $core_rows]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]

puts "Outline derivation at $::env(CORE_UTILIZATION)% over the core less the notch"
puts [format "  standard cells   %6d cells  %10.0f um2" $cell_count $cell_area]
puts [format "  macros           %6d        %10.0f um2" [llength $macros] $macro_area]
puts [format "  taps             %.4f of the free row area" $tap_share]
puts [format "  core less notch  %10.0f um2" $free_core]
puts [format "  core             %10.0f um2 (notch share %.4f)" $core_area $notch_share]
puts [format "  core             %.2f x %.2f um (%d sites x %d rows)" $core_width $core_height $core_sites $core_rows]
puts [format "  die              %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Cut the notch
# The notch edges fall on the site and row grid, rounded so that the notch is
# never smaller than its share of the outline.
set notch_x0 [expr {$core_x0 + floor(($die_width * (1.0 - 1.0 / $::env(NOTCH_WIDTH_DIVISOR)) - $core_x0) / $site_width) * $site_width}]
set notch_y0 [expr {$core_y0 + floor(($die_height * (1.0 - 1.0 / $::env(NOTCH_HEIGHT_DIVISOR)) - $core_y0) / $row_height) * $row_height}]
set notch [list $notch_x0 $notch_y0 $die_width $die_height]
puts [format "Notch %.2f x %.2f um at (%.2f, %.2f)" [expr {$die_width - $notch_x0}] [expr {$die_height - $notch_y0}] $notch_x0 $notch_y0]

# Shorten the rows beside the notch
# The rows stop short of the notch by a clearance, because the keep-out cuts
# the routing capacity of the gcells along its edges, and cells placed
# against it overflowed them with the wires that turn round its inner corner.
# The clearance also keeps the rails out of the keep-out.
set clearance $::env(NOTCH_CELL_CLEARANCE)
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= round(($notch_y0 - $clearance) * $dbu)} {
    continue
  }
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set sites [expr {(round(($notch_x0 - $clearance) * $dbu) - [lindex $origin 0]) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$row_site getWidth]
}

# Block the notch on every layer
create_blockage -region $notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {nwell pwell}} {
    create_obstruction -region $notch -layer [$layer getName]
  }
}

# Find the macros
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set bank_macros [dict create]
set vt_macros [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master} {
    error "unexpected macro $name"
  }
  if {[regexp {u_ring_buffer.*g_bank\\?\[(\d)\\?\].*u_(lo|hi)\.} $name -> bank half]} {
    dict set bank_macros $bank $half $inst
  } elseif {[regexp {u_vt_map\..*page(?:\\?\[)?(\d)} $name -> page]} {
    dict set vt_macros $page $inst
  } else {
    error "macro $name belongs to no bank or map page"
  }
}
if {[dict size $bank_macros] != 4 || [dict size $vt_macros] != 2} {
  error "expected four banks and two map pages"
}

# Place the macros
# Port 0 pins (clk0, addr0, din0, dout0) are on the LEF's south edge, so the
# south row is mirrored about x to face them north into the middle band. The
# east macro of each pair is also mirrored about y, so that only the four port
# 1 pins of the LEF's east edge face the channel inside the pair, from both
# sides. Each top edge is set 0.8 um above a multiple of 6.9 um, where the
# router reaches the macro pins without overflow.
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]

proc snap_macro_y {y height} {
  set pitch $::env(MACRO_TOP_EDGE_PITCH)
  set top [expr {round(($y + $height - $::env(MACRO_TOP_EDGE_OFFSET)) / $pitch) * $pitch + $::env(MACRO_TOP_EDGE_OFFSET)}]
  return [expr {round(($top - $height) * 1000) / 1000.0}]
}

proc snap_x {x origin step} {
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}

set south_y [snap_macro_y [expr {$core_y0 + $::env(MACRO_OUTER_CHANNEL)}] $macro_height]
set north_y [snap_macro_y [expr {$core_y1 - $::env(MACRO_OUTER_CHANNEL) - $macro_height}] $macro_height]
set bank_pitch [expr {2 * $macro_width + $::env(MACRO_PLACE_CHANNEL) + $::env(MACRO_BANK_CHANNEL)}]
set macro_west [expr {$core_x0 + $::env(MACRO_WEST_CHANNEL)}]
set macro_east 0.0
dict for {bank halves} $bank_macros {
  set lo_x [snap_x [expr {$macro_west + ($bank % 2) * $bank_pitch}] $core_x0 $site_width]
  set hi_x [snap_x [expr {$lo_x + $macro_width + $::env(MACRO_PLACE_CHANNEL)}] $core_x0 $site_width]
  if {$bank < 2} {
    set y $south_y
    set lo_orient MX
    set hi_orient R180
  } else {
    set y $north_y
    set lo_orient R0
    set hi_orient MY
  }
  place_macro -macro_name [[dict get $halves lo] getName] -location [list $lo_x $y] -orientation $lo_orient -exact
  place_macro -macro_name [[dict get $halves hi] getName] -location [list $hi_x $y] -orientation $hi_orient -exact
  set macro_east [expr {max($macro_east, $hi_x + $macro_width)}]
}
set clearance [expr {$notch_x0 - $macro_east}]
puts [format "North row ends %.2f um west of the notch" $clearance]
if {$clearance < $::env(MACRO_NOTCH_CLEARANCE)} {
  error "north macro row is too close to the notch"
}

# Place the map macros at the west edge
# The map macros stand at the west end of the middle band, in line with the
# west macros of the banks. Further east they split the write bus and coarse
# read channel in two, and global routing overflowed many times more. Both
# stand unflipped, so that the side pins of the lookup port, which is read
# every clock, face east toward the address generator.
set band_y0 [expr {$south_y + $macro_height}]
set band_y1 $north_y
set vt_y [snap_macro_y [expr {($band_y0 + $band_y1 - $macro_height) / 2.0}] $macro_height]
dict for {page inst} $vt_macros {
  set x [snap_x [expr {$macro_west + $page * ($macro_width + $::env(MACRO_PLACE_CHANNEL))}] $core_x0 $site_width]

  # Put the east edge on a gcell boundary
  # Every wire between the logic above and below the map macros passes their
  # east end, and a gcell that the macro half covered there overflowed.
  if {$page == 1} {
    set east [expr {floor(($x + $macro_width) / $::env(GCELL_SIZE)) * $::env(GCELL_SIZE)}]
    set x [expr {$core_x0 + floor(($east - $macro_width - $core_x0) / $site_width + 1e-6) * $site_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $vt_y] -orientation R0 -exact
}
foreach inst $macros {
  $inst setPlacementStatus LOCKED
}

# Keep the placer out of the macro channels
# Logic packed between the macros chokes the channel mouths in global
# routing, so the channels inside each pair get soft blockages that repair
# may still use.
set pairs [list [list [dict get $vt_macros 0] [dict get $vt_macros 1]]]
dict for {bank halves} $bank_macros {
  lappend pairs [list [dict get $halves lo] [dict get $halves hi]]
}
foreach pair $pairs {
  set west_box [[lindex $pair 0] getBBox]
  set east_box [[lindex $pair 1] getBBox]
  create_blockage -soft -region [list \
    [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$east_box yMax]) / $dbu}]]
}

# Keep the placer back from the macro edges
# The macros block met1 to met3, so the gcells along their edges have few
# tracks left, and these must carry the wires to the macro pins. A ring of
# soft blockage keeps global placement from adding the pin wires of cells
# there, and legalization and repair may still use it.
set ring $::env(MACRO_CELL_HALO)
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  foreach region [list \
    [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] $y0] \
    [list [expr {$x0 - $ring}] $y1 [expr {$x1 + $ring}] [expr {$y1 + $ring}]] \
    [list [expr {$x0 - $ring}] $y0 $x0 $y1] \
    [list $x1 $y0 [expr {$x1 + $ring}] $y1]] {
    lassign $region rx0 ry0 rx1 ry1
    create_blockage -soft -region [list [expr {max($rx0, $core_x0)}] [expr {max($ry0, $core_y0)}] \
      [expr {min($rx1, $core_x1)}] [expr {min($ry1, $core_y1)}]]
  }
}

# Place the pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Split the ingress pins around the map macros
# Ports 0 to 3 enter below the map macros and ports 4 to 7 above them, with
# the core clock and reset among the lower ones.
set lower_pins [port_names {core_clk core_rst_n}]
set upper_pins {}
foreach name [port_names {ing_*}] {
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  set lane [expr {$bus eq "ing_data" ? $bit / 8 : $bit}]
  if {$lane < 4} {
    lappend lower_pins $name
  } else {
    lappend upper_pins $name
  }
}
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_y0 [expr {$vt_y - $halo}]] -pin_names $lower_pins
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$vt_y + $macro_height + $halo}] $band_y1] -pin_names $upper_pins

# Give each egress port its own stretch of the east edge
# Placed for wire length alone, the 88 egress pins packed against the notch,
# and their wires overflowed the gcells that the keep-out cuts at its
# corner. Port 0 takes the lowest stretch, as on the ingress side.
set egress_y0 [expr {$core_y0 + $::env(EGRESS_PIN_CLEARANCE)}]
set egress_y1 [expr {$notch_y0 - $::env(EGRESS_PIN_CLEARANCE)}]
set stretch [expr {($egress_y1 - $egress_y0) / 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set names [port_names [list egr_row\[$port\] egr_spe\[$port\] egr_mfr\[$port\]]]
  for {set bit [expr {$port * 8}]} {$bit < $port * 8 + 8} {incr bit} {
    lappend names [get_full_name [get_ports egr_data\[$bit\]]]
  }
  set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$egress_y0 + $port * $stretch}] \
    [expr {$egress_y0 + ($port + 1) * $stretch}]] -pin_names $names
}

# Hold each egress port's output registers beside its pins
# The reorder buffers stand beside the crossbar, whose wide buses they read,
# and their eight output bits a port travel a full cycle to these registers.
set depth $::env(EGRESS_REGISTER_DEPTH)
for {set port 0} {$port < 8} {incr port} {
  set region [odb::dbRegion_create $block egress_$port]
  odb::dbBox_create $region [expr {round(($core_x1 - $depth) * $dbu)}] \
    [expr {round(($egress_y0 + $port * $stretch) * $dbu)}] [expr {round($core_x1 * $dbu)}] \
    [expr {round(($egress_y0 + ($port + 1) * $stretch) * $dbu)}]
  odb::dbGroup_create $region egress_$port
}
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {apb_* scan_*}]
exclude_io_pin_region -region [format "top:%.2f-%.2f" $notch_x0 $die_width]
exclude_io_pin_region -region [format "right:%.2f-%.2f" $notch_y0 $die_height]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 20

# Swap in the scan flops
source $flow_dir/scan_replace.tcl

# Put the egress output registers into their ports' regions
# The scan swap makes new instances, so the groups are filled after it.
for {set port 0} {$port < 8} {incr port} {
  set group [$block findGroup egress_$port]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^(egr_(row|spe|mfr)\\\\?\\\[$port\\\\?\\\]|g_port\\\\?\\\[$port\\\\?\\\]\\.u_reorder\\.egress_byte)" $name]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 11} {
    error "egress port $port has $members output registers, expected 11"
  }
}

# Insert the taps
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]

# Build the power grid
source $flow_dir/pdn.tcl

# Report the utilization
set tap_area 0.0
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(TAP_CELL_NAME)} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set free_core [expr {$core_width * $core_height - ($core_x1 - $notch_x0) * ($core_y1 - $notch_y0)}]
puts [format "Taps %.0f um2, standard cells with scan %.0f um2" $tap_area $std_area]
puts [format "Utilization of the core less the notch: %.2f%% as synthesized, %.2f%% with scan" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $free_core}] \
  [expr {100.0 * ($std_area + $tap_area + $macro_area) / $free_core}]]

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
