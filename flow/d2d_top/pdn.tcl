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
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 1.848 -pitch 4.32 -offset 1.188
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.544 -pitch 8.64 -offset 2.0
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
