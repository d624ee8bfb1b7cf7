add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and straps in the channels and the strip, M7 over the
# row, M8 and M9 straps of each supply every 6.25 and 25 um. The sign-off
# analysis feeds a partition's current into each of its M6 supply pins at the
# partition's middle, so the drop at the top lies mostly in those pins and
# the straps that reach them; the plan derives the pitches.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps as wide as the partition's: on 0.12 um straps the via stacks to
# the rails stood out of the strap at every rail, and the deck read each as a
# bend (M5.AUX.3, 15,096 markers in the first 40 windows of the north
# channel).
# Their pattern is the one that the partitions keep their edge pins clear
# of, at the same place in every partition.
set partition_step [expr {$partition_width + $channel}]
if {abs($partition_step / $top_m5_strap_pitch - round($partition_step / $top_m5_strap_pitch)) > 1e-6} {
  fail "the partitions stand $partition_step um apart, not a whole number of M5 strap pitches ($top_m5_strap_pitch um)"
}
set m5_offset [expr {fmod([partition_x 0] + $top_m5_strap_phase, $top_m5_strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width $top_m5_strap_width -spacing $top_m5_strap_spacing -pitch $top_m5_strap_pitch -offset $m5_offset
# M6 straps at heights of the partitions' own M6 straps, found by query, so
# that the read-return pins and wires, which the partition lays between its
# straps, run straight through the margins and channels.
proc partition_strap_heights {net_name} {
  set heights {}
  foreach mterm [$::partition getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend heights [expr {$::strip + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        }
      }
    }
  }
  if {[llength $heights] < 2} {
    fail "the partition has no M6 straps of $net_name"
  }
  return [lsort -real $heights]
}
set m6_width 0.288
set m6_pitch 8.64
set m6_vdd [lindex [partition_strap_heights VDD] 0]
set m6_vss [lindex [partition_strap_heights VSS] 0]
set m6_offset [expr {fmod($m6_vdd, $m6_pitch)}]
set m6_spacing [expr {fmod($m6_vss - $m6_vdd + $m6_pitch, $m6_pitch / 2) - $m6_width}]
puts "M5 straps from [format %.3f $m5_offset] um every $top_m5_strap_pitch um; M6 straps from [format %.3f $m6_offset] um, VSS [format %.3f $m6_spacing] um above VDD"
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.776 -pitch 10.64 -offset 2.0
# M8 starts at the die's south edge: from an offset of 10 um the grid filled
# the strip with two narrow straps 0.52 um apart, a spacing marker.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition supply pins, met by M7 straps of each supply every 2.72 um
define_pdn_grid -name partitions -macro -cells d2d_link -voltage_domains CORE -halo 0.4
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.816 -pitch 2.72 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# The partitions leave their north band free of M6 for the switch buses.
# Three pairs of the top's M6 straps would take about a fifth of its tracks
# there and block the channel mouths at the pair middles, so an obstruction
# along the band, channels included, keeps them out while the grid is drawn.
set band_floor 0
foreach box [$partition getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    set band_floor [expr {max($band_floor, [$box yMax])}]
  }
}
set band [odb::dbObstruction_create $block [layer_named M6] 0 [expr {[dbu $strip] + $band_floor}] [dbu $die_width] [dbu [expr {$strip + $partition_height}]]]
pdngen
odb::dbObstruction_destroy $band
