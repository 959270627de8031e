# Buffer tree procedures

# Centre of a pin in microns
proc pin_center {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Loads of a net, as {iterm x y}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads [list $iterm {*}[pin_center $iterm]]
  }
  return $loads
}

# Split points into groups
# The points are cut at the median of their longer side into parts whose
# counts keep the ratio of the groups that each part needs, so the groups come
# out of nearly equal count, no larger than size and no wider than span.
proc split_points {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1 && ($width + $height <= $span || $count == 1)} {
    return [list $points]
  }
  set groups [expr {max($groups, 2)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set cut [expr {round($count * double($groups / 2) / $groups)}]
  set cut [expr {min(max($cut, 1), $count - 1)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_points [lrange $sorted $cut end] $size $span]]
}

# Drive a list of load pins through a new cell at a given place
# The cell is a buffer or an inverter, made and wired in the database, and
# its input takes the place of the loads on their net.
proc insert_driver {loads cell x y name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index [incr ::tree_cell_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
  set net [[lindex $loads 0] getNet]
  set output_net [odb::dbNet_create $block ${name}_${index}_net]
  $output_net setSigType [$net getSigType]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $input
}

# Drive each group of loads through a new cell at its centre
# Returns the new cells' inputs as {iterm x y}.
proc drive_groups {groups cell name} {
  set drivers {}
  foreach group $groups {
    set x [mean [lmap load $group {lindex $load 1}]]
    set y [mean [lmap load $group {lindex $load 2}]]
    set input [insert_driver [lmap load $group {lindex $load 0}] $cell $x $y $name]
    lappend drivers [list $input $x $y]
  }
  return $drivers
}

# Build a tree level by level
# Every load gets the same number of buffers between it and the net's
# driver. levels lists {cell size span name} from the loads upward.
proc build_levels {loads levels} {
  foreach level $levels {
    lassign $level cell size span name
    set groups [split_points $loads $size $span]
    set loads [drive_groups $groups $cell $name]
    puts [format "  %-24s %5d groups of %s" $name [llength $groups] $cell]
  }
  return $loads
}

# Carry a net from its port or driver to a far load through a chain of cells
# The cells stand on the straight line from the source to the load, one each
# stage length at most and the first beside the source. With inverters the
# chain takes one more cell where its count would not have the given parity.
# Returns the cells from the source on, as {instance x y}.
proc build_chain {x0 y0 load cell stage name parity} {
  lassign $load iterm x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $stage)))}]
  if {$parity >= 0 && $stages % 2 != $parity} {
    incr stages
  }
  set cells {}
  for {set index [expr {$stages - 1}]} {$index >= 0} {incr index -1} {
    set share [expr {double($index) / $stages}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set iterm [insert_driver [list $iterm] $cell $x $y $name]
    set cells [linsert $cells 0 [list [$iterm getInst] $x $y]]
  }
  puts [format "  %-24s %5d cells over %.0f um" $name $stages $length]
  return $cells
}

proc build_trunk {port_name load cell stage name {parity -1}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[$block findBTerm $port_name] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [build_chain $x0 $y0 $load $cell $stage $name $parity]
}

# Move tree cells to the centres of their loads
# The cells are given from the leaves up, so that each level follows the
# one below it.
proc center_cells {names} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set loads [net_loads [$iterm getNet]]
      }
    }
    set x [mean [lmap load $loads {lindex $load 1}]]
    set y [mean [lmap load $loads {lindex $load 2}]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# Output pin of a cell
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Clock arrival and registers of a gate or region buffer
proc late_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene func_ss -digits 4 [get_pins $pin_name]}
  if {[regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    if {[string is double -strict $rise_late]} {
      return $rise_late
    }
    return $fall_late
  }
  return ""
}

proc group_leaves {inst} {
  set leaves {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match clock_* [$load getName]]} {
          continue
        }
        if {[string match clock_leaf_* [$load getName]]} {
          lappend leaves [$load getName]/Y
        } else {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc group_arrival {leaves} {
  set arrivals [lmap pin $leaves {late_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Sizes that bring the registers of every gate and region buffer to one arrival
# Each head is tried at every size of its kind in CLOCK_HEAD_SIZES and left
# as it was. The aim is the arrival that the given share of the groups
# reaches at their fastest size. Returns {cell master ...} and prints a
# summary.
proc head_sizes {gates share} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_region_* [$inst getName]] || $inst in $gates} {
      set leaves [group_leaves $inst]
      if {[llength $leaves] && [late_arrival [lindex $leaves 0]] ne ""} {
        lappend heads [list $inst $leaves [[$inst getMaster] getName]]
      }
    }
  }
  set choices {}
  set fastest {}
  set before {}
  foreach head $heads {
    lassign $head inst leaves original
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    lappend before [group_arrival $leaves]
    set family [regsub {_\d+$} $original ""]
    set arrivals {}
    foreach master [lsearch -all -inline -regexp $::env(CLOCK_HEAD_SIZES) "^${family}_\\d+\$"] {
      replace_cell [get_cells [$inst getName]] $master
      lappend arrivals [list $master [group_arrival $leaves]]
    }
    replace_cell [get_cells [$inst getName]] $original
    $inst setDoNotTouch $kept
    lappend choices $arrivals
    lappend fastest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 1}]]
  }
  set aim [lindex [lsort -real $fastest] [expr {int([llength $fastest] * $share)}]]
  set result {}
  set counts [dict create]
  set after {}
  foreach head $heads arrivals $choices {
    lassign $head inst leaves
    set best [lindex [lsort -real -index 1 [lmap pair $arrivals {
      list [lindex $pair 0] [expr {abs([lindex $pair 1] - $aim)}]
    }]] 0]
    lappend result [$inst getName] [lindex $best 0]
    dict incr counts [string map {sky130_fd_sc_hd__ ""} [lindex $best 0]]
    set arrival [lindex [lsearch -inline -index 0 $arrivals [lindex $best 0]] 1]

    # Slow the branches of a group that its smallest head leaves early
    if {$arrival < $aim - $::env(CLOCK_HEAD_TOLERANCE)} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set original [[$inst getMaster] getName]
      replace_cell [get_cells [$inst getName]] [lindex $best 0]
      set branches {}
      foreach iterm [[[output_pin $inst] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match clock_branch_* [[$iterm getInst] getName]]} {
          lappend branches [$iterm getInst]
        }
      }
      set originals {}
      foreach branch $branches {
        lappend originals [list $branch [[$branch getMaster] getName] [$branch isDoNotTouch]]
        $branch setDoNotTouch 0
      }
      set pick ""
      foreach master $::env(CLOCK_BRANCH_SLOW) {
        foreach branch $branches {
          replace_cell [get_cells [$branch getName]] $master
        }
        set slowed [group_arrival $leaves]
        if {abs($slowed - $aim) < abs($arrival - $aim)} {
          set pick $master
          set arrival $slowed
        }
      }
      foreach entry $originals {
        lassign $entry branch master branch_kept
        replace_cell [get_cells [$branch getName]] $master
        $branch setDoNotTouch $branch_kept
      }
      replace_cell [get_cells [$inst getName]] $original
      $inst setDoNotTouch $kept
      if {$pick ne ""} {
        foreach branch $branches {
          lappend result [$branch getName] $pick
        }
        dict incr counts "branches [string map {sky130_fd_sc_hd__ ""} $pick]" [llength $branches]
      }
    }
    lappend after $arrival
  }
  puts [format "Gates and region buffers: group means %.3f to %.3f ns, aim %.3f ns, sized to %.3f to %.3f ns: %s" \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $aim \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
    [join [lmap {master count} $counts {format "%s x%d" $master $count}] ", "]]
  return $result
}
