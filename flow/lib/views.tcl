source [file join [file dirname [info script]] design.tcl]

# Views are written from a copy of the constraints without set_driving_cell,
# which would otherwise add the port driver's delay to every arc of the model.
set copy [file join $::env(STAGE_DIR) view_constraints]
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

read_kit
load_stage $::env(STAGE_INPUT)
read_constraints [file join $copy [file tail $::env(SDC_FILE)]]
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_ss $::env(VIEW_FILE)
