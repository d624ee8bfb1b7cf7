# the layout tool's own commands, behind the names that the flow calls

# A reroute in a late repair round can close a ring of wire on a net, which
# the wiring check counts as a fault. The router's finishing pass opens such
# rings and mends any markers left.
proc mend_routing {} {
  finish_route
}
