# The technology LEF gives the cut layers no resistance, so the extractor
# joins layers for free. The kit's wire settings hold a resistance for each
# via layer, in kohm, which is set here on the cut layers in ohm.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set count 0
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        fail "no cut layer $name for the via resistance"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  close $source
  if {$count == 0} {
    fail "no via resistances in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  return $count
}

# register clock pins behind a clock net, through repeaters and, if asked,
# clock gates
proc clock_sinks {net {through_gates 0}} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $inst]} {
          lappend sinks [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[is_repeater $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# late arrival at SS and early arrival at FF, in ps, derates included
proc pin_arrivals {name} {
  set pin [get_pins $name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc mean_arrivals {names} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set late 0.0
  set early 0.0
  foreach name $names {
    if {![dict exists $arrivals $name]} {
      fail "no clock arrival at $name"
    }
    lassign [dict get $arrivals $name] max min
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
  }
  return [list [expr {$late / [llength $names]}] [expr {$early / [llength $names]}]]
}

proc report_clock_figures {path} {
  set block [stage_block]
  set report [open $path w]
  foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
    lassign $inst name inst
    if {![regexp {^clock_(root|trunk_|tap_|align_|free_gate)} $name]} {
      continue
    }
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    lassign [pin_arrivals $name/$output] late early
    puts $report [format "cell %-24s %-20s %7.1f %7.1f" $name [[$inst getMaster] getName] $late $early]
  }
  foreach inst [instances_of d2d_link] {
    lassign [pin_arrivals [$inst getName]/clk] late early
    puts $report [format "pin %-25s %-20s %7.1f %7.1f" [$inst getName]/clk d2d_link $late $early]
  }
  for {set pair 0} {[$block findInst clock_tap_${pair}_1] ne "NULL"} {incr pair} {
    set last 1
    while {[$block findInst clock_tap_${pair}_[expr {$last + 1}]] ne "NULL"} {
      incr last
    }
    set sinks [clock_sinks [[[$block findInst clock_tap_${pair}_$last] findITerm Y] getNet]]
    lassign [mean_arrivals $sinks] late early
    puts $report [format "mean pair%-21d %-20d %7.1f %7.1f" $pair [llength $sinks] $late $early]
  }
  set middle [$block findInst clock_tap_middle]
  if {$middle ne "NULL"} {
    set sinks [clock_sinks [[$middle findITerm Y] getNet] 1]
    lassign [mean_arrivals $sinks] late early
    puts $report [format "mean %-25s %-20d %7.1f %7.1f" middle [llength $sinks] $late $early]
  }
  close $report
}

# the partition's port-register insertion against its clock pin's
# transition, one table a corner
proc read_insertion_table {corner} {
  set path [file join $::env(BUILD_DIR) d2d_link 6_final d2d_link_$corner.insertion_table]
  if {[catch {open $path} file]} {
    fail "no insertion table of the partition at $path"
  }
  set rows {}
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
      fail "cannot read '$line' in $path"
    }
    lappend rows [lrange $line 0 1]
  }
  close $file
  if {[llength $rows] < 2} {
    fail "too few rows in $path"
  }
  return $rows
}

proc insertion_at {table transition} {
  set last [expr {[llength $table] - 1}]
  if {$transition < [lindex $table 0 0] || $transition > [lindex $table $last 0]} {
    fail [format "clock pin transition %.1f ps outside the insertion table" $transition]
  }
  for {set row 1} {$row <= $last} {incr row} {
    lassign [lindex $table [expr {$row - 1}]] t0 m0
    lassign [lindex $table $row] t1 m1
    if {$transition <= $t1} {
      return [expr {$m0 + ($m1 - $m0) * ($transition - $t0) / ($t1 - $t0)}]
    }
  }
}

# A partition pin's arrival plus the partition's insertion at the pin's
# own transition, late at SS and early at FF. The table holds late arrivals,
# so the FF insertion is scaled to the early derate.
proc partition_register_arrivals {pin_name} {
  global insertion_tables
  if {![info exists insertion_tables]} {
    set insertion_tables [dict create ss [read_insertion_table ss] ff [read_insertion_table ff]]
  }
  set pin [get_pins $pin_name]
  set late [expr {[get_property $pin arrival_max_rise] + \
    [insertion_at [dict get $insertion_tables ss] [get_property $pin slew_max_rise]]}]
  set early [expr {[get_property $pin arrival_min_rise] + 0.95 / 1.05 * \
    [insertion_at [dict get $insertion_tables ff] [get_property $pin slew_min_rise]]}]
  return [list $late $early]
}
