set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $flow_dir] lib eco.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
read_signoff_parasitics $::env(PARASITICS_DIR)
allow_delay_cells

source [file join $flow_dir clock_report.tcl]

# Each chain is fitted again on sign-off's parasitics: as it stands or one
# buffer shorter, with every size of its last two buffers. A pair's registers
# aim at its partitions' port registers, read from each pin's arrival and
# transition; the middle group aims at the pairs' registers as fitted. The
# fit weighs the error against 10 ps at SS and 5 ps at FF, since the
# partitions' side of a tap holds wire that speeds up less from SS to FF than
# the chain's cells. With both corners loaded the late arrival is the SS one
# and the early arrival the FF one with the 5% early derate; a difference of
# two early arrivals times 1.05 / 0.95 is the same difference late at FF.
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
  set late_over_early [expr {1.05 / 0.95}]
  set report [open $::env(STAGE_DIR)/chains.txt w]
  set pairs [expr {[llength [instances_of d2d_link]] / 2}]
  set pair_registers {}
  foreach chain [concat [lsearch -all [lrepeat $pairs x] x] middle] {
    set last ""
    for {set step 1} {[$block findInst clock_align_${chain}_$step] ne "NULL"} {incr step} {
      set last [$block findInst clock_align_${chain}_$step]
    }
    if {$last eq ""} {
      puts $report "chain $chain: no buffer"
      continue
    }

    # Pairs aim at their partitions' port registers; the middle group, which
    # hangs on the root, aims at the pairs' registers as fitted.
    set ports_late 0.0
    set ports_early 0.0
    if {$chain eq "middle"} {
      set registers [clock_sinks [[$last findITerm Y] getNet] 1]
      lassign [mean_clock_arrivals $pair_registers] ports_late ports_early
    } else {
      set registers [leaf_registers [[$last findITerm Y] getNet]]
      foreach link [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
        lassign [partition_register_arrivals u_link$link/clk] late early
        set ports_late [expr {$ports_late + $late / 2}]
        set ports_early [expr {$ports_early + $early / 2}]
      }
    }
    set before [[$last getMaster] getName]
    set steps [expr {$step - 1}]

    # The chain as it stands, and one buffer shorter, where the last buffer
    # steps aside and the one before it drives the leaf net; each with every
    # size of its last buffer.
    set shapes [list [list $steps $last]]
    if {$steps >= 2} {
      lappend shapes [list [expr {$steps - 1}] [$block findInst clock_align_${chain}_[expr {$steps - 1}]]]
    }
    set leaf [[$last findITerm Y] getNet]
    set inner [[[lindex $shapes end 1] findITerm Y] getNet]
    set best ""
    foreach shape $shapes {
      lassign $shape length driver
      if {$driver ne $last} {
        [$last findITerm A] disconnect
        [$last findITerm Y] disconnect
        [$driver findITerm Y] disconnect
        [$driver findITerm Y] connect $leaf
      }
      set driver_before [[$driver getMaster] getName]
      set feeder NULL
      if {$length >= 2} {
        set feeder [$block findInst clock_align_${chain}_[expr {$length - 1}]]
      }
      set feeder_sizes {""}
      if {$feeder ne "NULL"} {
        set feeder_before [[$feeder getMaster] getName]
        set feeder_sizes {4 6f 8 12f 16f}
      }
      foreach feeder_size $feeder_sizes {
        set feeder_master ""
        if {$feeder_size ne ""} {
          set feeder_master BUFx${feeder_size}_ASAP7_75t_L
          replace_cell [$feeder getName] $feeder_master
        }
        foreach size {4 6f 8 12f 16f 24} {
          set master BUFx${size}_ASAP7_75t_L
          replace_cell [$driver getName] $master
          lassign [mean_clock_arrivals $registers] late early
          set error_ss [expr {$late - $ports_late}]
          set error_ff [expr {($early - $ports_early) * $late_over_early}]
          set score [expr {max(abs($error_ss) / 10.0, abs($error_ff) / 5.0)}]
          if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $master $score $error_ss $error_ff $length $feeder_master]
          }
        }
      }
      replace_cell [$driver getName] $driver_before
      if {$feeder ne "NULL"} {
        replace_cell [$feeder getName] $feeder_before
      }
      if {$driver ne $last} {
        [$driver findITerm Y] disconnect
        [$driver findITerm Y] connect $inner
        [$last findITerm A] connect $inner
        [$last findITerm Y] connect $leaf
      }
    }
    lassign $best master score error_ss error_ff length feeder_master
    if {$length < $steps} {
      set driver [lindex $shapes end 1]
      [$last findITerm A] disconnect
      [$last findITerm Y] disconnect
      odb::dbInst_destroy $last
      [$driver findITerm Y] disconnect
      odb::dbNet_destroy $inner
      [$driver findITerm Y] connect $leaf
      lappend ::eco_nets $leaf
      set last $driver
    }
    replace_cell [$last getName] $master
    if {$feeder_master ne ""} {
      replace_cell clock_align_${chain}_[expr {$length - 1}] $feeder_master
    }
    if {$chain ne "middle"} {
      lappend pair_registers {*}$registers
    }
    puts $report [format "chain %s: %d buffers from %d, last %s from %s, the one before %s, registers %+.1f ps at SS and %+.1f ps at FF from its aim" \
      $chain $length $steps $master $before [expr {$feeder_master eq "" ? "none" : $feeder_master}] $error_ss $error_ff]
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
  extract_for_timing
}
report_stage $::env(STAGE_DIR)
report_clock_trunk $::env(STAGE_DIR)/trunk.txt
save_stage $::env(DESIGN)
