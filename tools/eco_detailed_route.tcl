# Detailed route of the changed nets of a metal-only change (laypnr)

# Keep new wiring of the changed nets on the lower layers
# The router's top layer stays at met4, so that a net that only gains a pin
# keeps its met4 wires. Below that top layer the router would route such a
# net anew, and it gave up its met4 pieces.
set changed_nets {}
set net_list [open $::env(ECO_DIR)/rerouted_nets.txt]
foreach name [split [read $net_list] "\n"] {
  if {$name ne ""} {
    lappend changed_nets [get_nets $name]
  }
}
close $net_list
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) $changed_nets

# Route without timing and mend antennas with metal alone
# No clock is read in this session, and -bridge_antennas keeps the antenna
# cure to metal jumpers, so the router adds no cell.
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -no_timing -bridge_antennas -verbose 1
