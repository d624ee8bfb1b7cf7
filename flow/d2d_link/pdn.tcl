add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top runs its switch buses over the north band on M6, so a temporary
# obstruction there keeps the straps out; it goes once the grid is drawn.
set band [odb::dbObstruction_create $block [layer_named M6] 0 [dbu [expr {$die_height - $north_band}]] [dbu $die_width] [dbu $die_height]]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Wide M5 straps, because the north band has no M6 and its cells draw their
# supply along M5 from the last M6 strap. At 0.12 um the drop there was 1.3%.
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro rails to M5
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
odb::dbObstruction_destroy $band
check_grid_via_widths M4
