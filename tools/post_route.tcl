# Repair after detailed route (laypnr)

# Repair limits and setup on the extracted routes
# repair_routed_timing extracts with the maximum rules of the flow's
# settings, repairs slew, load and setup where they fail, routes the changed
# nets again and undoes a round that makes things worse. Hold is repaired
# later, on OpenROAD's extraction of each corner.
repair_routed_timing -skip_hold -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)]

# Mend the markers that the new routes left
finish_route

# Count the wiring faults
set ::wiring_faults [check_wiring]
