source [file join [file dirname [info script]] design.tcl]

set design $::env(DESIGN)
set folder $::env(VIEW_DIR)
file mkdir $folder

read_kit
load_stage $::env(STAGE_INPUT)
set clock_tree_built 1

# abstract and mode constraints
if {![info exists ::env(VIEW_CORNER)]} {
  if {[info exists ::env(ABSTRACT_FILE)]} {
    write_abstract_lef $::env(ABSTRACT_FILE)
  }
  foreach mode $::env(MODES) {
    set_mode $mode
    read_constraints [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
    write_sdc [file join $folder ${design}_$mode.sdc]
  }
  exit
}

set corner $::env(VIEW_CORNER)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The timing model is written from the flow's constraints without
# set_driving_cell, as for the partition's views, because the port driver
# would otherwise add its delay to every arc.
if {[info exists ::env(LIBERTY_FILE)]} {
  set copy [file join $::env(STAGE_DIR) constraints_$corner]
  file mkdir $copy
  foreach source [glob [file join [file dirname $::env(SDC_FILE)] *.sdc]] {
    set input [open $source]
    set output [open [file join $copy [file tail $source]] w]
    foreach line [split [read $input] "\n"] {
      if {![regexp {^\s*set_driving_cell} $line]} {
        puts $output $line
      }
    }
    close $input
    close $output
  }
  read_constraints [file join $copy [file tail $::env(SDC_FILE)]]
  set_wire_values
  extract_for_timing -ext_model_file $rules
  write_timing_model -library_name [file rootname [file tail $::env(LIBERTY_FILE)]] $::env(LIBERTY_FILE)
}

# parasitics with couplings
extract_parasitics -ext_model_file $rules
write_spef [file join $folder ${design}_$corner.spef]
