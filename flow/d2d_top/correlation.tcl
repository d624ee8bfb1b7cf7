set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $flow_dir] lib eco.tcl]
source [file join $flow_dir clock_report.tcl]
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set folder $::env(STAGE_DIR)
file mkdir $folder

# The same routed layout is timed three ways: on the flow's own extraction,
# on sign-off's parasitics, and on the flow's extraction with the kit's via
# resistances, which sign-off sets on the cut layers and the technology LEF
# leaves at zero.
extract_for_timing
report_clock_figures $folder/flow.txt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/flow.spef

read_signoff_parasitics $::env(PARASITICS_DIR)
report_clock_figures $folder/signoff.txt

set_cut_resistances
extract_for_timing
report_clock_figures $folder/flow_cuts.txt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/flow_cuts.spef
