proc check_constrained {report_path} {
  check_setup -verbose > $report_path
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints
  set summary [utl::redirectStringEnd]
  if {[regexp {(\d+) unconstrained endpoint} $summary -> count] && $count > 0} {
    fail "$count unconstrained endpoints, listed in $report_path"
  }
}

proc check_macros {} {
  set block [stage_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - $row_x) % [$site getWidth] != 0 || ([$box yMin] - $row_y) % [$site getHeight] != 0} {
      fail "macro $name is off the site grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

proc check_supplies {{floorplan 0}} {
  set open {}
  foreach inst [[stage_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    fail "[llength $open] supply pins are open: [lrange $open 0 10]"
  }
  foreach net {VDD VSS} {
    set options [list -net $net -error_file $::env(STAGE_DIR)/power_grid_$net.rpt]
    if {$floorplan} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      fail "supply $net is not connected: $message"
    }
  }
}

proc check_legal {} {
  if {[catch {check_placement -verbose -report_file_name $::env(STAGE_DIR)/placement.rpt} message]} {
    fail "placement is not legal: $message"
  }
}

proc check_buffered {port most} {
  set net [[[stage_block] findBTerm $port] getNet]
  set loads [expr {[llength [$net getITerms]]}]
  if {$loads > $most} {
    fail "$port drives $loads pins, more than $most, with no buffer tree"
  }
}

# Router markers beyond the number allowed, or any wiring fault, fail the
# stage; the markers are written down either way.
proc check_routed {folder {markers_allowed 0}} {
  detailed_route -check_only -output_drc $folder/drc.rpt
  set input [open $folder/drc.rpt]
  set markers [regexp -all {violation type} [read $input]]
  close $input
  set faults [count_wiring_faults]
  set report [open $folder/routing.txt w]
  puts $report "router markers $markers"
  puts $report "wiring faults $faults"
  close $report
  if {$markers > $markers_allowed || $faults > 0} {
    fail "$markers router markers and $faults wiring faults, in $folder/drc.rpt"
  }
}

# no shape of the layer above the given height in an abstract
proc check_band_free {lef_path layer_name floor} {
  set input [open $lef_path]
  set text [read $input]
  close $input
  set crossing 0
  foreach section [regexp -all -inline {LAYER\s+\S+\s*;[^L]*} $text] {
    if {![regexp "^LAYER\\s+$layer_name\\s*;" $section]} {
      continue
    }
    foreach {- y1 y2} [regexp -all -inline {RECT\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)} $section] {
      if {max($y1, $y2) > $floor + 1e-3} {
        incr crossing
      }
    }
  }
  if {$crossing > 0} {
    fail "$crossing $layer_name shapes of $lef_path reach above $floor um"
  }
}

# The deck forbids a wire whose width across its direction is an even
# multiple of the layer's minimum width. Fails on any via of the supply grid
# whose shape on the layer has such a width.
proc check_grid_via_widths {layer_name} {
  set layer [layer_named $layer_name]
  set min_width [$layer getWidth]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set bad {}
  set count 0
  foreach net [[stage_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        foreach box [$sbox getViaBoxes] {
          if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
          }
          incr count
          set across [expr {$horizontal ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]
          if {$across % $min_width == 0 && ($across / $min_width) % 2 == 0} {
            lappend bad [format "(%.3f, %.3f)" [microns [$box xMin]] [microns [$box yMin]]]
          }
        }
      }
    }
  }
  puts "grid vias on $layer_name: $count, [llength $bad] of an even multiple of [microns $min_width] um across"
  if {[llength $bad] > 0} {
    fail "[llength $bad] grid vias on $layer_name are an even multiple of the minimum width across, at [lrange $bad 0 4]"
  }
}

# Counts pins over a slew, capacitance or fanout limit, from the SDC or the
# libraries, at every corner, on whatever parasitics the timer holds.
proc check_design_rules {report_path} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_path
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  if {$slew + $capacitance + $fanout > 0} {
    fail "pins over a design rule limit: $slew slew, $capacitance capacitance, $fanout fanout, listed in $report_path"
  }
  puts "design rules met: no pin over its slew, capacitance or fanout limit"
}
