set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]
set_routing_layers -signal M2-M7 -clock M4-M7
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# global route
allow_delay_cells
set strips [close_south_strip]
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_brief $::env(STAGE_DIR)/global_route.txt

# repair on the global routes, hold for the first time
global_route -start_incremental
repair_timing -setup -skip_pin_swap
set buffers_before [dict get [count_cells] buffers]
repair_timing -hold -hold_margin 5 -skip_pin_swap
set hold_cells [expr {[dict get [count_cells] buffers] - $buffers_before}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_brief $::env(STAGE_DIR)/global_route_repaired.txt
set brief [open $::env(STAGE_DIR)/global_route_repaired.txt a]
puts $brief "hold cells $hold_cells"
close $brief

# M8 and M9 carry the supply mesh alone. The route is held to a wall time,
# since it has stalled on its last markers before; what it leaves is
# counted below and judged by sign-off.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $route_seconds
write_db $::env(STAGE_DIR)/$::env(DESIGN)_routed.odb

# repair on extracted wires
repair_on_extracted_wires 2 0 3 {-skip_pin_swap} {-bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 900}
mend_routing

foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# ci checks
check_macros
check_legal
check_supplies
check_routed $::env(STAGE_DIR) $router_markers_allowed

extract_for_timing
report_stage $::env(STAGE_DIR)
report_clock_trunk $::env(STAGE_DIR)/trunk.txt
save_stage $::env(DESIGN)
