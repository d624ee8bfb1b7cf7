proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc port_net {name} {
  set block [stage_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flop swap
proc swap_scan_flops {enable_port} {
  set block [stage_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
      continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      fail "[$master getName] has no scan twin"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      connect_pin $scan $pin $net
    }
    connect_pin $scan SE $enable
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      fail "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  return $swapped
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs down the west half of its strip in bands and back up the east
# half, so that it starts and ends near the north edge.
proc chain_order {flops band} {
  set placed {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]
  set order {}
  foreach {part downward} [list $west 1 $east 0] {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr {int([lindex $item 2] / $band)}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc release_port_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

# chains by location
proc stitch_scan_chains {chains in_ports out_ports map_path} {
  set block [stage_block]
  set flops [instances_of SDF*]
  set count [llength $flops]
  if {$count < $chains} {
    fail "$count scan flops for $chains chains"
  }
  set by_x {}
  foreach inst $flops {
    lappend by_x [list $inst [lindex [center_of $inst] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set band [dbu 2.16]
  set map [open $map_path w]
  puts $map "chain\torder\tflop"
  set lengths {}
  set first 0
  for {set c 0} {$c < $chains} {incr c} {
    set last [expr {($c + 1) * $count / $chains - 1}]
    set strip {}
    foreach item [lrange $by_x $first $last] {
      lappend strip [lindex $item 0]
    }
    set first [expr {$last + 1}]
    set previous [port_net [lindex $in_ports $c]]
    set position 0
    foreach inst [chain_order $strip $band] {
      connect_pin $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $map "$c\t$position\t[$inst getName]"
      incr position
    }
    set out [$block findBTerm [lindex $out_ports $c]]
    if {$out eq "NULL"} {
      fail "no port [lindex $out_ports $c]"
    }
    release_port_driver $out
    $out connect $previous
    lappend lengths $position
  }
  close $map
  return $lengths
}
