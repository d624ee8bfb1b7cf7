# chains matched to the partitions'
set partition_lengths [dict create]
set map [open [file join $::env(BUILD_DIR) d2d_link scan_map.tsv]]
gets $map
while {[gets $map line] >= 0} {
  dict incr partition_lengths [lindex [split $line \t] 0]
}
close $map
set partition_chain [expr {double([tcl::mathop::+ {*}[dict values $partition_lengths]]) / [dict size $partition_lengths]}]

set flops [llength [instances_of SDF*]]
set chains [expr {max(1, min(8, round($flops / $partition_chain)))}]
set first_port [expr {8 * $partitions}]
set scan_in {}
set scan_out {}
for {set c 0} {$c < $chains} {incr c} {
  lappend scan_in "scan_in\[[expr {$first_port + $c}]\]"
  lappend scan_out "scan_out\[[expr {$first_port + $c}]\]"
}
set lengths [stitch_scan_chains $chains $scan_in $scan_out [file join $::env(LEVEL_DIR) scan_map.tsv]]
puts [format "scan chains: %s, partition chains %.0f flops" $lengths $partition_chain]

foreach length $lengths {
  if {abs($length - $partition_chain) > 0.1 * $partition_chain} {
    fail [format "a top chain of %d flops is not within 10%% of the partitions' %.0f" $length $partition_chain]
  }
}
