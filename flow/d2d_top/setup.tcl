set flow_dir [file dirname [file normalize [info script]]]
foreach part {design pins scan checks reports} {
  source [file join [file dirname $flow_dir] lib $part.tcl]
}

read_kit
set_dont_use $::env(DONT_USE_CELLS)
load_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FILE)
set_wire_values

# The kit gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# row of partitions, in um
set partition [lindex [masters_matching d2d_link] 0]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set partitions 8

# Channels come in steps of 0.432 um, eight sites and nine M5 pitches, so that
# every partition keeps its own site and track grid.
set site [[lindex [masters_matching TAPCELL_ASAP7_75t_R] 0] getSite]
set channel [snap 10.0 [microns [expr {8 * [$site getWidth]}]]]
set north_channel [snap 12.0 [microns [$site getHeight]]]
set die_width [expr {($partitions + 1) * $channel + $partitions * $partition_width}]
set die_height [expr {$partition_height + $north_channel}]
set halo 1.08

# The partitions' abstracts leave a strip along the die's south edge open
# below M5, and global routing took it as a detour around the pair middles,
# which detailed routing could not close. Obstructions shut it while routing.
proc close_south_strip {} {
  set block [stage_block]
  set strips {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $::partition} {
      continue
    }
    set box [$inst getBBox]
    foreach layer {M2 M3 M4 M6} {
      lappend strips [odb::dbObstruction_create $block [layer_named $layer] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + [dbu 2.0]}]]
    }
  }
  return $strips
}

# Detailed routing is held to this wall time, and the stage goes on with up
# to this many router markers, counted in routing.txt, so that the layout
# reaches sign-off, which judges what is left.
set route_seconds 2700
set router_markers_allowed 300
