set chains 8
set scan_in {}
set scan_out {}
for {set c 0} {$c < $chains} {incr c} {
  lappend scan_in "scan_in\[$c\]"
  lappend scan_out "scan_out\[$c\]"
}
set lengths [stitch_scan_chains $chains $scan_in $scan_out [file join $::env(LEVEL_DIR) scan_map.tsv]]
puts "scan chains: $lengths"

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1200} {
  fail "a scan chain holds $longest flops, over 1200"
}
if {$longest > 1.1 * $shortest} {
  fail "scan chains run from $shortest to $longest flops"
}
