proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# worst path summary
proc summarize_paths {json_path} {
  set input [open $json_path]
  set text [read $input]
  close $input
  set lines {}
  foreach check [lrange [regexp -all -inline -indices {"type": "check"} $text] 0 end] {
    lappend starts [lindex $check 0]
  }
  lappend starts [string length $text]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set record [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
    regexp {"startpoint": "([^"]*)"} $record -> start
    regexp {"endpoint": "([^"]*)"} $record -> end
    regexp {"slack": ([-0-9.e+]+)} $record -> slack
    set source [lindex [regexp -inline {"source_path": \[(.*?)\n  \]} $record] 1]
    set wire 0.0
    set cell 0.0
    set levels -1
    set previous ""
    foreach point [regexp -all -inline {\{[^{}]*\}} $source] {
      regexp {"arrival": ([-0-9.e+]+)} $point -> arrival
      if {$previous ne ""} {
        if {[string match {*"capacitance"*} $point]} {
          set cell [expr {$cell + $arrival - $previous}]
        } else {
          set wire [expr {$wire + $arrival - $previous}]
        }
      }
      if {[string match {*"capacitance"*} $point]} {
        incr levels
      }
      set previous $arrival
    }
    set total [expr {$wire + $cell}]
    set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
    lappend lines [format "%8.1f %3d %5.1f%%  %s -> %s" [picoseconds $slack] $levels $share $start $end]
  }
  return $lines
}

proc count_cells {} {
  set counts [dict create cells 0 flops 0 buffers 0 macros 0 taps 0 fillers 0 LVT 0 RVT 0 SLVT 0]
  set area 0.0
  foreach inst [[stage_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fillers
      continue
    }
    dict incr counts cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    switch -regexp -- $name {
      {_SL$} { dict incr counts SLVT }
      {_L$} { dict incr counts LVT }
      {_R$} { dict incr counts RVT }
    }
  }
  dict set counts cell_area_um2 [format %.1f $area]
  return $counts
}

# core utilization
proc utilization {} {
  set block [stage_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [format "%.1f%% of the core with macros and taps, %.1f%% of the core beside the macros" \
    [expr {100.0 * ($cells + $macros) / $core_area}] [expr {100.0 * $cells / ($core_area - $macros)}]]
}

proc slack_lines {} {
  if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] < 2} {
    return [list [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]] \
      [format "hold wns %.1f ps" [sta::worst_slack -min]]]
  }
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $lines
}

proc report_stage_brief {path} {
  set report [open $path w]
  puts $report [join [slack_lines] "\n"]
  puts $report "utilization [utilization]"
  close $report
}

proc report_stage {folder} {
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $folder/setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/hold.rpt
  report_checks -path_delay max -group_path_count 20 -format json > $folder/setup.json

  set summary [open $folder/summary.txt w]
  puts $summary "design $::env(DESIGN)"
  puts $summary [join [slack_lines] "\n"]
  puts $summary "utilization [utilization]"
  dict for {name value} [count_cells] {
    puts $summary "$name $value"
  }
  report_clock_arrival $summary
  puts $summary "worst paths: slack ps, levels, wire share, start -> end"
  foreach line [summarize_paths $folder/setup.json] {
    puts $summary $line
  }
  close $summary
}

# netlist without some ports
proc write_without_ports {ports path} {
  set block [stage_block]
  foreach bterm [ports_matching $ports] {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
  write_verilog $path
}

# clock arrival at the registers, and at those on port paths
proc report_clock_arrival {summary} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  if {[dict size $arrivals] == 0} {
    return
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $summary [format "clock arrival at %d registers: %.1f to %.1f ps, mean %.1f ps" \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

  set port_registers {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {![catch {get_property $pin instance} inst]} {
      lappend port_registers [get_full_name $inst]
    }
  }
  set worst 0.0
  set worst_name ""
  foreach name [lsort -unique $port_registers] {
    if {![dict exists $arrivals $name/CLK]} {
      continue
    }
    set gap [expr {abs([dict get $arrivals $name/CLK] - $mean)}]
    if {$gap > $worst} {
      set worst $gap
      set worst_name $name
    }
  }
  puts $summary [format "port registers: farthest %.1f ps from the mean (%s)" $worst $worst_name]
}


# the trunk's buffers and the partitions' clock pins, late arrival at each
# corner loaded
proc report_clock_trunk {path} {
  set report [open $path w]
  foreach inst [[stage_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(root|trunk_|tap_|align_|free_gate)} $name] || [[$inst getMaster] getName] eq "d2d_link"} {
      if {[[$inst getMaster] getName] eq "d2d_link"} {
        set pin [get_pins $name/clk]
      } else {
        set pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      }
      lassign [center_of $inst] x y
      puts $report [format "%-24s %-22s x %7.1f um  %6.1f ps" $name [[$inst getMaster] getName] [microns $x] \
        [get_property $pin arrival_max_rise]]
    }
  }
  close $report
}
