# Checks of the global routes (laypnr)

# Stop on any overflow of the derated capacity
# follow_edits brings the routes that detailed routing starts from up to
# date after the antenna repair and legalization, and returns their overflow.
set routes [follow_edits]
global_route -end_incremental -congestion_report_file $report_dir/route_final_congestion.rpt
set ::route_overflow [expr {int([dict get $routes overflow])}]
puts [format "Global routes: %d tracks of overflow on %d gcell edges" $::route_overflow [dict get $routes edges]]
if {$::route_overflow > 0 || [dict get $routes edges] > 0} {
  error "global routes overflow the derated capacity by $::route_overflow tracks"
}

# Stop unless the routes will close
# check_routability routes a copy against the real tracks, and the stage
# fails where it finds places that detailed routing can't fill.
if {![check_routability -report_file $report_dir/route_routability.rpt]} {
  error "global routes leave places that detailed routing can't fill"
}
set ::routes_checked 1
