source [file join [file dirname [info script]] setup.tcl]
set block [stage_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Row pipeline registers go where the row pipeline puts them: the middle
# stages at the die's middle and each pair's stage above the pair's middle.
# They stay there through global placement, which otherwise spreads them.
set rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= [dbu [expr {$strip + $partition_height + $halo}]]} {
    lappend rows [list $y $row]
  }
}
set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_middle_(in|out)bound\.} $name]} {
    dict lappend groups [expr {$die_width / 2}] $inst
  } elseif {[regexp {^gen_row\\?\[(\d+)\\?\]\.u_pair_(in|out)bound\.} $name -> pair]} {
    dict lappend groups [pair_middle $pair] $inst
  }
}
dict for {middle registers} $groups {
  pack_in_rows $registers $rows [dbu $middle]
}
puts "row pipeline registers: [llength [concat {*}[dict values $groups]]] in [dict size $groups] groups"

# first placement
global_placement -timing_driven -density 0.6
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# scan chains by location
source [file join $flow_dir scan.tcl]

# The phy ports have their buffers in the strip already, and the nets from
# the die pins to them stay as they are.
set phy_nets [get_nets -of_objects [get_ports phy*]]
set_dont_touch $phy_nets

# Every other port that switches meets a buffer: inputs drive one, outputs
# are driven by one. The fabric outputs come straight from an inverter after
# their registers, which serves, and are left out, as 4,100 more cells in the
# north channel would cost its tracks. Buffers inserted one by one were
# taken out again by timing repair on 86 register-interface ports.
set fabric_nets [get_nets -of_objects [get_ports fab*]]
set_dont_touch $fabric_nets
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
unset_dont_touch $fabric_nets

# buffers, sizes and legal sites
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

# ci checks
check_macros
check_legal
check_supplies
check_constrained $::env(STAGE_DIR)/check_setup.rpt

report_stage $::env(STAGE_DIR)
save_stage $::env(DESIGN)
