proc stop {message} {
  puts "FLAT ERROR $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

foreach library $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty [need $library]} message]} {
    stop "read_liberty $library: $message"
  }
}

# partition first, so the top links its eight copies to it
foreach netlist [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {[catch {read_verilog [need $netlist]} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  stop "link_design $::env(FLAT_TOP): $message"
}

if {$::env(FLAT_TOP_SPEF) eq ""} {
  puts "FLAT NOTE no parasitics"
} else {
  if {[catch {read_spef [need $::env(FLAT_TOP_SPEF)]} message]} {
    stop "read_spef $::env(FLAT_TOP_SPEF): $message"
  }
  foreach instance $::env(FLAT_INSTANCES) {
    if {[catch {read_spef -path $instance [need $::env(FLAT_PARTITION_SPEF)]} message]} {
      stop "read_spef -path $instance: $message"
    }
  }
}

# Routed netlists hold the clock trees: the constraints then count port
# budgets from the registers' mean arrival, as sign-off does, and need to
# know that the tree is built before they are read.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc [need $::env(FLAT_SDC)]} message]} {
  stop "read_sdc $::env(FLAT_SDC): $message"
}

# The timer passes no edge through a clock gate whose test enable is held at
# 1 (scan_en in shift), and the registers behind it then read no clock. The
# test enable is released to 0, which leaves the gate's clock arcs as they
# are, and the function enable stays free.
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
    if {[sta::pin_sim_logic_value $enable] eq "0"} {
      stop "[get_full_name $gate] is open only by its test enable, which the timer cannot pass"
    }
    set_case_analysis 0 $test_enable
    puts "FLAT NOTE test enable released on [get_full_name $gate]"
  }
}

# the routed netlists hold the clock trees; placed ones are timed with ideal clocks
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
}

# every register must see a clock, or its paths go untimed
set clocked {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock] {
    dict set clocked [get_full_name $register] 1
  }
}
set unclocked 0
foreach register [all_registers] {
  if {![dict exists $clocked [get_full_name $register]]} {
    if {$unclocked < 5} {
      puts "FLAT NOTE no clock at [get_full_name $register]"
    }
    incr unclocked
  }
}
if {$unclocked > 0} {
  stop "$unclocked registers have no clock"
}

puts "RESULT time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
foreach {check side} {setup max hold min} {
  puts "RESULT ${check}_wns [format %.3f [worst_slack -$side]]"
  puts "RESULT ${check}_tns [format %.3f [total_negative_slack -$side]]"
}

# The retry buffer macros' own paths: into their address pins, into their
# enable and write data pins, and out of their read data, each at its worst.
# Test access adds no stage to them, so in mbist mode these are the paths
# through the test multiplexers.
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x128"]
puts "RESULT macros [llength $macros]"
if {[llength $macros] > 0} {
  set address [get_pins -of_objects $macros -filter "direction == input && lib_pin_name =~ addr_in*"]
  set write [get_pins -of_objects $macros -filter "direction == input && lib_pin_name !~ addr_in* && lib_pin_name != clk"]
  set read [get_pins -of_objects $macros -filter "direction == output"]
  foreach {group option pins} [list address -to $address write -to $write read -through $read] {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side $option $pins -group_path_count 1]
      if {[llength $ends] == 0} {
        stop "no timed path for the macros' $group pins"
      }
      set end [lindex $ends 0]
      puts "RESULT macro_${group}_$check [format %.3f [sta::time_sta_ui [$end slack]]]"
      puts "FLAT NOTE macro $group $check [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
}
