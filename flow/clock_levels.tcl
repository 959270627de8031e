# Stages of the core_clk tree of one layout stage, at ss in func
#
# Walks the tree from the core_clk pin and writes, for every stage (the cells
# that stand the same number of cells below the pin), the count of cells and
# their masters, the wire of their output nets, the load on them, the cell
# delays and the earliest and latest arrival at their outputs; and for the
# registers and macro pins at the end, the earliest, mean and latest arrival
# and the spread. The wire is the routed length where the net is routed and
# its half-perimeter where it is not. The stage is LEVELS_STAGE in
# LAYOUT_DIR, with LEVELS_SPEF for the routed layout.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 2
foreach lib $::env(LEVELS_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(LEVELS_STAGE)
read_db $::env(LAYOUT_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(LEVELS_SPEF)] && $::env(LEVELS_SPEF) ne ""} {
  read_spef $::env(LEVELS_SPEF)
  set parasitics "extraction [file tail $::env(LEVELS_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Arrival of the rising core_clk edge at a pin, late figure
# After an odd count of inverters the pin falls on that edge.
proc arrival {pin_name} {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin_name]}
  if {[regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    if {[string is double -strict $rise_late]} {
      return $rise_late
    }
    if {[string is double -strict $fall_late]} {
      return $fall_late
    }
  }
  error "clock_levels: no core_clk arrival at $pin_name"
}

# Length of a net in microns: routed, or the half-perimeter of its pins
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    return [list [expr {[$wire getLength] / double($::dbu)}] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}] half-perimeter]
}

proc tree_cell {inst} {
  return [regexp {__(clkinv|clkbuf|inv|buf|clkinvlp|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

# Walk the tree
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set nets [list [$block findNet core_clk]]
set depth 0
set input_arrival [dict create]
set rows {}
set sinks {}
while {[llength $nets]} {
  incr depth
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend cells $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {![llength $cells]} {
    break
  }
  set masters [dict create]
  set lengths {}
  set loads {}
  set delays {}
  set arrivals {}
  set kinds {}
  set next {}
  foreach inst $cells {
    set name [$inst getName]
    dict incr masters [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
    set out [output_iterm $inst]
    set in [input_iterm $inst]
    set out_net [$out getNet]
    lassign [net_length $out_net] length kind
    lappend lengths $length
    lappend kinds $kind
    lappend loads [get_property [get_nets [$out_net getName]] capacitance]
    set a_out [arrival $name/[[$out getMTerm] getName]]
    set a_in [arrival $name/[[$in getMTerm] getName]]
    lappend arrivals $a_out
    lappend delays [expr {$a_out - $a_in}]
    lappend next $out_net
  }
  set master_text [join [lmap {master count} $masters {format "%s x%d" $master $count}] ", "]
  lappend rows [list $depth [llength $cells] $master_text \
    [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::max {*}$lengths] [lsort -unique $kinds] \
    [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set nets $next
}

# Arrival at the registers and macro pins
set all {}
set halves [dict create west {} east {}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set value [arrival [$inst getName]/[[$iterm getMTerm] getName]]
  lappend all $value
  lassign [$iterm getAvgXY] found x y
  dict lappend halves [expr {$x < $middle ? "west" : "east"}] $value
}

set out [open $::env(LEVELS_REPORT) w]
puts $out "core_clk tree of $stage, func at ss, $parasitics"
puts $out "Stage: cells, masters; output wire total and longest (um); load min-max (pF);"
puts $out "       cell delay min-max (ns); arrival at the outputs earliest-latest (ns)"
foreach row $rows {
  lassign $row depth count masters total longest kinds load_min load_max delay_min delay_max early late
  puts $out [format "%2d %5d  %s" $depth $count $masters]
  puts $out [format "         wire %9.0f %6.0f (%s)  load %.3f-%.3f  delay %.3f-%.3f  arrival %.3f-%.3f" \
    $total $longest [join $kinds /] $load_min $load_max $delay_min $delay_max $early $late]
}
proc sink_line {label values} {
  if {![llength $values]} {
    return [format "%-6s none" $label]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%-6s %5d pins  earliest %.3f  mean %.3f  latest %.3f  spread %.3f" $label [llength $values] \
    $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}
puts $out "Registers, gates' clock pins excluded, and macro pins at the end of the tree"
puts $out [sink_line all $all]
foreach half {west east} {
  puts $out [sink_line $half [dict get $halves $half]]
}
close $out
puts "clock_levels: wrote $::env(LEVELS_REPORT)"
