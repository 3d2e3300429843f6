set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell area with scan flops
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    continue
  }
  if {[regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# height: one bank column, half the macros, plus a channel above and below
set row_height 0.27
set channel 7.0
set column_height [expr {$macro_count / 2 * $macro_height}]
set core_height [expr {round(($column_height + 2 * $channel) / $row_height) * $row_height}]

# width: starting utilization, rounded up to the common grid of sites and M5 tracks
# The outline is frozen with the RTL (RF_SLICE_CORE_WIDTH), and later netlists
# are held to it; the log below then tells their starting utilization.
set utilization 0.52
set width_grid 0.432
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / $width_grid - 1e-6) * $width_grid}]
if {[info exists ::env(RF_SLICE_CORE_WIDTH)]} {
  puts [format "core size: %.3f um wide at 52%%, held to the frozen %.3f um" $core_width $::env(RF_SLICE_CORE_WIDTH)]
  set core_width $::env(RF_SLICE_CORE_WIDTH)
}

# margin for pin escapes between the die edge and the rows
set margin_x 1.296
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "core size: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "core size: %.3f x %.3f um, starting utilization %.2f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "core size: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
