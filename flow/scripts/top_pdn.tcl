set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bump columns stand at a 50 um pitch from the slices' centre line, where the two
# bank columns stand back to back. Each column carries both rails, and M9 straps of
# each rail run 2.5 um either side of it, so that every bump has two straps of its own
# rail under its pad.
set centre_sum 0
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rf_slice"} {
    set box [$inst getBBox]
    incr centre_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr slice_count
  }
}
set bump_anchor [expr {double($centre_sum) / $slice_count / $dbu}]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m9_pitch 10.0
set m9_offset [expr {fmod($bump_anchor - 2.5 - $core_lx, $m9_pitch)}]

# rows, logic straps and the mesh up to M9
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch $m9_pitch -offset $m9_offset \
  -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cut pitches on V6 and V8 break the deck's via spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M6 supply pins to the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rf_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# log macros
# Their supply bars run across them on M4. Straps at a third of the core's pitch give
# each macro nine pairs for its 2.1 W/mm2, and stop short of the pin edge.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name log_macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo $halo
add_pdn_stripe -grid log_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid log_macros -layers {M4 M5}
add_pdn_connect -grid log_macros -layers {M5 M6}
