set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump columns
# Each rail has its own bumps at a 50 um pitch. The columns stand 50 um apart and carry
# both rails, which alternate every 25 um along them. One column stands over the bank
# columns, which meet at the slices' centre line, and is shifted from it as far as its
# 16 um pad still covers both, so that the most columns fit on the die.
set bump_pitch 50.0
set bump_pad 16.0
set centre_sum 0
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rf_slice"} {
    set box [$inst getBBox]
    incr centre_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr slice_count
  }
}
set bank_centre [expr {double($centre_sum) / $slice_count / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set best_count 0
set best_shift 0.0
for {set step -14} {$step <= 14} {incr step} {
  set shift [expr {0.5 * $step}]
  set x [expr {$bank_centre + $shift}]
  set x [expr {$x - $bump_pitch * floor(($x - $bump_pad / 2) / $bump_pitch)}]
  set columns {}
  while {$x + $bump_pad / 2 <= $die_width} {
    lappend columns [format %.3f $x]
    set x [expr {$x + $bump_pitch}]
  }
  if {[llength $columns] > $best_count || ([llength $columns] == $best_count && abs($shift) < abs($best_shift))} {
    set best_count [llength $columns]
    set best_shift $shift
    set bump_columns $columns
  }
}
odb::dbStringProperty_create $block bump_columns [join $bump_columns]

# M8 and M9 carry nothing but power, so their straps are as dense as the wide-metal
# spacing allows: 1.4 um of each rail every 5 um. The slices' current spreads from
# the bumps through this mesh, and the first grid (1.6 um every 10 um) dropped 2.13%
# there. The M9 straps stand so that a VDD bump has three VDD straps under its pad
# and a VSS bump four VSS straps.
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m9_pitch 5.0
set m9_offset [expr {fmod([lindex $bump_columns 0] - 2.5 - $core_lx, $m9_pitch)}]

# rows, logic straps and the mesh up to M9
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.4 -spacing 1.1 -pitch $m9_pitch -offset $m9_offset \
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
