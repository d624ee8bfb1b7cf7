set flow_dir [file dirname [file normalize [info script]]]
foreach part {design pins scan checks reports straps} {
  source [file join [file dirname $flow_dir] lib $part.tcl]
}

read_kit
set_dont_use $::env(DONT_USE_CELLS)
load_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FILE)
set_wire_values

# outline and regions, in um
# The height holds the first synthesis (9,708 um2 with the macros), grown by
# the scan flops, taps and buffers that placement adds (10,600 um2), at 46% of
# the core, on a 2.16 um step that keeps rows and M4 tracks in line.
set die_width 176.256
set die_height 133.92
set core_margin 1.08
set rx_width 70.0
set south_band 18.0
set north_band 20.0

# M5 straps of the core grid, VDD and VSS alternating every half pitch; the
# offset is to a strap's centre from the core's west edge
set m5_strap_width 0.312
set m5_strap_pitch 2.16
set m5_strap_offset 1.188
