source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# The retry buffer macros need 50 ps of input hold at the fast corner, so
# they leave the register tree here and are hung on it about 35 ps ahead of
# their input registers once it stands.
set macro_lead 35.0
foreach inst [instances_of fakeram_256x128] {
  [$inst findITerm clk] disconnect
}

# Register tree. Leaf clusters of up to 40 registers within 60 um and a
# BUFx24 root take the tree from five levels to four, 30 ps shorter at SS,
# with half the clock buffers (run record "A designed clock trunk"). The
# clock buffers are LVT: the port registers then sit 175 ps after an ideal
# pin at SS, against 221 ps in RVT (run record "Clock correlation"), which
# shortens the clock path that port paths do not share with the top.
set buffers {}
foreach size {4 6f 8 12f 16f} {
  lappend buffers [[lindex [masters_matching BUFx${size}_ASAP7_75t_L] 0] getName]
}
clock_tree_synthesis -buf_list $buffers -root_buf [[lindex [masters_matching BUFx24_ASAP7_75t_L] 0] getName] -max_skew 20 -sink_clustering_size 40 -sink_clustering_max_diameter 60

# constraints behind the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro input registers
set registers {}
foreach inst [instances_of fakeram_256x128] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend registers [register_before $iterm]
    }
  }
}
set registers [lsearch -all -inline -not [lsort -unique $registers] ""]
if {[llength $registers] == 0} {
  fail "no registers found ahead of the macros"
}
set total 0.0
foreach register $registers {
  set total [expr {$total + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
}
set register_arrival [expr {$total / [llength $registers]}]

# A buffer in each pair's pin channel takes the pair's clock from a tree net
# near it. Nets are tried from the nearest out until the macros lead their
# input registers by 25 to 50 ps; failing that, the best lead found stays.
set tree_buffers {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend tree_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

set pair 0
foreach {west east} [instances_of fakeram_256x128] {
  set pins [list [$west findITerm clk] [$east findITerm clk]]
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 4}]
  }
  set driver [odb::dbInst_create $block [lindex [masters_matching BUFx12f_ASAP7_75t_L] 0] macro_clock_buffer_$pair]
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  set pair_net [odb::dbNet_create $block macro_clock_$pair]
  [$driver findITerm Y] connect $pair_net
  foreach pin $pins {
    $pin connect $pair_net
  }

  set candidates {}
  foreach inst $tree_buffers {
    if {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] < $register_arrival - $macro_lead} {
      lassign [center_of $inst] bx by
      lappend candidates [list $inst [expr {abs($bx - $x) + abs($by - $y)}]]
    }
  }
  set input [$driver findITerm A]
  set best ""
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 19] {
    set tap [[lindex $candidate 0] findITerm Y]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$tap getNet]
    estimate_parasitics -placement
    set lead [expr {$register_arrival - [get_property [get_pins [$west getName]/clk] arrival_max_rise]}]
    if {$best eq "" || abs($lead - $macro_lead) < abs($best_lead - $macro_lead)} {
      set best $tap
      set best_lead $lead
    }
    if {$lead >= 25 && $lead <= 50} {
      break
    }
  }
  if {$best eq ""} {
    fail "no clock tree net arrives ahead of the macros' due time"
  }
  $input disconnect
  $input connect [$best getNet]
  incr pair
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach inst [instances_of fakeram_256x128] {
  puts [format "%s clocked at %.1f ps, its input registers at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise] $register_arrival]
}

# setup, then hold at both corners
# Setup is repaired 10 ps past its need: the partition's timing views are
# written from the flow's own extraction, and their minimum period must stay
# within the clock period at the top (889.7 ps against 888.9 with no margin).
repair_timing -setup -setup_margin 10 -skip_pin_swap
set buffers_before [dict get [count_cells] buffers]

# Hold is repaired 8 ps past its need, as the partition's hold read 4 to 6 ps
# worse in the whole die than alone.
allow_delay_cells
repair_timing -hold -hold_margin 8 -skip_pin_swap
detailed_placement
estimate_parasitics -placement

# ci checks
check_macros
check_legal
check_supplies
check_constrained $::env(STAGE_DIR)/check_setup.rpt
check_buffered scan_en 16

report_stage $::env(STAGE_DIR)
set summary [open $::env(STAGE_DIR)/summary.txt a]
puts $summary "hold buffers [expr {[dict get [count_cells] buffers] - $buffers_before}]"
close $summary
foreach corner $::env(CORNERS) {
  report_clock_skew -corner $corner > $::env(STAGE_DIR)/clock_skew_$corner.rpt
  report_clock_latency -corner $corner > $::env(STAGE_DIR)/clock_latency_$corner.rpt
}
save_stage $::env(DESIGN)
