set design $::env(DESIGN)
set results $::env(SYNTH_DIR)
set_thread_count $::env(NUM_THREADS)

# The macro's Liberty goes last, as the first file read sets the time unit.
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay for the rtl check
set_register_policy keep
set_keep_registers

# The CRC loops are written bit by bit. Rebuilt as XOR trees they take about
# a dozen levels, where the written chain takes over two hundred.
set_design_rules -same_polarity -rebuild {chains parities}

foreach module $::env(BLACK_BOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $results/stages
write_netlist $results/$design.v

report_cell_usage > $results/cell_usage.rpt
report_checks -path_count 20 > $results/timing.rpt
report_wns > $results/wns.rpt
report_tns >> $results/wns.rpt

# first cell counts
set counts [dict create total 0 flops 0 buffers 0 inverters 0 macros 0 blocks 0 LVT 0 RVT 0 SLVT 0 area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {$master in $::env(BLACK_BOXES)} {
    dict incr counts blocks
    continue
  }
  dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
  if {[get_property $cell is_macro] || [string match fakeram* $master]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    dict incr counts flops
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
  switch -regexp -- $master {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
  }
}
set report [open $results/counts.txt w]
dict for {name value} $counts {
  puts $report [format "%-10s %s" $name $value]
}
set kit_cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$kit_cells > 0} {
  puts $report [format "%-10s %.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / $kit_cells}]]
}
close $report
