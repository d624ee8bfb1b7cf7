source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]

# row of partitions
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t

# scan twins
puts "scan flops: [swap_scan_flops scan_en]"

# partitions, west to east
for {set n 0} {$n < $partitions} {incr n} {
  set inst [$block findInst u_link$n]
  if {$inst eq "NULL"} {
    fail "no partition u_link$n"
  }
  place_macro -macro_name u_link$n -location [list [partition_x $n] $strip] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
}
puts "partitions: [check_macros] placed"

# Tracks. Vertical layers keep the kit's offsets, which the partitions share
# through their origins. The rows and the horizontal pitches do not divide
# the strip alike, so each horizontal layer's offset is taken from a
# partition pin on it.
proc pin_track_offset {layer} {
  set pitch [$layer getPitch]
  set inst [[stage_block] findInst u_link0]
  set origin_y [lindex [$inst getOrigin] 1]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          return [expr {($origin_y + ([$box yMin] + [$box yMax]) / 2) % $pitch}]
        }
      }
    }
  }
  return ""
}

set kit_tracks [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
foreach line [split [read $kit_tracks] "\n"] {
  if {![regexp {^make_tracks (\S+) (.*)$} $line -> layer_name options]} {
    continue
  }
  set layer [layer_named $layer_name]
  if {[$layer getDirection] eq "HORIZONTAL" && $layer_name ne "M2"} {
    set offset [pin_track_offset $layer]
    if {$offset ne ""} {
      regsub -- {-y_offset \S+} $options "-y_offset [microns $offset]" options
      puts "tracks: $layer_name from partition pins, y offset [microns $offset] um"
    }
  }
  make_tracks $layer_name {*}$options
}
close $kit_tracks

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

# Phy port buffers. Each phy port meets one buffer of the top in the south
# strip, right under its partition pin and over its die pin, on one of three
# rows so that neighbours at the pins' pitch do not collide.
set strip_master [lindex [masters_matching BUFx2_ASAP7_75t_R] 0]
set site_width [$site getWidth]
set buffer_sites [expr {[$strip_master getWidth] / $site_width}]
set strip_rows {}
set row_orient [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y in [list [dbu [expr {3 * $row_height}]] [dbu [expr {6 * $row_height}]] [dbu [expr {9 * $row_height}]]]} {
    lappend strip_rows $y
    dict set row_orient $y [$row getOrient]
  }
}
if {[llength $strip_rows] != 3} {
  fail "the strip has [llength $strip_rows] buffer rows, not 3"
}

set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] in $strip_rows} {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set taken [$box yMin],[expr {$x / $site_width}] 1
    }
  }
}

proc strip_spot {center} {
  global taken strip_rows site_width buffer_sites
  set ideal [expr {round(double($center) / $site_width - $buffer_sites / 2.0)}]
  for {set distance 0} {$distance < 200} {incr distance} {
    foreach shift [list $distance [expr {-$distance}]] {
      foreach y $strip_rows {
        set start [expr {$ideal + $shift}]
        set free 1
        for {set i 0} {$i < $buffer_sites} {incr i} {
          if {[dict exists $taken $y,[expr {$start + $i}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          for {set i 0} {$i < $buffer_sites} {incr i} {
            dict set taken $y,[expr {$start + $i}] 1
          }
          return [list [expr {$start * $site_width}] $y]
        }
      }
    }
  }
  fail "no strip site near [microns $center] um"
}

set strip_count 0
foreach bterm [ports_matching {phy*}] {
  set net [$bterm getNet]
  set pin_x [lindex [partition_pin_position $bterm x] 0]
  set partition_iterm ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $partition} {
      set partition_iterm $iterm
    }
  }
  set buffer [odb::dbInst_create $block $strip_master strip_buffer_$strip_count]
  set inner [odb::dbNet_create $block strip_net_$strip_count]
  $partition_iterm disconnect
  $partition_iterm connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set spot [strip_spot $pin_x]
  $buffer setOrient [dict get $row_orient [lindex $spot 1]]
  $buffer setLocation {*}$spot
  $buffer setPlacementStatus FIRM
  incr strip_count
}
global_connect
puts "strip buffers: $strip_count"

check_supplies 1
save_stage $::env(DESIGN)
