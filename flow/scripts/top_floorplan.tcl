set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# signal nets on the other pins of an instance
proc neighbour_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Macro origins sit on a common multiple of the M3 to M7 track pitches, so that every
# copy of a macro has its pins on the top's tracks.
set grid_x 0.576
set grid_y 0.192

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

# slice column on the east edge
set slices [instances_of rf_slice]
if {[llength $slices] != 4} {
  utl::error FLW 901 "expected four rf_slice instances, found [llength $slices]"
}
set slice_master [$db findMaster rf_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set channel $::env(TOP_CHANNEL)
set column_halo $::env(MACRO_ROWS_HALO_X)

# The port strip east of the column holds the east ports' buffers.
set slice_x [snap_down [expr {$core_ux - $::env(TOP_PORT_STRIP) - $slice_width}] $grid_x]
set slice_ux [expr {$slice_x + $slice_width}]
set slice_y [snap_up $core_ly $grid_y]
set gap_ly $core_ly
foreach name $slices {
  place_macro -macro_name $name -location [list $slice_x $slice_y] -orientation R0 -exact

  # No top cells beside the slice or in the channel below it. The slice itself gets no
  # blockage, which the macro placer would count twice against the free area.
  create_blockage -region [list [expr {$slice_x - $column_halo}] $gap_ly $slice_x [expr {$slice_y + $slice_height}]]
  if {$slice_y > $gap_ly} {
    create_blockage -region [list $slice_x $gap_ly $slice_ux $slice_y]
  }
  set gap_ly [expr {$slice_y + $slice_height}]
  set slice_y [snap_up [expr {$gap_ly + $channel}] $grid_y]
}
set column_top [expr {$gap_ly + $column_halo}]
if {$column_top > $core_uy} {
  utl::error FLW 902 [format "slice column ends at %.3f um, above the core (%.3f um)" $gap_ly $core_uy]
}
create_blockage -region [list [expr {$slice_x - $column_halo}] $gap_ly [expr {$slice_ux + $column_halo}] $column_top]

# Rows stop at the slice column and go on east of it in the port strip, so that no tap
# or endcap lands in a channel.
set column_lx [expr {round(($slice_x - $column_halo) * $dbu)}]
set column_ux [expr {round(($slice_ux + $column_halo) * $dbu)}]
set column_uy [expr {round($column_top * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $column_uy || [$box xMax] <= $column_lx} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set west_count [expr {($column_lx - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + int(ceil(double($column_ux - [$box xMin]) / $site_width)) * $site_width}]
  set east_count [expr {([$box xMax] - $east_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$west_count > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_count $site_width
  }
  if {$east_count > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_count $site_width
  }
}

# The log macros follow their slice by connectivity: each goes with the slice that most of
# its data nets reach within a few cells. Nets above the fanout limit (clock, reset,
# shared control) say nothing about ownership and are not followed.
proc owning_slice {macro_name} {
  set fanout_limit 16
  set frontier [neighbour_nets [[ord::get_db_block] findInst $macro_name]]
  set visited [dict create]
  set votes [dict create]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getId]] || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      dict set visited [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "rf_slice"} {
          dict incr votes [$inst getName]
        } elseif {![[$inst getMaster] isBlock]} {
          lappend next {*}[neighbour_nets $inst]
        }
      }
    }
    set frontier $next
  }
  set owner ""
  set best 0
  dict for {slice count} $votes {
    if {$count > $best} {
      set owner $slice
      set best $count
    }
  }
  return $owner
}

set log_rows [dict create]
foreach name [instances_of fakeram_256x128] {
  set owner [owning_slice $name]
  if {$owner eq ""} {
    utl::error FLW 903 "log macro $name reaches no slice"
  }
  dict lappend log_rows $owner $name
}

# log rows west of each slice, pins facing east toward the logic strip
set log_master [$db findMaster fakeram_256x128]
set log_width [microns [$log_master getWidth]]
set log_height [microns [$log_master getHeight]]
set log_gap $::env(TOP_LOG_GAP)
set log_x [snap_up $core_lx $grid_x]
foreach slice $slices {
  if {![dict exists $log_rows $slice] || [llength [dict get $log_rows $slice]] != 3} {
    utl::error FLW 904 "slice $slice does not own three log macros"
  }

  # centre the row on the slice's log and restore pins, inside the slice's band
  set pin_sum 0.0
  set pin_count 0
  foreach mterm [$slice_master getMTerms] {
    if {[string match log_* [$mterm getName]] || [string match restore_* [$mterm getName]]} {
      set box [$mterm getBBox]
      set pin_sum [expr {$pin_sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pin_count
    }
  }
  set slice_box [[$block findInst $slice] getBBox]
  set band_ly [microns [$slice_box yMin]]
  set band_uy [microns [$slice_box yMax]]
  set row_y [snap_up [expr {$band_ly + [microns $pin_sum] / $pin_count - $log_height / 2}] $grid_y]
  set row_y [expr {max($band_ly, min($row_y, [snap_down [expr {$band_uy - $log_height}] $grid_y]))}]

  set x $log_x
  foreach name [lsort -dictionary [dict get $log_rows $slice]] {
    place_macro -macro_name $name -location [list $x $row_y] -orientation MY -exact
    set x [snap_up [expr {$x + $log_width + $log_gap}] $grid_x]
  }
}

# East pins sit on the track and layer of the slice pin that they feed. Each gets its
# buffer in the port strip at the same height (top_port_buffers.tcl, after the taps).
set pin_length 0.24
foreach slice $slices {
  set inst [$block findInst $slice]
  set east_edge [[$inst getBBox] xMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getBBox] xMax] != $east_edge} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 905 "[$iterm getName] on the east edge does not reach exactly one port"
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin_width [microns [expr {[$box yMax] - [$box yMin]}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer [$layer getName] \
      -location [list $die_ux $pin_y] -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  }
}

# core clock at the middle of the west edge, on an M4 track between log rows
set clock_y [expr {[snap_down [expr {$die_uy / 2 - 0.012}] 0.048] + 0.012}]
foreach name [instances_of fakeram_256x128] {
  set box [[$block findInst $name] getBBox]
  if {$clock_y > [microns [$box yMin]] - 2.0 && $clock_y < [microns [$box yMax]] + 2.0} {
    utl::error FLW 908 [format "the clock pin at %.3f um meets the log macro %s" $clock_y $name]
  }
}
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -pin_size {0.24 0.024} -force_to_die_boundary
