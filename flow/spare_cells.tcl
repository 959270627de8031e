# Spare cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

# Read the rows
# Rows of one height are split at the macros, so each row index holds a list
# of segments.
set row_y0 [$core yMin]
set row_height 0
set site_width 0
set segments [dict create]
foreach row [$block getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_y0) / $row_height}]
  dict lappend segments $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Mark what a row already holds
# Cells are still at their global places, so a cell marks every row that it
# overlaps, and legalization later moves it off a spare.
set occupied [dict create]
proc mark_taken {x0 y0 x1 y1} {
  upvar occupied occupied row_y0 row_y0 row_height row_height
  set first [expr {max(0, ($y0 - $row_y0) / $row_height)}]
  set last [expr {($y1 - 1 - $row_y0) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied $index [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  mark_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Keep out of the macro halos and the cleared channels
# Every placement blockage counts, soft ones included: the halo ring round
# each macro, the channel inside each macro pair and the notch. The egress
# register regions and the east strip that holds their pin clearances are
# kept free as well.
set halo [expr {round($::env(MACRO_CELL_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    mark_taken [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    mark_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set depth [expr {round($::env(EGRESS_REGISTER_DEPTH) * $dbu)}]
mark_taken [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]

# Find the free site nearest a point
# Returns the lower left corner and orientation of the free place for a cell
# of the given width whose centre is nearest the point, with the sites beside
# it that its padding needs.
proc nearest_place {x y width padding} {
  upvar occupied occupied segments segments row_y0 row_y0 row_height row_height site_width site_width
  set pad [expr {$padding * $site_width}]
  set centre_row [expr {int(floor(($y - $row_y0) / $row_height))}]
  set best {}
  set best_distance inf
  for {set step 0} {$step < 400} {incr step} {
    set index [expr {$centre_row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    set dy [expr {abs($row_y0 + $index * $row_height + $row_height / 2 - $y)}]
    if {$dy >= $best_distance} {
      break
    }
    if {![dict exists $segments $index]} {
      continue
    }
    set taken {}
    if {[dict exists $occupied $index]} {
      set taken [lsort -integer -index 0 [dict get $occupied $index]]
    }
    foreach segment [dict get $segments $index] {
      lassign $segment segment_x0 segment_x1 orient
      set free_x0 $segment_x0
      foreach span [concat $taken [list [list $segment_x1 $segment_x1]]] {
        lassign $span span_x0 span_x1
        set first_site [expr {(max($free_x0, $segment_x0) - $segment_x0 + $site_width - 1) / $site_width}]
        set end_site [expr {(min($span_x0, $segment_x1) - $segment_x0) / $site_width}]
        set gap_x0 [expr {$segment_x0 + $first_site * $site_width + $pad}]
        set gap_x1 [expr {$segment_x0 + $end_site * $site_width - $pad - $width}]
        if {$gap_x1 >= $gap_x0} {
          set left [expr {$segment_x0 + round(($x - $width / 2.0 - $segment_x0) / $site_width) * $site_width}]
          set left [expr {min(max($left, $gap_x0), $gap_x1)}]
          set distance [expr {abs($left + $width / 2 - $x) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left [expr {$row_y0 + $index * $row_height}] $orient $index]
          }
        }
        set free_x0 [expr {max($free_x0, $span_x1)}]
      }
    }
  }
  return $best
}

# Find the group sites of a region
# The sites are the centres of k-means clusters of the region's placed
# instances, started from quantiles along x, so the groups follow the
# density of the logic.
proc group_sites {points count} {
  set points [lsort -real -index 0 $points]
  set total [llength $points]
  set centres {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    lappend centres [lindex $points [expr {int(($cluster + 0.5) * $total / $count)}]]
  }
  for {set iteration 0} {$iteration < 30} {incr iteration} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point px py
      set nearest 0
      set nearest_distance inf
      set cluster 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($px - $cx) * ($px - $cx) + ($py - $cy) * ($py - $cy)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $cluster
        }
        incr cluster
      }
      lassign [lindex $sums $nearest] sx sy sn
      lset sums $nearest [list [expr {$sx + $px}] [expr {$sy + $py}] [incr sn]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sx sy sn
      lappend moved [expr {$sn ? [list [expr {$sx / $sn}] [expr {$sy / $sn}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }

  # Move each centre onto its nearest instance
  # A cluster can straddle a macro or a channel, and its centre then stands
  # away from all of its logic.
  set sites {}
  foreach centre $centres {
    lassign $centre cx cy
    set nearest_distance inf
    foreach point $points {
      lassign $point px py
      set distance [expr {($px - $cx) * ($px - $cx) + ($py - $cy) * ($py - $cy)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $point
      }
    }
    lappend sites $nearest
  }
  return [lsort -real -index 0 $sites]
}

# Collect the instances of each region
# A region holds the instances that its patterns match and the logic ahead of
# the data pins of the registers that it names for that, back to the previous
# registers. The crossbar keeps no names after synthesis, so it is found this
# way.
set region_points [dict create]
foreach {region groups clock} $::env(SPARE_REGIONS) {
  set key [string toupper $region]
  set units [expr {[info exists ::env(SPARE_UNITS_$key)] ? $::env(SPARE_UNITS_$key) : {}}]
  set fanin [expr {[info exists ::env(SPARE_FANIN_$key)] ? $::env(SPARE_FANIN_$key) : {}}]
  set members {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $units {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
    foreach pattern $fanin {
      if {[string match $pattern $name] && [$inst findITerm D] ne "NULL"} {
        lappend queue [$inst findITerm D]
        break
      }
    }
  }
  set seen [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [[lindex $queue $next] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $seen [$inst getId]]} {
        continue
      }
      dict set seen [$inst getId] 1
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend queue $iterm
        }
      }
    }
  }
  set points {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  dict set region_points $region $points
  puts "Spare region $region: [llength $points] instances, $groups groups"
}

# Order the cells of a group, widest first
set group_cells {}
foreach {cell count} $::env(SPARE_GROUP_CELLS) {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} {
    error "spare cell sky130_fd_sc_hd__$cell is not in the library"
  }
  regsub {\d*_\d+$} $cell {} kind
  for {set number 1} {$number <= $count} {incr number} {
    lappend group_cells [list [$master getWidth] $master ${kind}_$number]
  }
}
set group_cells [lsort -integer -decreasing -index 0 $group_cells]

# Place, tie and clock each group
# Every input but the flop clocks hangs on the LO net of the group's tie cell
# and every flop reset on its HI net. The flops are clocked from the clock
# port of their region before the tree is built, so that the tree gives them
# a branch. Outputs stay open. The spares are fixed where they stand.
set spare_gates {}
set spare_flops {}
set spare_nets {}
foreach {region groups clock} $::env(SPARE_REGIONS) {
  set points [dict get $region_points $region]
  if {[llength $points] < $groups} {
    error "spare region $region matches [llength $points] instances, too few for $groups groups"
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set group 0
  foreach site [group_sites $points $groups] {
    incr group
    lassign $site x y
    set prefix spare_${region}_$group
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    lappend spare_nets ${prefix}_lo ${prefix}_hi
    foreach entry [concat $group_cells [list [list [$tie_master getWidth] $tie_master tie]]] {
      lassign $entry width master kind
      set padding [expr {$master eq $tie_master ? 1 : 0}]
      set place [nearest_place $x $y $width $padding]
      if {$place eq {}} {
        error "no free site for $prefix near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
      }
      lassign $place left bottom orient index
      set pad [expr {$padding * $site_width}]
      dict lappend occupied $index [list [expr {$left - $pad}] [expr {$left + $width + $pad}]]
      set name ${prefix}_$kind
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {$master eq $tie_master} {
          $iterm connect [expr {$pin eq "HI" ? $high : $low}]
        } elseif {[$mterm getIoType] ne "INPUT"} {
          continue
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend spare_gates $name
      } else {
        lappend spare_flops $name
      }
    }
    puts [format "Spare group %s: %d cells near (%.1f, %.1f) um" $prefix [llength $group_cells] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
global_connect

# Keep the repairs off the spares
# The flops stay free of dont_touch until the clock tree is built, because the
# tree builder reconnects their clock pins and stops on an untouchable
# instance.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]
puts "Spare cells: [llength $spare_gates] gates and ties, [llength $spare_flops] flops"
