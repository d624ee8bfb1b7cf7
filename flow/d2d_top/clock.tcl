source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The clock is distributed by a balanced two-level trunk along the north
# channel: a root buffer at the die's middle, a branch buffer at each
# quarter, and a tap above each pair's middle. Each tap drives its two
# partitions' clock pins and, through a chain of clock buffers that delays
# them by the partitions' own insertion, the leaf trees of the pair's
# registers. The register block, the MBIST sequencer, the event counters and
# the middle row stages hang on one tap through a chain of their own. The
# tree builder builds only the leaf trees.
# The chains and leaves use the LVT clock buffers, as the partition's tree
# does. The trunk's buffers are SLVT: on LVT its six stages took 310 ps to
# the taps at SS, and SLVT took the taps 38 to 43 ps earlier (run record
# "Clock correlation and alignment").
set trunk_master [lindex [masters_matching BUFx24_ASAP7_75t_SL] 0]
set buffer_master [lindex [masters_matching BUFx12f_ASAP7_75t_L] 0]
set gate_master [lindex [masters_matching ICGx1_ASAP7_75t_R] 0]
set inverter_master [lindex [masters_matching INVx1_ASAP7_75t_R] 0]

# The trunk runs at the layers' default width and twice their spacing.
# Sign-off's extraction takes a wire's resistance per um from a table of one
# width a layer, so a wider trunk gains no resistance there and only adds
# capacitance: at 0.16 um a 187 um stage read 2.6 kohm and 29 fF, and took
# 120 ps at SS (run record "Clock correlation"). At the default width a
# stage's far-end transition grows with the square of its length, so
# repeaters stand at most 100 um apart, four stages from the root to a
# branch and two from a branch to a tap.
set trunk_ndr clock_trunk
create_ndr -name $trunk_ndr -spacing *2
set segment_um 100.0

# Chain buffers stand this far either side of their driver, so that each
# drives about 40 um of wire, as the partition's upper tree levels do; a
# chain to a far leaf spreads along the way.
set chain_step_um 20.0

# The middle group's chain stands in for the trunk, so its buffers stand
# 100 um apart, as the trunk's repeaters do, for its delay to hold the same
# share of wire. With 40 um between them it made the middle group 34.6 ps
# late at SS and 17.3 ps early at FF against the pairs, since cells speed up
# from SS to FF more than wire does.
set middle_step_um 50.0

# the partitions' port registers from their pins' arrival and transition
source [file join $flow_dir clock_report.tcl]
read_insertion_table ss
read_insertion_table ff

# clock loads by kind
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] eq $partition} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } elseif {[is_register $inst]} {
    lappend registers $iterm
  } else {
    fail "unexpected load [$inst getName] on the clock net"
  }
}
if {[llength $partition_pins] != $partitions || [llength $gates] != 1} {
  fail "expected $partitions partition clock pins and one register clock gate, found [llength $partition_pins] and [llength $gates]"
}
set axi_gate [[lindex $gates 0] getInst]

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc compare_pin_x {a b} {
  return [expr {[pin_x $a] - [pin_x $b]}]
}
set partition_pins [lsort -command compare_pin_x $partition_pins]

# trunk geometry, in database units
set trunk_y [dbu [snap [expr {$strip + $partition_height + $north_channel / 2}] $row_height]]
set pairs [expr {$partitions / 2}]
set tap_x {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend tap_x [expr {([pin_x [lindex $partition_pins [expr {2 * $pair}]]] + [pin_x [lindex $partition_pins [expr {2 * $pair + 1}]]]) / 2}]
}
set branch_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set root_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]
set middle_x [dbu [expr {$die_width / 2}]]

proc place_buffer {master name x y} {
  set inst [odb::dbInst_create [stage_block] $master $name]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets are named after their driver with _out, since a netlist keeps
# instances and nets in one name space.
proc new_clock_net {name} {
  set net [odb::dbNet_create [stage_block] $name]
  $net setSigType CLOCK
  return $net
}

# A run of equal repeaters from the driving net's buffer at x0 to x1; the
# last one is the run's end. Returns the end.
proc trunk_run {name from x0 x1 last_master} {
  global segment_um trunk_master trunk_y
  set segments [expr {max(1, int(ceil(abs($x1 - $x0) / double([dbu $segment_um]))))}]
  set net $from
  for {set step 1} {$step <= $segments} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $segments}]
    set master [expr {$step == $segments ? $last_master : $trunk_master}]
    set inst [place_buffer $master ${name}_$step $x $trunk_y]
    [$inst findITerm A] connect $net
    set net [new_clock_net ${name}_${step}_out]
    [$inst findITerm Y] connect $net
  }
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# trunk
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root [place_buffer $trunk_master clock_root $root_x $trunk_y]
[$root findITerm A] connect $clock_net
set root_net [new_clock_net clock_root_out]
[$root findITerm Y] connect $root_net
set branches {}
set taps {}
foreach side {0 1} label {west east} {
  set branch [trunk_run clock_trunk_$label $root_net $root_x [lindex $branch_x $side] $trunk_master]
  lappend branches $branch
  foreach pair [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lappend taps [trunk_run clock_tap_$pair [output_net $branch] [lindex $branch_x $side] [lindex $tap_x $pair] $trunk_master]
  }
}
set tap_nets [lmap tap $taps {output_net $tap}]

# The middle group takes a branch of its own from the root, beside it, so
# that it loads neither side's trunk; its chain makes up the trunk's delay.
set middle_tap_x [expr {$root_x + [dbu 4.0]}]
set middle_tap [place_buffer $trunk_master clock_tap_middle $middle_tap_x $trunk_y]
[$middle_tap findITerm A] connect $root_net
[$middle_tap findITerm Y] connect [new_clock_net clock_tap_middle_out]

# Each tap drives its two partitions' clock pins directly.
for {set pair 0} {$pair < $pairs} {incr pair} {
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    [lindex $partition_pins $index] connect [lindex $tap_nets $pair]
  }
}

# The register block and its neighbours form the middle group; the other
# registers go to the nearest tap.
set middle_pattern {^(u_regs|u_events|u_mbist|u_middle_(in|out)bound)\.}
set leaf_sinks [dict create]
foreach iterm $registers {
  set inst [$iterm getInst]
  lassign [center_of $inst] x y
  if {[regexp $middle_pattern [$inst getName]] || ([string match u_clocks.* [$inst getName]] && abs($x - $middle_x) < [dbu 60])} {
    dict lappend leaf_sinks middle $iterm
    continue
  }
  set nearest 0
  for {set pair 1} {$pair < $pairs} {incr pair} {
    if {abs($x - [lindex $tap_x $pair]) < abs($x - [lindex $tap_x $nearest])} {
      set nearest $pair
    }
  }
  dict lappend leaf_sinks $nearest $iterm
}

# Chains of clock buffers from the taps. A chain's last buffer drives its
# leaf net, whose tree the tree builder builds.
proc chain_x {chain step} {
  global chains chain_step_um middle_step_um
  set x0 [dict get $chains $chain x0]
  set x1 [dict get $chains $chain x1]
  if {$chain eq "middle"} {
    return [expr {$x0 + ($step % 2 ? 1 : -1) * [dbu $middle_step_um]}]
  }
  if {abs($x1 - $x0) > [dbu [expr {4 * $chain_step_um}]]} {
    # spread along the way to a far leaf
    return [expr {$x0 + ($x1 - $x0) * $step / ([dict get $chains $chain length] + 1)}]
  }
  return [expr {$x0 + ($step % 2 ? 1 : -1) * [dbu $chain_step_um]}]
}

# A chain of no buffers hands its leaf's loads to the driver's net.
proc build_chain {chain length} {
  global chains buffer_master trunk_y
  set driver_net [output_net [dict get $chains $chain driver]]
  set leaf [dict get $chains $chain leaf]
  dict set chains $chain length $length
  dict set chains $chain buffers {}
  dict set chains $chain moved {}
  if {$length == 0} {
    set moved {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $driver_net
        lappend moved $iterm
      }
    }
    dict set chains $chain moved $moved
    return
  }
  set nets [list $driver_net]
  set buffers {}
  for {set step 1} {$step <= $length} {incr step} {
    set inst [place_buffer $buffer_master clock_align_${chain}_$step [chain_x $chain $step] $trunk_y]
    [$inst findITerm A] connect [lindex $nets end]
    if {$step < $length} {
      set net [new_clock_net clock_align_${chain}_${step}_out]
    } else {
      set net $leaf
    }
    [$inst findITerm Y] connect $net
    lappend nets $net
    lappend buffers $inst
  }
  dict set chains $chain buffers $buffers
}

proc clear_chain {chain} {
  global chains
  set leaf [dict get $chains $chain leaf]
  foreach iterm [dict get $chains $chain moved] {
    $iterm disconnect
    $iterm connect $leaf
  }
  set nets {}
  foreach inst [dict get $chains $chain buffers] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne $leaf} {
      lappend nets $net
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  dict set chains $chain buffers {}
  dict set chains $chain moved {}
}

proc sink_center_x {iterms} {
  set total 0
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] x y
    incr total $x
  }
  return [expr {$total / [llength $iterms]}]
}

set chains [dict create]
set leaf_nets {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set leaf [new_clock_net clock_leaf_$pair]
  foreach iterm [dict get $leaf_sinks $pair] {
    $iterm connect $leaf
  }
  lappend leaf_nets $leaf
  dict set chains $pair [dict create driver [lindex $taps $pair] leaf $leaf x0 [lindex $tap_x $pair] \
    x1 [sink_center_x [dict get $leaf_sinks $pair]] taps [list $pair]]
}

# The middle group's chain ends in heads of one clock gate cell: the
# register block's own gate, and three gates held open in every mode (their
# enable is the complement of their test enable) for the free registers,
# west to east, so that the gated and free leaves see the same cells and
# similar sink counts at every corner.
set middle_net [new_clock_net clock_middle]
[$axi_gate findITerm CLK] connect $middle_net
set test_enable [[$axi_gate findITerm SE] getNet]
set free_enable [new_clock_net clock_free_enable]
$free_enable setSigType SIGNAL
set inverter [place_buffer $inverter_master clock_free_inverter {*}[center_of $axi_gate]]
[$inverter findITerm A] connect $test_enable
[$inverter findITerm Y] connect $free_enable
set free_sinks [lsort -command compare_pin_x [dict get $leaf_sinks middle]]
set third [expr {[llength $free_sinks] / 3}]
set free_leaves {}
foreach side {west centre east} sinks [list [lrange $free_sinks 0 [expr {$third - 1}]] \
    [lrange $free_sinks $third [expr {2 * $third - 1}]] [lrange $free_sinks [expr {2 * $third}] end]] {
  set gate [place_buffer $gate_master clock_free_gate_$side [sink_center_x $sinks] [lindex [center_of $axi_gate] 1]]
  [$gate findITerm ENA] connect $free_enable
  [$gate findITerm SE] connect $test_enable
  [$gate findITerm CLK] connect $middle_net
  set leaf [new_clock_net clock_leaf_middle_$side]
  [$gate findITerm GCLK] connect $leaf
  foreach iterm $sinks {
    $iterm connect $leaf
  }
  lappend free_leaves $leaf
}
set axi_leaf [[$axi_gate findITerm GCLK] getNet]
set axi_registers {}
foreach iterm [$axi_leaf getITerms] {
  if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
    lappend axi_registers $iterm
  }
}
dict set chains middle [dict create driver $middle_tap leaf $middle_net x0 $middle_tap_x \
  x1 [lindex [center_of $axi_gate] 0] taps [lsearch -all [lrepeat $pairs x] x]]

# first chain lengths from an estimate of the leaves' own delay, about 120 ps
set stage_ps 45.0
set leaf_ps 120.0
# The taps' nets to the partitions' narrow pins keep the default width.
foreach net [$block getNets] {
  if {[regexp {^clock_(root|trunk_\w+|tap_\d+_\d+)_out$} [$net getName]] && $net ni $tap_nets} {
    assign_ndr -ndr $trunk_ndr -net [$net getName]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# late arrival at SS, the worst over the corners loaded
proc arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean_register_arrival {iterms} {
  set arrivals [register_arrivals]
  set total 0.0
  foreach iterm $iterms {
    set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![dict exists $arrivals $name]} {
      fail "no clock arrival at $name"
    }
    set total [expr {$total + [dict get $arrivals $name]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc tap_pins {pair} {
  global partition_pins
  return [list [lindex $partition_pins [expr {2 * $pair}]] [lindex $partition_pins [expr {2 * $pair + 1}]]]
}

# The aim of a chain is its tap's partition pins plus the partitions'
# insertion. Routed and
# extracted, the pairs' registers came -1 to +18 ps (mean +9) later against
# their pins than estimated here, and 10 ps earlier at FF than at SS, as the
# taps' wire to the partition pins does not speed up with the cells. The
# chains aim 4 ps early, so that SS and FF straddle the aim (run record "A
# designed clock trunk").
set routing_allowance_ps 4.0

proc chain_aim {chain} {
  global chains routing_allowance_ps
  if {$chain eq "axi"} {
    return [mean_register_arrival [chain_registers middle]]
  }
  set pins {}
  foreach pair [dict get $chains $chain taps] {
    lappend pins {*}[tap_pins $pair]
  }
  set total 0.0
  foreach iterm $pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set total [expr {$total + [lindex [partition_register_arrivals $name] 0]}]
  }
  return [expr {$total / [llength $pins] - $routing_allowance_ps}]
}

report_clock_trunk $::env(STAGE_DIR)/trunk_estimate.txt
foreach chain [dict keys $chains] {
  set tap_arrival [arrival [[dict get $chains $chain driver] findITerm Y]]
  set length [expr {max(1, round(([chain_aim $chain] - $tap_arrival - $leaf_ps) / $stage_ps))}]
  build_chain $chain $length
}
global_connect
detailed_placement
estimate_parasitics -placement

# Leaf trees, with the partition's leaf clusters (up to 40 registers within
# 60 um), so that they are as shallow as its own tree.
set buffers {}
foreach size {4 6f 8 12f 16f} {
  lappend buffers [[lindex [masters_matching BUFx${size}_ASAP7_75t_L] 0] getName]
}
set leaf_names [lmap net [concat $leaf_nets $free_leaves [list $axi_leaf]] {$net getName}]
clock_tree_synthesis -clk_nets $leaf_names -buf_list $buffers -root_buf [lindex $buffers end] -max_skew 20 \
  -sink_clustering_size 40 -sink_clustering_max_diameter 60
estimate_parasitics -placement

# Chains are set again on the leaves as built: first their length, then
# the size of their last buffer, to the nearest of the aim.
proc chain_registers {chain} {
  global leaf_sinks axi_registers
  if {$chain eq "axi"} {
    return $axi_registers
  }
  return [dict get $leaf_sinks $chain]
}

set last_masters {}
foreach size {4 6f 8 12f 16f 24} {
  lappend last_masters [lindex [masters_matching BUFx${size}_ASAP7_75t_L] 0]
}
# The register block's gate takes a chain of its own behind the middle
# chain, aimed at the free registers' mean, since the tree builder builds the
# gated and free leaves apart and gave them 150 and 180 to 200 ps.
set axi_input [new_clock_net clock_axi_in]
[$axi_gate findITerm CLK] disconnect
[$axi_gate findITerm CLK] connect $axi_input
lassign [center_of $axi_gate] axi_x axi_y
dict set chains axi [dict create driver "" leaf $axi_input x0 $axi_x x1 $axi_x taps {} length 0 buffers {} moved {}]

set alignment [open $::env(STAGE_DIR)/alignment.txt w]
proc chain_error {chain} {
  return [expr {[mean_register_arrival [chain_registers $chain]] - [chain_aim $chain]}]
}

foreach chain [dict keys $chains] {
  if {$chain eq "axi"} {
    if {[dict get $chains middle length] == 0} {
      dict set chains axi driver [dict get $chains middle driver]
    } else {
      dict set chains axi driver [lindex [dict get $chains middle buffers] end]
    }
    build_chain axi 0
    global_connect
    estimate_parasitics -placement
  }
  for {set round 0} {$round < 3} {incr round} {
    set change [expr {round(-[chain_error $chain] / $stage_ps)}]
    if {$change == 0 || [dict get $chains $chain length] + $change < 0} {
      break
    }
    set length [expr {[dict get $chains $chain length] + $change}]
    clear_chain $chain
    build_chain $chain $length
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }

  # one stage either way, and the size of the last buffer
  set length [dict get $chains $chain length]
  set best ""
  foreach candidate [list $length [expr {$length - 1}] [expr {$length + 1}]] {
    if {$candidate < 0} {
      continue
    }
    clear_chain $chain
    build_chain $chain $candidate
    global_connect
    if {$candidate == 0} {
      estimate_parasitics -placement
      set error [chain_error $chain]
      if {$best eq "" || abs($error) < abs([lindex $best 2])} {
        set best [list 0 "" $error]
      }
      continue
    }
    set last [lindex [dict get $chains $chain buffers] end]
    foreach master $last_masters {
      replace_cell [$last getName] [$master getName]
      estimate_parasitics -placement
      set error [chain_error $chain]
      if {$best eq "" || abs($error) < abs([lindex $best 2])} {
        set best [list $candidate $master $error]
      }
    }
  }
  lassign $best length master error
  clear_chain $chain
  build_chain $chain $length
  global_connect
  set last_name none
  if {$length > 0} {
    replace_cell [[lindex [dict get $chains $chain buffers] end] getName] [$master getName]
    set last_name [$master getName]
  }
  detailed_placement
  estimate_parasitics -placement
  puts $alignment [format "chain %s: %d buffers, last %s, aim %.1f ps, registers %+.1f ps from it at SS" $chain \
    $length $last_name [chain_aim $chain] [chain_error $chain]]
}
detailed_placement
estimate_parasitics -placement
puts $alignment [format "root at %.1f ps, branches at %.1f and %.1f ps, at SS" [arrival [$root findITerm Y]] \
  [arrival [[lindex $branches 0] findITerm Y]] [arrival [[lindex $branches 1] findITerm Y]]]
for {set pair 0} {$pair < $pairs} {incr pair} {
  lassign [tap_pins $pair] west east
  puts $alignment [format "tap %d at %.1f ps, partition pins at %.1f and %.1f ps, at SS" $pair \
    [arrival [[lindex $taps $pair] findITerm Y]] [arrival $west] [arrival $east]]
}
close $alignment

# Setup here, hold at global route: the tree's wires, estimated here at
# M5's resistance, move the partitions' clock pins by up to 20 ps against
# the top's registers once they are routed, and hold cells placed here on
# the estimate were half of them wasted there (run record "Top route to
# GDS").
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

# ci checks
check_macros
check_legal
check_supplies
check_constrained $::env(STAGE_DIR)/check_setup.rpt
check_buffered scan_en 16

report_stage $::env(STAGE_DIR)
report_clock_trunk $::env(STAGE_DIR)/trunk.txt
foreach corner $::env(CORNERS) {
  report_clock_skew -include_internal_latency -corner $corner > $::env(STAGE_DIR)/clock_skew_$corner.rpt
  report_clock_latency -include_internal_latency -corner $corner > $::env(STAGE_DIR)/clock_latency_$corner.rpt
}
save_stage $::env(DESIGN)
