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
# capacitance limit, are sized up, three rounds at most, on the parasitics at
# hand or on wires estimated from the placement, which cover the nets of
# cells added in the round. Returns the count of cells sized or added.
proc size_up_near_limits {share estimate} {
  set limit_ps 320.0
  if {$estimate} {
    estimate_parasitics -placement
  }
  set_max_transition [expr {$share * $limit_ps}] [current_design]
  set path [file join $::env(STAGE_DIR) near_limits.rpt]
  set buffer_cell [get_name [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]]
  set sized_once [dict create]
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $path
    set input [open $path]
    set pins [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} [read $input]]
    close $input
    set nets [dict create]
    foreach {line pin_name} $pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} {
        continue
      }
      set key [get_full_name $net]
      dict set nets $key driver [string map {\\ {}} [get_full_name [get_property $driver instance]]]
      dict set nets $key driver_pin [get_property $driver lib_pin_name]
      if {[get_property $pin direction] eq "input"} {
        dict lappend nets $key loads $pin
      }
    }

    # On estimated wires a driver is sized up once; a net that still fails
    # after that, whose driver is the strongest of its kind, or that fails on
    # routed wires gets a buffer halfway between the driver and its failing
    # loads, since its wire, not its driver, sets the slew. Sizing on routed
    # wires reroutes the net, and in the crowded north channel the new route
    # came out longer (105 um apart, 136 um routed, 398 ps). A buffer beside
    # the loads only moved the slew to its own input.
    set sized 0
    set buffered 0
    dict for {key entry} $nets {
      set inst [[stage_block] findInst [dict get $entry driver]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master ne "" && ![dict exists $sized_once [$inst getName]] && ($estimate || ![dict exists $entry loads])} {
        replace_cell [$inst getName] $master
        dict set sized_once [$inst getName] 1
        incr sized
        continue
      }
      if {![dict exists $entry loads]} {
        continue
      }
      set loads [dict get $entry loads]
      set x 0.0
      set y 0.0
      foreach load $loads {
        set box [[[stage_block] findInst [string map {\\ {}} [get_full_name [get_property $load instance]]]] getBBox]
        set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $loads]}]
        set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $loads]}]
      }
      # the driver's pin, not its cell, which may be a partition
      set box [[$inst findITerm [dict get $entry driver_pin]] getBBox]
      set x [expr {($x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]) / 2}]
      set y [expr {($y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]) / 2}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] -buffer_name slew_buffer -net_name slew_net
      incr buffered
    }
    puts "near the limits: [expr {[llength $pins] / 2}] pins, $sized drivers sized up, $buffered nets buffered at their loads"
    incr sized $buffered
    incr total $sized

    # Without estimates the nets split here keep their old wire, so the
    # round is not judged again.
    if {$sized == 0 || (!$estimate && $buffered > 0)} {
      break
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  set_max_transition $limit_ps [current_design]
  return $total
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[stage_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $places
}

# Cells that changed or moved since the given places lose the wires of their
# nets, with the nets listed in ::eco_nets, and are routed again; the
# layout is then filled and extracted. Returns the changed cells and the
# count of nets routed again.
proc route_changes {before route_options} {
  set folder $::env(STAGE_DIR)
  detailed_placement
  set after [cell_places]
  set touched {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      lappend touched $name
    }
  }
  set nets {}
  if {[info exists ::eco_nets]} {
    foreach net $::eco_nets {
      dict set nets [$net getName] $net
    }
    set ::eco_nets {}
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

  # The limits are then counted on the flow's own extraction of the routed
  # layout, read for both corners in place of sign-off's parasitics, which
  # do not describe the nets routed here.
  if {[dict size $nets] > 0} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $folder/routed.spef
    read_spef $folder/routed.spef
  }
  return [list $touched [dict size $nets] $after]
}

# One round on the sign-off parasitics: the level's own edits, if any, the
# failing setup paths with as few cells as serve, then hold only where it
# fails. On the top's first layout a round that also ran the design repair
# and a hold repair at zero margin added 1,088 hold cells on delivery paths
# that met hold at sign-off, and setup fell from -4 to -38 ps. The design
# repair is not called: at the top it also buffered 2,964 nets into and over
# the partitions for sharper edges, which no limit asks for, and the reroute
# of its 3,017 buffers left 2,129 markers.
proc eco_round {route_options {edits {}}} {
  set folder $::env(STAGE_DIR)
  report_stage_brief $folder/before.txt

  remove_fillers
  set before [cell_places]
  global_route -start_incremental
  uplevel #0 $edits
  repair_timing -setup -skip_pin_swap -few_cells

  # The chains' leaf nets and the slew passes are routed after this repair,
  # and on the top of 43e384e that moved pair 1's registers far enough to
  # leave one scan path from the middle group at -6.1 ps at FF. Hold is
  # therefore repaired to 10 ps, the shift seen on pair 1 in the earlier
  # runs.
  if {[worst_slack -min] < 10} {
    repair_timing -hold -hold_margin 10 -skip_pin_swap
  }

  # Sign-off's parasitics do not cover the nets of cells added here, and
  # these are routed only after the repair. The last top run left two of them
  # at 0.342 ns against 0.32 ns at SS (7 % over), so drivers of pins within
  # 10 % of the slew limit on estimated wires are sized up here, and drivers
  # of pins over it on the routed wires after routing, in a second pass.
  # Each reroute can push neighbouring nets onto longer routes, so the
  # routed pass runs up to five times, and takes pins within 3 % of the
  # limit: a top whose passes took only pins over it ended with two pins
  # at 324 ps that the last reroute had pushed over. A net split halfway
  # along a 104 um run can fail again at the new buffer's input, and took
  # four passes to settle.
  size_up_near_limits 0.9 1
  lassign [route_changes $before $route_options] touched routed after
  for {set pass 0} {$pass < 5 && $routed > 0} {incr pass} {
    remove_fillers
    set again [cell_places]
    global_route -start_incremental
    if {[size_up_near_limits 0.97 0] == 0} {
      global_route -end_incremental
      filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
      global_connect
      break
    }
    lassign [route_changes $again $route_options] more rerouted after
    lappend touched {*}$more
    incr routed $rerouted
  }

  set touched [lsort -unique $touched]
  set report [open $folder/edits.txt w]
  puts $report "cells changed or moved [llength $touched], nets routed again $routed"
  foreach name [lrange $touched 0 199] {
    if {[dict exists $after $name]} {
      puts $report "$name [dict get $after $name]"
    }
  }
  close $report

  check_design_rules $folder/design_rules.rpt
  return [llength $touched]
}
