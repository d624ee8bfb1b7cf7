proc read_signoff_parasitics {folder} {
  foreach {corner name} {slow SS fast FF} {
    set path [file join $folder $name.spef]
    if {![file exists $path]} {
      fail "no sign-off parasitics at $path"
    }
    read_spef -corner $corner $path
  }
}

# the next stronger cell of the same kind and flavour, or "" if none
proc stronger_master {name} {
  if {![regexp {^([A-Z0-9]+x)(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> base drive suffix flavour]} {
    return ""
  }
  set best ""
  set best_drive ""
  foreach master [masters_matching ${base}*$flavour] {
    set candidate [$master getName]
    if {[regexp "^${base}(\\d+)f?${flavour}\$" $candidate -> other] && $other > $drive \
        && ($best eq "" || $other < $best_drive)} {
      set best $candidate
      set best_drive $other
    }
  }
  return $best
}

# Drivers of pins past a share of the kit's 320 ps slew limit, or over a
# capacitance limit, are sized up, three rounds at most, on wires estimated
# from the placement, which cover the nets of cells added in the round.
proc size_up_near_limits {share} {
  set limit_ps 320.0
  estimate_parasitics -placement
  set_max_transition [expr {$share * $limit_ps}] [current_design]
  set path [file join $::env(STAGE_DIR) near_limits.rpt]
  for {set round 0} {$round < 3} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $path
    set input [open $path]
    set pins [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} [read $input]]
    close $input
    set drivers [dict create]
    foreach {line pin_name} $pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [string map {\\ {}} [get_full_name [get_property $driver instance]]] 1
      }
    }
    set sized 0
    foreach name [dict keys $drivers] {
      set inst [[stage_block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        replace_cell [$inst getName] $master
        incr sized
      }
    }
    puts "near the limits: [expr {[llength $pins] / 2}] pins, $sized drivers sized up"
    if {$sized == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set_max_transition $limit_ps [current_design]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[stage_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $places
}

# One round on the sign-off parasitics: the level's own edits, if any, the
# failing setup paths with as few cells as serve, then hold only where it
# fails. On the top's first layout a
# round that also ran the design repair and a hold repair at zero margin
# added 1,088 hold cells on delivery paths that met hold at sign-off, and
# setup fell from -4 to -38 ps. The design repair now comes after the hold
# repair, for the nets that hold cells were put on. Nets of new, resized or
# moved cells lose their wires and are routed again.
proc eco_round {route_options {edits {}}} {
  set folder $::env(STAGE_DIR)
  report_stage_brief $folder/before.txt

  remove_fillers
  set before [cell_places]
  global_route -start_incremental
  uplevel #0 $edits
  repair_timing -setup -skip_pin_swap -few_cells
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0 -skip_pin_swap
  }

  # Sign-off's parasitics do not cover the nets of cells added here, and
  # these are routed only after the repair. The last top run left two of them
  # at 0.342 ns against 0.32 ns at SS (7 % over), so the drivers of pins
  # within 10 % of a slew or capacitance limit are sized up. The design
  # repair is not called: at the top it also buffered 2,964 nets into and
  # over the partitions for sharper edges, which no limit asks for, and the
  # reroute of its 3,017 buffers left 2,129 markers.
  size_up_near_limits 0.9
  detailed_placement
  set after [cell_places]

  set touched {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      lappend touched $name
    }
  }
  # nets whose drivers the edits moved to another cell, listed in ::eco_nets
  set nets {}
  if {[info exists ::eco_nets]} {
    foreach net $::eco_nets {
      dict set nets [$net getName] $net
    }
  }
  foreach name $touched {
    foreach iterm [[[stage_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[dict size $nets] > 0} {
    detailed_route {*}$route_options -output_drc $folder/route_drc.rpt
    mend_routing
  }
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  set report [open $folder/edits.txt w]
  puts $report "cells changed or moved [llength $touched], nets routed again [dict size $nets]"
  foreach name [lrange $touched 0 199] {
    puts $report "$name [dict get $after $name]"
  }
  close $report

  # The limits are counted on the flow's own extraction of the routed layout,
  # read for both corners in place of sign-off's parasitics, which do not
  # describe the nets routed here. Where no net was routed again, sign-off's
  # parasitics stand and are counted.
  if {[dict size $nets] > 0} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $folder/routed.spef
    read_spef $folder/routed.spef
  }
  check_design_rules $folder/design_rules.rpt
  return [llength $touched]
}
