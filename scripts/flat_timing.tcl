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

# the routed netlists hold the clock trees; placed ones are timed with ideal clocks
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
}

puts "RESULT time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
foreach {check side} {setup max hold min} {
  puts "RESULT ${check}_wns [format %.3f [worst_slack -$side]]"
  puts "RESULT ${check}_tns [format %.3f [total_negative_slack -$side]]"
}
