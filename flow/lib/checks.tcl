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
