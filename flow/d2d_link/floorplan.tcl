source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]

# outline
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# scan twins
puts "scan flops: [swap_scan_flops scan_en]"

# retry buffer macros
set macros [instances_of fakeram_256x128]
if {[llength $macros] != 4} {
  fail "expected four fakeram_256x128, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [microns [$master getWidth]]
set row [lindex [$block getRows] 0]
set site [$row getSite]

# site and track step
set x_step [shared_step [$site getWidth] [[layer_named M5] getPitch]]
set y_step [shared_step [$site getHeight] [[layer_named M4] getPitch]]

# The macro's supply pins run east-west on M4. Where an M5 strap covers a
# pin's end only in part, the grid's via there takes the pin's full height
# on M4, 0.096 um, an even multiple of M4's width that the deck forbids
# (M4.W.3), and it stands 0.024 um from the router's wire to the next
# signal pin (M4.S.2). Each macro therefore moves west, a step at a time,
# until both ends of its supply pins lie clear of every strap.
set supply_span [macro_supply_span $master M4]
set strap_clear 0.05
proc clear_of_straps {x} {
  global supply_span core_margin m5_strap_width m5_strap_pitch m5_strap_offset strap_clear
  set step [expr {$m5_strap_pitch / 2}]
  set first [expr {$core_margin + $m5_strap_offset - $m5_strap_width / 2}]
  foreach end $supply_span {
    set phase [expr {fmod($x + $end - $first, $step)}]
    if {$phase < 0} {
      set phase [expr {$phase + $step}]
    }
    if {$phase > $step - $strap_clear || $phase < $m5_strap_width + $strap_clear} {
      return 0
    }
  }
  return 1
}
proc clear_position {x step} {
  set moved 0
  while {![clear_of_straps $x]} {
    set x [expr {$x - $step}]
    incr moved
    if {$moved > 10} {
      fail "no macro position clear of the M5 straps near $x"
    }
  }
  return $x
}

set pin_channel 14.0
set pair_gap 2.16
set macro_y [expr {ceil(($core_margin + $south_band) / $y_step) * $y_step}]
set x3 [clear_position [snap_down [expr {$die_width - $core_margin - $macro_width}] $x_step] $x_step]
set x2 [clear_position [snap_down [expr {$x3 - $pin_channel - $macro_width}] $x_step] $x_step]
set x1 [clear_position [snap_down [expr {$x2 - $pair_gap - $macro_width}] $x_step] $x_step]
set x0 [clear_position [snap_down [expr {$x1 - $pin_channel - $macro_width}] $x_step] $x_step]
puts "macro x: $x0 $x1 $x2 $x3"
set positions [list $x0 MY $x1 R0 $x2 MY $x3 R0]
foreach inst $macros {x orientation} $positions {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}
puts "macros: [check_macros] placed"

# taps and row halos
set halo 1.08
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# supply grid
source [file join $flow_dir pdn.tcl]

# pins, clear of the top's M5 straps too
set outer_strap_spans [dict create M5 [top_m5_strap_spans 0 $die_width]]
set middle [expr {$die_width / 2}]
set edge 1.5
place_port_row [ports_matching {phy_link_up phy_rx_*}] M5 south $edge [expr {$rx_width - 2}]
place_port_row [ports_matching {phy_tx_*}] M5 south [expr {$rx_width + 2}] [expr {$die_width - $edge}]
place_port_row [ports_matching {dlv_*}] M5 north $edge [expr {$rx_width - 2}]
place_port_row [ports_matching {cfg_* evt_* status_*}] M5 north [expr {$middle - 10}] [expr {$middle - 1}]
place_port_row [ports_matching {clk rst_n}] M5 north [expr {$middle - 0.6}] [expr {$middle + 0.6}]
place_port_row [ports_matching {mbist_* scan_* test_mode}] M5 north [expr {$middle + 1}] [expr {$middle + 10}]
place_port_row [ports_matching {txl_*}] M5 north [expr {$middle + 12}] [expr {$die_width - $edge}]

# read-return bus pins
set bus_in [ports_matching rdret_in]
set bus_out [ports_matching rdret_out]
place_port_row $bus_in M6 west [expr {$core_margin + 1}] [expr {$die_height - $north_band - 1}]
foreach in $bus_in out $bus_out {
  set box [lindex [[lindex [$in getBPins] 0] getBoxes] 0]
  place_port $out M6 east [expr {([$box yMin] + [$box yMax]) / 2}]
}
require_ports_placed

# read-return register column
set border [dbu [snap $rx_width [microns [$site getWidth]]]]
set border_rows {}
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box xMin] <= $border && [$box xMax] > $border} {
    lappend border_rows $candidate
  }
}
set taken [dict create]
foreach in $bus_in {
  set register [register_after_port $in]
  if {$register eq ""} {
    fail "no register behind [$in getName]"
  }
  set box [lindex [[lindex [$in getBPins] 0] getBoxes] 0]
  set wanted [expr {([$box yMin] + [$box yMax] - [$site getHeight]) / 2}]
  set best ""
  foreach candidate $border_rows {
    set offset [expr {abs([lindex [$candidate getOrigin] 1] - $wanted)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $candidate
      set best_offset $offset
    }
  }
  set y [lindex [$best getOrigin] 1]
  set x [expr {[dict exists $taken $y] ? [dict get $taken $y] : $border}]
  $register setOrient [$best getOrient]
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  dict set taken $y [expr {$x + [[$register getMaster] getWidth]}]
}

check_supplies 1
save_stage $::env(DESIGN)
