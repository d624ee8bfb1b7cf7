# The top's M5 straps as a partition sees them, in um from the partition's
# west edge. The partitions stand 186.624 um apart, 36 pitches of these
# straps, so every partition sees them at the same places. The partition
# keeps its M5 edge pins clear of them as of its own straps, and the top's
# pins then lie straight over or under the partitions' pins in every link.
# (With the earlier pitch of 4.32 um the pattern moved 0.864 um from one
# partition to the next, and the top's pins of six links had to step aside
# by up to 0.19 um.)
set top_m5_strap_width 0.312
set top_m5_strap_pitch 5.184
# VSS strap 2.16 um east of each VDD strap, both on the partition's own
# 1.08 um strap spacing
set top_m5_strap_spacing 1.848
# centre of a VDD strap, on the partition's first strap
set top_m5_strap_phase 2.268

# spans of the top's M5 straps over a partition, in database units
proc top_m5_strap_spans {from to} {
  global top_m5_strap_width top_m5_strap_pitch top_m5_strap_spacing top_m5_strap_phase
  set half [expr {$top_m5_strap_width / 2}]
  set spans {}
  foreach first [list $top_m5_strap_phase [expr {$top_m5_strap_phase + $top_m5_strap_width + $top_m5_strap_spacing}]] {
    for {set centre [expr {$first - $top_m5_strap_pitch * ceil(($first - $from) / $top_m5_strap_pitch)}]} {$centre < $to + $top_m5_strap_pitch} {set centre [expr {$centre + $top_m5_strap_pitch}]} {
      lappend spans [list [dbu [expr {$centre - $half}]] [dbu [expr {$centre + $half}]]]
    }
  }
  return $spans
}
