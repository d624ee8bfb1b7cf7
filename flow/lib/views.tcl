source [file join [file dirname [info script]] design.tcl]

# Views are written from a copy of the constraints without set_driving_cell,
# which would otherwise add the port driver's delay to every arc of the model.
set copy [file join $::env(STAGE_DIR) view_constraints_$::env(CORNERS)]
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

# one corner, on the routed and extracted layout
read_kit
load_stage $::env(STAGE_INPUT)
set clock_tree_built 1
read_constraints [file join $copy [file tail $::env(SDC_FILE)]]
set_wire_values
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name [file rootname [file tail $::env(VIEW_FILE)]] $::env(VIEW_FILE)
