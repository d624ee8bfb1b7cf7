set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# timing on extracted wires
extract_for_timing
report_stage $::env(STAGE_DIR)
foreach corner $::env(CORNERS) {
  report_clock_skew -corner $corner > $::env(STAGE_DIR)/clock_skew_$corner.rpt
  report_clock_latency -corner $corner > $::env(STAGE_DIR)/clock_latency_$corner.rpt
}

save_stage $::env(DESIGN)

# abstract for the top, whose pin strips flow/lib/abstract.py then opens
file mkdir $::env(STAGE_DIR)/merged
write_abstract_lef $::env(STAGE_DIR)/merged/$::env(DESIGN).lef
check_band_free $::env(STAGE_DIR)/merged/$::env(DESIGN).lef M6 [expr {$die_height - $north_band}]
