source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# north band kept off M6
set_global_routing_region_adjustment [list 0 [expr {$die_height - $north_band}] $die_width $die_height] -layer M6 -adjustment 1.0

# first placement
global_placement -timing_driven -density 0.6

# scan chains by location
source [file join $flow_dir scan.tcl]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_bare_inputs

# buffers, sizes and legal sites
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

# ci checks
check_macros
check_legal
check_supplies
check_constrained $::env(STAGE_DIR)/check_setup.rpt

report_stage $::env(STAGE_DIR)
save_stage $::env(DESIGN)
write_abstract_lef $::env(STAGE_DIR)/$::env(DESIGN).lef
write_without_ports {scan_out} $::env(STAGE_DIR)/$::env(DESIGN).noscan.v
