source [file join [file dirname [file dirname [file normalize [info script]]]] lib design.tcl]

# In the die each tap's net drives two clock pins through about 3 kohm of
# wire, so the pins see 80 to 140 ps of transition, and the partition's port
# registers sit later behind them than behind an ideal pin (253 against
# 220 ps at SS on the release-1.3 layout). The mean is tabled against the
# pin's transition, one corner a session, for the top to read at the
# transition of its own tap nets.
set copy [file join $::env(STAGE_DIR) insertion_constraints_$::env(CORNERS)]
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
set clock_tree_built 1
read_constraints [file join $copy [file tail $::env(SDC_FILE)]]
set_wire_values

# sign-off's parasitics of the partition, as the flat check reads it
read_spef $::env(PARTITION_SPEF)
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  puts "reference pin of the port budgets: [lindex [split $key ,] 1]"
}

# registers on the data ports' paths; test and reset pins reach every
# register and stay out
set test_ports [get_ports {scan_* test_mode mbist_mode rst_n}]
set inputs [delete_from_list [all_inputs -no_clocks] $test_ports]
set outputs [delete_from_list [all_outputs] $test_ports]
set clock_pins {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  if {[catch {get_property $pin instance} inst] || [get_property $inst is_macro]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock_pin] == 1} {
    dict set clock_pins [get_full_name $inst] $clock_pin
  }
}
if {[dict size $clock_pins] == 0} {
  fail "no registers found on port paths"
}

set table [open $::env(TABLE_FILE) w]
puts $table "# transition_ps mean_ps min_ps max_ps over [dict size $clock_pins] port registers"
foreach transition {0 20 40 60 80 100 120 140 160 180 200} {
  set_input_transition $transition [get_ports clk]
  set arrivals [lmap pin [dict values $clock_pins] {get_property $pin arrival_max_rise}]
  puts $table [format "%d %.1f %.1f %.1f" $transition [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $table
