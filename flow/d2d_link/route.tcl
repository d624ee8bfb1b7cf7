set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]
set_routing_layers -signal M2-M6 -clock M4-M6
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The north band stays free of M6 for the top's switch buses. An obstruction
# holds the router out of it and goes again before the database is saved.
set band [odb::dbObstruction_create $block [layer_named M6] 0 [dbu [expr {$die_height - $north_band}]] [dbu $die_width] [dbu $die_height]]

# global route
allow_delay_cells
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_brief $::env(STAGE_DIR)/global_route.txt

# repair on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 8 -skip_pin_swap
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_brief $::env(STAGE_DIR)/global_route_repaired.txt

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter 64

# repair on extracted wires
repair_on_extracted_wires 2 5 4 {-skip_pin_swap} {-bottom_routing_layer M2 -top_routing_layer M6}

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
odb::dbObstruction_destroy $band

# ci checks
check_macros
check_legal
check_supplies
check_routed $::env(STAGE_DIR)

extract_for_timing
report_stage $::env(STAGE_DIR)
save_stage $::env(DESIGN)
