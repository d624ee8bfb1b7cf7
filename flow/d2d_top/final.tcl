set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# timing on extracted wires
extract_for_timing
report_stage $::env(STAGE_DIR)
foreach corner $::env(CORNERS) {
  report_clock_skew -include_internal_latency -corner $corner > $::env(STAGE_DIR)/clock_skew_$corner.rpt
  report_clock_latency -include_internal_latency -corner $corner > $::env(STAGE_DIR)/clock_latency_$corner.rpt
}

save_stage $::env(DESIGN)
