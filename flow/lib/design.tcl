source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] tools layout.tcl]

proc fail {message} {
  puts stderr "flow error: $message"
  exit 1
}

proc stage_block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[stage_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[stage_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor(double($value) / $step + 1e-9) * $step}]
}

# kit views
proc read_kit {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach view $::env(MACRO_LEFS) {
    read_lef $view
  }
  set corners slow
  if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
  }
  if {[llength $corners] == 1} {
    foreach library [corner_libraries $corners] {
      read_liberty $library
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
}

proc corner_libraries {corner} {
  return $::env([string toupper $corner]_LIBS)
}

proc load_stage {path} {
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_verilog $path
    link_design $::env(DESIGN)
  }
}

proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] constraints in $path match nothing:\n[join $unmatched \n]"
  }
}

# The kit's delay cells (HB*xp67) are barred with the other weak sizes, but
# a hold repair with them takes about half the cells and area that buffers
# take, which matters in the top's channels.
proc allow_delay_cells {} {
  foreach cell [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*] {
    unset_dont_use $cell
  }
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  set folder $::env(STAGE_DIR)
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
  write_verilog $folder/$name.v
}

# common multiple of steps
proc shared_step {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set rest [expr {$x % $y}]
    set x $y
    set y $rest
  }
  return [microns [expr {$a / $x * $b}]]
}

proc masters_matching {pattern} {
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match $pattern [$master getName]]} {
        lappend found $master
      }
    }
  }
  return $found
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[stage_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# register behind a port
proc register_after_port {bterm} {
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[is_repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# register ahead of a pin
proc register_before {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc compare_bus_bits {a b} {
  set base_a [regsub {\[\d+\]$} [$a getName] ""]
  set base_b [regsub {\[\d+\]$} [$b getName] ""]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {[bus_index [$a getName]] - [bus_index [$b getName]]}]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[stage_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set base [regsub {\[\d+\]$} [$bterm getName] ""]
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend found $bterm
        break
      }
    }
  }
  return [lsort -command compare_bus_bits $found]
}

# cells side by side in the given rows, centred on x (dbu), kept off fixed cells
proc pack_in_rows {insts rows center} {
  set widest 0
  foreach inst $insts {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set per_row [expr {([llength $insts] + [llength $rows] - 1) / [llength $rows] + 1}]
  set span [expr {$per_row * $widest}]
  set start [expr {(($center - $span / 2) / $site_width) * $site_width}]
  set blocked [dict create]
  foreach inst [[stage_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set index 0
  set row [lindex $rows 0]
  set y [lindex [$row getOrigin] 1]
  set x $start
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    while 1 {
      if {$x + $width > $start + $span} {
        incr index
        if {$index >= [llength $rows]} {
          fail "[llength $insts] cells do not fit the rows at [microns $center] um"
        }
        set row [lindex $rows $index]
        set y [lindex [$row getOrigin] 1]
        set x $start
      }
      set clear 1
      if {[dict exists $blocked $y]} {
        foreach span_x [dict get $blocked $y] {
          if {$x < [lindex $span_x 1] && $x + $width > [lindex $span_x 0]} {
            set x [expr {(([lindex $span_x 1] - $start + $site_width - 1) / $site_width) * $site_width + $start}]
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        break
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend blocked $y [list $x [expr {$x + $width}]]
    incr x $width
  }
}

# x span, from the master's origin, of its supply pins on one layer, with the
# mirrored span for a macro placed MY
proc macro_supply_span {master layer_name} {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$low eq "" || [$box xMin] < $low} {
          set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
          set high [$box xMax]
        }
      }
    }
  }
  if {$low eq ""} {
    fail "[$master getName] has no supply pin on $layer_name"
  }
  set width [$master getWidth]
  return [lsort -real -unique [list [microns $low] [microns $high] [microns [expr {$width - $high}]] [microns [expr {$width - $low}]]]]
}
