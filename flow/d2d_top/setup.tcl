set flow_dir [file dirname [file normalize [info script]]]
foreach part {design pins scan checks reports straps} {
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

# Partition origins sit on the top's site and vertical track grid, whose
# common step is 1.728 um (the site and the M3, M5 and M7 pitches), so that
# every partition's pins lie on the top's tracks. Side channels are six steps,
# and the west and east margins take what the die width leaves, in steps.
set site [[lindex [masters_matching TAPCELL_ASAP7_75t_R] 0] getSite]
set step [shared_step [$site getWidth] [dbu [shared_step [[layer_named M5] getPitch] [[layer_named M7] getPitch]]]]
set channel [expr {6 * $step}]
set die_width_limit 1500.0
set margin [snap_down [expr {($die_width_limit - $partitions * $partition_width - ($partitions - 1) * $channel) / 2}] $step]
set die_width [expr {2 * $margin + $partitions * $partition_width + ($partitions - 1) * $channel}]

# The south strip holds the phy port buffers under the partitions; the north
# channel takes the rows left under the die height limit.
set row_height [microns [$site getHeight]]
set strip [expr {18 * $row_height}]
set die_height_limit 150.92
set north_channel [snap_down [expr {$die_height_limit - $strip - $partition_height}] $row_height]
set die_height [expr {$strip + $partition_height + $north_channel}]
set halo 1.08

proc partition_x {n} {
  return [expr {$::margin + $n * ($::partition_width + $::channel)}]
}

proc pair_middle {pair} {
  return [expr {[partition_x [expr {2 * $pair + 1}]] - $::channel / 2}]
}

# The partitions' abstracts leave a strip along their south edge open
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
