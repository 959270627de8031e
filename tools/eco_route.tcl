# Routing of an edit on the routed layout (laypnr)

# Open the edit
# follow_edits, called ahead of the edit, opens the session in which it then
# places the new cells and routes the nets that changed, globally and in
# detail, leaving the rest of the wiring as it is.
follow_edits
uplevel #0 $::routed_edit
follow_edits -detailed -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
finish_route

# Count the wiring faults
set ::wiring_faults [check_wiring]
