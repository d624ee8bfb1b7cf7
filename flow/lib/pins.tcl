set pin_depth 0.5

proc layer_named {name} {
  return [[[ord::get_db] getTech] findLayer $name]
}

proc near_side {box side} {
  set die [[stage_block] getDieArea]
  set reach [dbu 2.0]
  switch $side {
    north { return [expr {[$box yMax] > [$die yMax] - $reach}] }
    south { return [expr {[$box yMin] < [$die yMin] + $reach}] }
    west { return [expr {[$box xMin] < [$die xMin] + $reach}] }
    east { return [expr {[$box xMax] > [$die xMax] - $reach}] }
  }
}

# strap spans near an edge
proc strap_spans {layer side} {
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net [[stage_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || ![near_side $box $side]} {
          continue
        }
        if {$vertical} {
          lappend spans [list [$box xMin] [$box xMax]]
        } else {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc on_side {box side} {
  set die [[stage_block] getDieArea]
  switch $side {
    north { return [expr {[$box yMax] == [$die yMax]}] }
    south { return [expr {[$box yMin] == [$die yMin]}] }
    west { return [expr {[$box xMin] == [$die xMin]}] }
    east { return [expr {[$box xMax] == [$die xMax]}] }
  }
}

proc placed_pin_spans {layer side} {
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach bterm [[stage_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] eq "NONE"} {
        continue
      }
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer || ![on_side $box $side]} {
          continue
        }
        if {$vertical} {
          lappend spans [list [$box xMin] [$box xMax]]
        } else {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc track_positions {layer} {
  set grid [[stage_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no tracks on [$layer getName]"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Straps that a level above draws over this one's edges: spans in database
# units by layer name, kept clear like this level's own straps.
set outer_strap_spans [dict create]

# free tracks on an edge
proc free_tracks {layer_name side from to} {
  set layer [layer_named $layer_name]
  set clearance [expr {2 * [$layer getPitch]}]
  set blocked [concat [strap_spans $layer $side] [placed_pin_spans $layer $side]]
  if {[dict exists $::outer_strap_spans $layer_name]} {
    set blocked [concat $blocked [dict get $::outer_strap_spans $layer_name]]
  }
  set low [dbu $from]
  set high [dbu $to]
  set free {}
  foreach position [track_positions $layer] {
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

proc place_port {bterm layer_name side position} {
  set layer [layer_named $layer_name]
  set width [microns [$layer getWidth]]
  set die [[stage_block] getDieArea]
  set half [expr {$::pin_depth / 2}]
  set along [microns $position]
  switch $side {
    north { set location [list $along [expr {[microns [$die yMax]] - $half}]]; set size [list $width $::pin_depth] }
    south { set location [list $along [expr {[microns [$die yMin]] + $half}]]; set size [list $width $::pin_depth] }
    west { set location [list [expr {[microns [$die xMin]] + $half}] $along]; set size [list $::pin_depth $width] }
    east { set location [list [expr {[microns [$die xMax]] - $half}] $along]; set size [list $::pin_depth $width] }
  }
  place_pin -pin_name [$bterm getName] -layer $layer_name -location $location -pin_size $size
}

# ports spread along an edge
proc place_port_row {bterms layer_name side from to} {
  set count [llength $bterms]
  if {$count == 0} {
    return
  }
  set tracks [free_tracks $layer_name $side $from $to]
  if {[llength $tracks] < $count} {
    fail "$count ports need tracks on $layer_name between $from and $to um, only [llength $tracks] are free"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach bterm $bterms {
    place_port $bterm $layer_name $side [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    incr index
  }
}

# ports at given positions
proc place_ports_at {bterms positions layer_name side} {
  set tracks [free_tracks $layer_name $side 0 1e6]
  set taken [dict create]
  foreach bterm $bterms position $positions {
    set best ""
    foreach track $tracks {
      if {[dict exists $taken $track]} {
        continue
      }
      if {$best eq "" || abs($track - $position) < abs($best - $position)} {
        set best $track
      }
    }
    if {$best eq ""} {
      fail "no free track on $layer_name for [$bterm getName]"
    }
    dict set taken $best 1
    place_port $bterm $layer_name $side $best
  }
}

proc port_is_placed {bterm} {
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      return 1
    }
  }
  return 0
}

proc require_ports_placed {} {
  set loose {}
  foreach bterm [[stage_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![port_is_placed $bterm]} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose] > 0} {
    fail "[llength $loose] ports have no place: [lrange $loose 0 20]"
  }
}

# An input that switches must meet a buffer first. buffer_ports passes over
# some (inputs under case analysis), so those that still meet logic get one.
proc buffer_bare_inputs {} {
  set buffer [lindex [masters_matching BUFx2_ASAP7_75t_R] 0]
  foreach bterm [[stage_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    if {[$bterm getName] in {clk}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_repeater [$iterm getInst]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell [$buffer getName] -net [$net getName] -buffer_name port_buffer -net_name port_net
    }
  }
}
