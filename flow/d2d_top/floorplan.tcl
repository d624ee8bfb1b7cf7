source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]

# row of partitions
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# scan twins
puts "scan flops: [swap_scan_flops scan_en]"

# partitions, west to east
for {set n 0} {$n < $partitions} {incr n} {
  set inst [$block findInst u_link$n]
  if {$inst eq "NULL"} {
    fail "no partition u_link$n"
  }
  set x [expr {$channel + $n * ($partition_width + $channel)}]
  place_macro -macro_name u_link$n -location [list $x 0] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
}
puts "partitions: [check_macros] placed"

# taps and row halos
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# supply grid
source [file join $flow_dir pdn.tcl]

# pins over partition pins
proc partition_pin_position {bterm axis} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $::partition} {
      set box [$iterm getBBox]
      if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  fail "[$bterm getName] reaches no partition pin"
}

proc place_ports_over_partitions {patterns layer side axis} {
  set bterms [ports_matching $patterns]
  set positions {}
  foreach bterm $bterms {
    lappend positions [partition_pin_position $bterm $axis]
  }
  place_ports_at $bterms $positions $layer $side
}

place_ports_over_partitions {phy*} M5 south x
place_ports_over_partitions {txl*} M5 north x
place_ports_over_partitions {rdret_in} M6 west y
place_ports_over_partitions {rdret_out} M6 east y

# scan ports
set partition_scan {}
set top_ports [ports_matching {clk clk_axi_en rst_n axi_rst_n test_mode scan_en mbist_mode s_axi_*}]
foreach bterm [ports_matching {scan_in scan_out}] {
  if {[bus_index [$bterm getName]] < 8 * $partitions} {
    lappend partition_scan $bterm
  } else {
    lappend top_ports $bterm
  }
}
set positions {}
foreach bterm $partition_scan {
  lappend positions [partition_pin_position $bterm x]
}
place_ports_at $partition_scan $positions M5 north

# clock, register and test pins
set middle [expr {$die_width / 2}]
set reach 10.0
while {[llength [free_tracks M5 north [expr {$middle - $reach}] [expr {$middle + $reach}]]] < 2 * [llength $top_ports]} {
  set reach [expr {$reach + 2.0}]
}
place_port_row $top_ports M5 north [expr {$middle - $reach}] [expr {$middle + $reach}]

# Interleaved fabric ports. The row of a pair is centred between the two
# links' delivery pins, which the partition has on the west of its north
# edge, so the switch between them lies over the even link and not in the
# mouth of the side channel, where the delivery buses of both links meet the
# channel's own traffic. It is twice as long as the ports need tracks for, so
# that the switch's output registers and their hold cells spread along the
# north channel.
proc delivery_pin_x {n} {
  set sum 0.0
  set count 0
  set inst [[stage_block] findInst u_link$n]
  foreach iterm [$inst getITerms] {
    if {[string match dlv_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    fail "u_link$n has no delivery pins"
  }
  return [microns [expr {round($sum / $count)}]]
}

for {set pair 0} {$pair < $partitions / 2} {incr pair} {
  set even [ports_matching "fab[expr {2 * $pair}]_*"]
  set odd [ports_matching "fab[expr {2 * $pair + 1}]_*"]
  set woven {}
  foreach a $even b $odd {
    lappend woven $a $b
  }
  set middle [expr {([delivery_pin_x [expr {2 * $pair}]] + [delivery_pin_x [expr {2 * $pair + 1}]]) / 2}]
  set reach 40.0
  while {[llength [free_tracks M5 north [expr {$middle - $reach}] [expr {$middle + $reach}]]] < 3.0 * [llength $woven]} {
    set reach [expr {$reach + 5.0}]
  }
  place_port_row $woven M5 north [expr {$middle - $reach}] [expr {$middle + $reach}]
}
require_ports_placed

check_supplies 1
save_stage $::env(DESIGN)
