set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $flow_dir] lib eco.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_signoff_parasitics $::env(PARASITICS_DIR)
allow_delay_cells

set strips [close_south_strip]
set edits [eco_round {-bottom_routing_layer M2 -top_routing_layer M7}]
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

# ci checks
check_macros
check_legal
check_supplies
check_routed $::env(STAGE_DIR) $router_markers_allowed

if {$edits > 0} {
  extract_parasitics -for_timing
}
report_stage $::env(STAGE_DIR)
save_stage $::env(DESIGN)
