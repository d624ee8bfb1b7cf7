source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# One tree takes the registers, clk_axi behind its gate and the partitions'
# clock pins. The partitions' views carry their own insertion delay, which
# the tree builder counts, so each pin is reached that much ahead of the
# top's registers.
set buffers {}
foreach size {4 6f 8 12f} {
  lappend buffers [[lindex [masters_matching BUFx${size}_ASAP7_75t_R] 0] getName]
}
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -max_skew 20

# constraints behind the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup here, hold at global route: the tree's wires, estimated here at
# M5's resistance, move the partitions' clock pins by up to 20 ps against
# the top's registers once they are routed, and hold cells placed here on
# the estimate were half of them wasted there (run record "Top route to
# GDS").
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

# ci checks
check_macros
check_legal
check_supplies
check_constrained $::env(STAGE_DIR)/check_setup.rpt
check_buffered scan_en 16

report_stage $::env(STAGE_DIR)
foreach corner $::env(CORNERS) {
  report_clock_skew -include_internal_latency -corner $corner > $::env(STAGE_DIR)/clock_skew_$corner.rpt
  report_clock_latency -include_internal_latency -corner $corner > $::env(STAGE_DIR)/clock_latency_$corner.rpt
}
save_stage $::env(DESIGN)
