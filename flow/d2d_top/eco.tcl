set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $flow_dir] lib eco.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_signoff_parasitics $::env(PARASITICS_DIR)
allow_delay_cells

# The last buffer of each pair's clock chain is sized again on sign-off's
# parasitics, for the pair's registers to lie closest to the partitions'
# pins plus their port-register insertion at both corners, weighed against
# the windows of 20 ps at SS and 10 ps at FF. With both corners loaded the
# late arrival is the SS one and the early arrival the FF one with the 5%
# early derate; a difference of two early arrivals from the tap times
# 1.05 / 0.95 is the same difference late at FF.
proc partition_insertion {corner} {
  set path [file join $::env(BUILD_DIR) d2d_link 6_final d2d_link_$corner.insertion]
  if {[catch {open $path} file] || ![regexp {mean (\S+)} [gets $file] -> mean]} {
    fail "no insertion delay of the partition at $path"
  }
  close $file
  return $mean
}

proc leaf_registers {net} {
  set registers {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend registers [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $registers
}

# mean late (SS) and early (FF) arrival at the named register clock pins
proc mean_clock_arrivals {names} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set late 0.0
  set early 0.0
  foreach name $names {
    lassign [dict get $arrivals $name] max min
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
  }
  return [list [expr {$late / [llength $names]}] [expr {$early / [llength $names]}]]
}

proc retune_chains {} {
  set block [stage_block]
  set insertion_ss [partition_insertion ss]
  set insertion_ff [partition_insertion ff]
  set late_over_early [expr {1.05 / 0.95}]
  set report [open $::env(STAGE_DIR)/chains.txt w]
  for {set pair 0} {$pair < [llength [instances_of d2d_link]] / 2} {incr pair} {
    set last ""
    for {set step 1} {[$block findInst clock_align_${pair}_$step] ne "NULL"} {incr step} {
      set last [$block findInst clock_align_${pair}_$step]
    }
    if {$last eq ""} {
      puts $report "pair $pair: no chain buffer"
      continue
    }
    set registers [leaf_registers [[$last findITerm Y] getNet]]
    set pins_late 0.0
    set pins_early 0.0
    foreach link [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set pin [get_pins u_link$link/clk]
      set pins_late [expr {$pins_late + [get_property $pin arrival_max_rise] / 2}]
      set pins_early [expr {$pins_early + [get_property $pin arrival_min_rise] / 2}]
    }
    set before [[$last getMaster] getName]
    set best ""
    foreach size {4 6f 8 12f 16f 24} {
      set master BUFx${size}_ASAP7_75t_R
      replace_cell [$last getName] $master
      lassign [mean_clock_arrivals $registers] late early
      set error_ss [expr {$late - $pins_late - $insertion_ss}]
      set error_ff [expr {($early - $pins_early) * $late_over_early - $insertion_ff}]
      set score [expr {max(abs($error_ss) / 20.0, abs($error_ff) / 10.0)}]
      if {$best eq "" || $score < [lindex $best 1]} {
        set best [list $master $score $error_ss $error_ff]
      }
    }
    lassign $best master score error_ss error_ff
    replace_cell [$last getName] $master
    puts $report [format "pair %d: %s from %s, registers %+.1f ps at SS and %+.1f ps at FF from the partitions' port registers" \
      $pair $master $before $error_ss $error_ff]
  }
  close $report
}

set strips [close_south_strip]
set edits [eco_round {-bottom_routing_layer M2 -top_routing_layer M7} retune_chains]
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

# ci checks
check_macros
check_legal
check_supplies
check_routed $::env(STAGE_DIR) $router_markers_allowed

if {$edits > 0} {
  extract_parasitics -for_timing
}
report_stage $::env(STAGE_DIR)
report_clock_trunk $::env(STAGE_DIR)/trunk.txt
save_stage $::env(DESIGN)
