# the layout tool's own commands, behind the names that the flow calls

# A reroute in a late repair round can close a ring of wire on a net, which
# the wiring check counts as a fault. The router's finishing pass opens such
# rings and mends any markers left.
proc mend_routing {} {
  finish_route
}

# extraction for timing, with the kit's rules
proc use_extraction_rules {path} {
  set_extraction_rules_file $path
}

proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# Repair on extracted wires in rounds, each routed and extracted again. The
# flow names the rounds, its margins in ps, the setup repair's options and
# the router's layers and time limit.
proc repair_on_extracted_wires {rounds setup_margin hold_margin repair_options route_options} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args $repair_options -hold_args $repair_options -route_args $route_options
}

# opens, dead ends, rings and joints of the routed wiring, by metal alone
proc count_wiring_faults {} {
  return [check_wiring]
}
