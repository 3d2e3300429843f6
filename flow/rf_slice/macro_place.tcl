set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xmin [expr {double([$core xMin]) / $dbu}]
set core_ymin [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# bank columns by instance name
set banks [dict create a {} b {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_bank_([ab])\M.*u_macro(\d+)$} [$inst getName] -> bank index]} {
    utl::error FLW 911 "macro placement: [$inst getName] belongs to no bank column"
  }
  dict lappend banks $bank [list $index $inst]
}
set bank_macros 5
foreach bank {a b} {
  if {[llength [dict get $banks $bank]] != $bank_macros} {
    utl::error FLW 912 "macro placement: bank $bank has [llength [dict get $banks $bank]] macros, $bank_macros expected"
  }
  dict set banks $bank [lsort -integer -index 0 [dict get $banks $bank]]
}

set master [[lindex [dict get $banks a] 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width}]
set column_height [expr {$bank_macros * $macro_height}]

# column position
# Lane l sits in row bits 39*l to 39*l+38, and macro i holds bits 64*i to
# 64*i+63, so macro 0 goes at the bottom and each lane runs at one height
# through both banks, the crossbar and its port pins. The x grid is common
# to sites and M5 tracks, the y grid to rows and M4 tracks, so the macro
# pins stay on track.
set west_share 0.5
set x_grid 0.432
set y_grid 2.16
set bank_a_x [expr {round(($core_xmin + $west_share * ($core_width - $pair_width)) / $x_grid) * $x_grid}]
set bank_b_x [expr {$bank_a_x + $macro_width}]
set column_y [expr {round(($core_ymin + ($core_height - $column_height) / 2) / $y_grid) * $y_grid}]

# bank A faces west, bank B east, back to back
foreach bank {a b} x [list $bank_a_x $bank_b_x] orientation {R0 MY} {
  foreach entry [dict get $banks $bank] {
    lassign $entry index inst
    set y [expr {$column_y + $index * $macro_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
}

# halo around every macro, as distances in DEF's order
# The tapcell step cuts the rows by the same halo.
set halo_x_dbu [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y_dbu [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
  }
}

# channels above and below the column
# Nets between the two sides of the column cross here on M2 and M4. Logic
# packed into them made global routing overflow at the column's corners, so
# global placement keeps out and legalization may still use them.
set column_xmin [expr {$bank_a_x - $::env(MACRO_ROWS_HALO_X)}]
set column_xmax [expr {$bank_b_x + $macro_width + $::env(MACRO_ROWS_HALO_X)}]
set column_top [expr {$column_y + $column_height}]
create_blockage -region [list $column_xmin $core_ymin $column_xmax $column_y] -soft
create_blockage -region [list $column_xmin $column_top $column_xmax [expr {$core_ymin + $core_height}]] -soft
