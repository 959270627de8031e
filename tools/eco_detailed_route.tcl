# Detailed route of the changed nets of a metal-only change (laypnr)

# Route without timing and mend antennas with metal alone
# No clock is read in this session, and -bridge_antennas keeps the antenna
# cure to metal jumpers, so the router adds no cell.
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -no_timing -bridge_antennas -verbose 1
