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
extract_for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name [file rootname [file tail $::env(VIEW_FILE)]] $::env(VIEW_FILE)

# mean clock arrival at the registers on the data ports' paths, from the
# clock pin, which the top aligns its own registers to; test and reset pins
# reach every register and stay out
set_propagated_clock [all_clocks]
set test_ports [get_ports {scan_* test_mode mbist_mode rst_n}]
set inputs [delete_from_list [all_inputs -no_clocks] $test_ports]
set outputs [delete_from_list [all_outputs] $test_ports]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  if {[catch {get_property $pin instance} inst] || [get_property $inst is_macro]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock_pin] == 1} {
    dict set port_registers [get_full_name $inst] [get_property $clock_pin arrival_max_rise]
  }
}
if {[dict size $port_registers] == 0} {
  fail "no registers found on port paths"
}
set arrivals [dict values $port_registers]
set insertion [open [file rootname $::env(VIEW_FILE)].insertion w]
puts $insertion [format "port_registers %d mean %.1f min %.1f max %.1f" [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $insertion
