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
set propagated [expr {$::env(FLAT_TOP_SPEF) ne "" || $::env(FLAT_PROPAGATE) eq "1"}]
if {$propagated} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc [need $::env(FLAT_SDC)]} message]} {
  stop "read_sdc $::env(FLAT_SDC): $message"
}

# The timer passes no edge through a clock gate whose test enable is held at
# 1 (scan_en in shift), and the registers behind it then read no clock. The
# test enable is released to 0, which leaves the gate's clock arcs as they
# are, and the function enable stays free. Where the function enable is held
# at 0 as well (a gate that only the test enable opens), it is set to don't
# care, so the gate is timed open, as it is.
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
    set held [expr {[sta::pin_sim_logic_value $enable] eq "0"}]
    set_case_analysis 0 $test_enable
    puts "FLAT NOTE test enable released on [get_full_name $gate]"
    if {$held} {
      set_logic_dc $enable
      puts "FLAT NOTE function enable released on [get_full_name $gate], open only by its test enable"
    }
  } elseif {[sta::pin_sim_logic_value $enable] eq "1"} {
    # A function enable held at 1 (a free-running gate behind the inverted
    # scan_en) blocks the rising clock edge the same way. It is set to don't
    # care, so both edges pass.
    set_logic_dc $enable
    puts "FLAT NOTE function enable released on [get_full_name $gate]"
  }
}

# the routed netlists hold the clock trees; placed ones are timed with ideal clocks unless propagation is asked for
if {$propagated} {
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

# Clock alignment of the top and the partitions. Every arrival is the late
# arrival of the rising clock edge, less the time of that edge at the source.
puts "RESULT clocks [expr {$propagated ? "propagated" : "ideal"}]"
set partitions $::env(FLAT_INSTANCES)

proc partition_of {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return ""
}

proc edges_of {pin direction role} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex ${direction}_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq $role} {
        lappend found $edge
      }
    }
    $edges finish
  }
  return $found
}

proc rise_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock]} {
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

proc clocks_at {pin} {
  set names {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [[$paths next] tag] -> clock]} {
        lappend names $clock
      }
    }
    $paths finish
  }
  return [lsort -unique $names]
}

proc ps {time} {
  if {$time eq ""} {
    return none
  }
  return [format %.3f $time]
}

# register clock pins, macros left out
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
    dict set sinks $pin 1
  }
}

proc is_clock_cell {cell} {
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]}
}

# The top's register clock pins that a driver pin reaches through buffers,
# inverters and clock gates. The walk stops at the partitions' boundary.
proc clock_fanout {driver} {
  set found {}
  set seen [dict create $driver 1]
  set pending [list $driver]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    foreach wire [edges_of $pin out wire] {
      set load [$wire to_pin]
      if {[dict exists $seen $load] || [get_property $load is_port] || [partition_of $load] ne ""} {
        continue
      }
      dict set seen $load 1
      if {[dict exists $::sinks $load]} {
        lappend found $load
      } elseif {[is_clock_cell [$load instance]]} {
        foreach arc [edges_of $load out combinational] {
          set output [$arc to_pin]
          if {![dict exists $seen $output]} {
            dict set seen $output 1
            lappend pending $output
          }
        }
      }
    }
  }
  return $found
}

# The single clock input of a buffer or inverter, or "" for any other cell.
proc chain_input {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [$pin instance]
  if {[get_property $cell is_clock_gate] || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return ""
  }
  set inputs [lsort -unique [lmap arc [edges_of $pin in combinational] {$arc from_pin}]]
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

# From the driver of a clock gate's input back through the buffers and
# inverters that drive nothing but the next stage, to the first driver whose
# net has another load. Returns that driver and the chain's cells, nearest the
# junction first.
proc axi_junction {feed} {
  set chain {}
  set pin $feed
  set seen [dict create]
  while {![dict exists $seen $pin]} {
    dict set seen $pin 1
    if {[llength [edges_of $pin out wire]] != 1} {
      break
    }
    set input [chain_input $pin]
    if {$input eq ""} {
      break
    }
    set wires [edges_of $input in wire]
    if {[llength $wires] != 1} {
      break
    }
    set chain [linsert $chain 0 [$pin instance]]
    set pin [[lindex $wires 0] from_pin]
  }
  return [list $pin $chain]
}

proc report_group {key pins} {
  set times {}
  foreach pin $pins {
    set time [rise_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set skipped [expr {[llength $pins] - [llength $times]}]
  if {$skipped > 0} {
    puts "FLAT NOTE $skipped registers of group $key see no rising clock edge"
  }
  puts "RESULT ${key}_count [llength $times]"
  if {[llength $times] == 0} {
    foreach figure {mean min max} {
      puts "RESULT ${key}_$figure none"
    }
    return
  }
  puts "RESULT ${key}_mean [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]"
  puts "RESULT ${key}_min [ps [tcl::mathfunc::min {*}$times]]"
  puts "RESULT ${key}_max [ps [tcl::mathfunc::max {*}$times]]"
}

# registers behind the partition's data ports
set test_ports {scan_* test_mode mbist_mode rst_n clk}
proc port_registers {instance} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set port [regsub {\[.*} [get_name $pin] ""]
    if {[lsearch -exact [lmap pattern $::test_ports {string match $pattern $port}] 1] >= 0} {
      continue
    }
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  set ends {}
  if {[llength $inputs] > 0} {
    set ends [get_fanout -from $inputs -flat -endpoints_only]
  }
  if {[llength $outputs] > 0} {
    set ends [concat $ends [get_fanin -to $outputs -flat -startpoints_only]]
  }
  set found [dict create]
  foreach pin $ends {
    if {[get_property $pin is_port] || [partition_of $pin] ne $instance} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if {[dict exists $::sinks $clock_pin]} {
        dict set found $clock_pin 1
      }
    }
  }
  return [dict keys $found]
}

proc clock_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [list "" "there is no pin $name"]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list "" "$name is not connected"]
  }
  set drivers {}
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $candidate is_hierarchical]} {
      lappend drivers $candidate
    }
  }
  if {[llength $drivers] == 1} {
    return [list [lindex $drivers 0] ""]
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $drivers] == 0 && [llength $ports] > 0} {
    return [list "" "$name is driven by port [get_full_name [lindex $ports 0]], not by a cell"]
  }
  return [list "" "$name has [llength $drivers] driver cells"]
}

# pair taps
set pairs {}
set faults {}
foreach {first second} $partitions {
  if {$second eq ""} {
    lappend faults "$first has no partner to share a tap"
    continue
  }
  lassign [clock_driver $first/clk] one first_fault
  lassign [clock_driver $second/clk] two second_fault
  if {$one eq "" || $two eq ""} {
    lappend faults {*}[lsearch -all -inline -not [list $first_fault $second_fault] ""]
  } elseif {$one ne $two} {
    lappend faults "$first/clk and $second/clk have different drivers ([get_full_name $one], [get_full_name $two])"
  } else {
    lappend pairs $one $first $second
  }
}

if {[llength $faults] > 0} {
  if {$::env(FLAT_REQUIRE_TAPS) eq "1"} {
    foreach fault $faults {
      puts "FLAT ERROR no clock tap: $fault"
    }
    exit 1
  }
  puts "FLAT NOTE no clock taps, so no alignment ([lindex $faults 0])"
  puts "RESULT taps none"
  set pairs {}
} else {
  puts "RESULT taps [expr {[llength $pairs] / 3}]"
}

set tap_pairs [dict create]
set top_groups [dict create]
set pair 0
foreach {tap first second} $pairs {
  dict set tap_pairs $tap $pair
  puts "RESULT pair${pair}_tap [get_full_name [$tap instance]]"
  puts "RESULT pair${pair}_tap_arrival [ps [rise_arrival $tap]]"
  set side 0
  foreach instance [list $first $second] {
    set times {}
    foreach wire [edges_of $tap out wire] {
      set load [$wire to_pin]
      if {[partition_of $load] eq $instance} {
        set time [rise_arrival $load]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    puts "RESULT pair${pair}_pin${side} $instance/clk"
    puts "RESULT pair${pair}_pin${side}_arrival [ps [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]]"
    incr side
  }
  set top [clock_fanout $tap]
  dict set top_groups $pair $top
  report_group pair${pair}_top $top
  report_group pair${pair}_port [concat [port_registers $first] [port_registers $second]]
  incr pair
}

# the register block's clock gate, found by the clock generated at its output
set generated {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach source [$clock sources] {
    if {![get_property $source is_port] && [get_property [$source instance] is_clock_gate]} {
      lappend generated $clock $source
    }
  }
}
if {[llength $pairs] == 0 || [llength $generated] == 0} {
  puts "RESULT axi_gate none"
} elseif {[llength $generated] > 2} {
  stop "[expr {[llength $generated] / 2}] clocks are generated at clock gates, expected one"
} else {
  lassign $generated gated_clock output
  set gate [$output instance]
  set clock_inputs [lsort -unique [lmap arc [edges_of $output in combinational] {$arc from_pin}]]
  if {[llength $clock_inputs] != 1} {
    stop "[get_full_name $gate] has [llength $clock_inputs] clock inputs, expected one"
  }
  set clock_input [lindex $clock_inputs 0]
  set feeds [edges_of $clock_input in wire]
  if {[llength $feeds] != 1} {
    stop "[get_full_name $clock_input] has no driver"
  }
  set feed [[lindex $feeds 0] from_pin]
  puts "RESULT axi_gate [get_full_name $gate]"

  # The gate may hang on a chain of clock buffers or inverters of its own,
  # each driving only the next. The chain is traced back to the first net
  # that feeds anything else, the junction, and the registers in the
  # junction's clock fanout that are not behind the gate (those behind the
  # free-running gates among them) are the free group. Without a chain the
  # junction is the gate's own clock net.
  set junction [axi_junction $feed]
  set chain [lindex $junction 1]
  set junction [lindex $junction 0]
  puts "RESULT axi_chain [llength $chain]"
  puts "RESULT axi_junction [get_full_name $junction]"
  if {[llength $chain] > 0} {
    puts "FLAT NOTE [get_full_name $gate] is fed through [llength $chain] clock stages ([join [lmap cell $chain {get_full_name $cell}] {, }]) from [get_full_name $junction]"
  }

  set gated [clock_fanout $output]
  set middle [clock_fanout $junction]
  set behind [dict create]
  foreach pin $gated {
    dict set behind $pin 1
  }
  set free [lmap pin $middle {if {[dict exists $behind $pin]} continue; set pin}]
  report_group axi $gated
  report_group free $free
  report_group middle $middle

  # Trace the gate's clock back to its tap. A middle group fed from the
  # root, ahead of every tap, is judged against all pairs.
  set pin $junction
  while {![dict exists $tap_pairs $pin] && ![get_property $pin is_port]} {
    set inputs {}
    if {[is_clock_cell [$pin instance]]} {
      set inputs [lsort -unique [lmap arc [edges_of $pin in combinational] {$arc from_pin}]]
    }
    set wires {}
    if {[llength $inputs] == 1} {
      set wires [edges_of [lindex $inputs 0] in wire]
    }
    if {[llength $wires] != 1} {
      stop "the clock of [get_full_name $gate] comes from no tap or clock port (traced back to [get_full_name $pin])"
    }
    set pin [[lindex $wires 0] from_pin]
  }
  if {[dict exists $tap_pairs $pin]} {
    set pair [dict get $tap_pairs $pin]
    puts "RESULT middle_pair $pair"

    # the pair's own leaves, without the gate's registers
    set inside [dict create]
    foreach pin $middle {
      dict set inside $pin 1
    }
    set leaves [lmap pin [dict get $top_groups $pair] {if {[dict exists $inside $pin]} continue; set pin}]
    report_group pair${pair}_leaf $leaves
  } else {
    puts "RESULT middle_pair root"
  }

  # hold between the gated clock and its master
  set masters [lsearch -all -inline -not [clocks_at $clock_input] [get_name $gated_clock]]
  if {[llength $masters] == 0} {
    stop "no clock reaches [get_full_name $clock_input]"
  }
  set masters [get_clocks $masters]
  foreach {label from to} [list into_axi $masters $gated_clock from_axi $gated_clock $masters] {
    set worst ""
    foreach end [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      }
    }
    puts "RESULT hold_$label [ps $worst]"
    if {$worst ne ""} {
      puts "FLAT NOTE hold $label $path"
    }
  }
}

# Port hold by interface: the worst hold path through each group of partition
# pins or into each group of top ports, with its common-path credit, and the
# register that the top's constraints count port budgets from. Reported only.
if {[info exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "FLAT NOTE reference pin of [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
  }
}
set interfaces [list \
  txl through {u_link*/txl_data* u_link*/txl_valid u_link*/txl_first} \
  phy_rx through {u_link*/phy_rx_*} \
  rdret through {u_link*/rdret_in*} \
  dlv_data through {u_link*/dlv_data*} \
  fab to {fab*} \
  phy_tx to {phy*_tx_*}]
foreach {label kind patterns} $interfaces {
  if {$kind eq "to"} {
    set points [get_ports -quiet $patterns]
  } else {
    set points [get_pins -quiet $patterns]
  }
  if {[llength $points] == 0} {
    puts "RESULT port_hold_$label none"
    continue
  }
  sta::redirect_string_begin
  report_checks -path_delay min -$kind $points -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]} {
    puts "RESULT port_hold_$label none"
    continue
  }
  set credit 0.0
  regexp -line {^\s*(-?[\d.]+)\s+(?:[-\d.]+\s+)?clock reconvergence pessimism} $text -> credit
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  puts "RESULT port_hold_$label $slack"
  puts "RESULT port_hold_crpr_$label $credit"
  puts "FLAT NOTE port hold $label $slack ps, common path credit $credit ps, $start -> $end"
}
