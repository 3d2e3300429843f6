set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set slice_master [$db findMaster rf_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set log_master [$db findMaster fakeram_256x128]
set log_width [expr {double([$log_master getWidth]) / $dbu}]

# Macro origins sit on a common multiple of the M3 to M7 track pitches, as in the
# floorplan, and the core is a whole number of sites and rows.
set grid_x 0.576
set grid_y 0.192
set site_width 0.054
set row_height 0.27
set core_margin 1.08

# width: log row, logic strip, slice column and port strip, west to east
set log_x [snap_up $core_margin $grid_x]
set log_pitch [snap_up [expr {$log_width + $::env(TOP_LOG_GAP)}] $grid_x]
set log_east [expr {$log_x + 2 * $log_pitch + $log_width}]
set slice_x [snap_up [expr {$log_east + $::env(TOP_LOGIC_STRIP)}] $grid_x]
set core_width [snap_up [expr {$slice_x + $slice_width + $::env(TOP_PORT_STRIP) - $core_margin}] $site_width]

# height: four slices with their channels, then the north strip
set slice_y [snap_up $core_margin $grid_y]
set slice_pitch [snap_up [expr {$slice_height + $::env(TOP_CHANNEL)}] $grid_y]
set column_top [expr {$slice_y + 3 * $slice_pitch + $slice_height}]
set core_height [snap_up [expr {$column_top - $core_margin + $::env(TOP_NORTH_STRIP)}] $row_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

utl::info FLW 921 [format "slice %.3f x %.3f um, log row %.3f to %.3f um, logic strip %.3f um, port strip %.3f um" \
  $slice_width $slice_height $log_x $log_east [expr {$slice_x - $log_east}] $::env(TOP_PORT_STRIP)]
utl::info FLW 922 [format "channels %.3f um, slice column to %.3f um, north strip %.3f um" \
  [expr {$slice_pitch - $slice_height}] $column_top [expr {$core_margin + $core_height - $column_top}]]
utl::info FLW 923 "DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
