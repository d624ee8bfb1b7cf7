set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $flow_dir] lib eco.tcl]
set block [stage_block]
set_routing_layers -signal M2-M6 -clock M4-M6
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
read_signoff_parasitics $::env(PARASITICS_DIR)
allow_delay_cells

# north band held free of M6 while wires are redone
set band [odb::dbObstruction_create $block [layer_named M6] 0 [dbu [expr {$die_height - $north_band}]] [dbu $die_width] [dbu $die_height]]
set edits [eco_round {-bottom_routing_layer M2 -top_routing_layer M6}]
odb::dbObstruction_destroy $band

# ci checks
check_macros
check_legal
check_supplies
check_routed $::env(STAGE_DIR)

if {$edits > 0} {
  extract_for_timing
}
report_stage $::env(STAGE_DIR)
save_stage $::env(DESIGN)
