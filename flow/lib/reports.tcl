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
  set counts [dict create cells 0 flops 0 buffers 0 macros 0 taps 0 LVT 0 RVT 0 SLVT 0]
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

proc report_stage {folder} {
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $folder/setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/hold.rpt
  report_checks -path_delay max -group_path_count 20 -format json > $folder/setup.json

  set summary [open $folder/summary.txt w]
  puts $summary "design $::env(DESIGN)"
  puts $summary [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $summary [format "hold wns %.1f ps" [sta::worst_slack -min]]
  puts $summary "utilization [utilization]"
  dict for {name value} [count_cells] {
    puts $summary "$name $value"
  }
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
