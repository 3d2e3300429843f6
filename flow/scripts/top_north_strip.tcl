set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The north strip above the slice column holds the issue registers: every register that
# an issue port reaches through logic alone. Global placement knows no soft region, so
# they are seated in a block above the logic strip, port by port, and held FIRM until
# global placement has drawn their logic and pins around them.
proc issue_registers {port_nets} {
  set registers {}
  set visited [dict create]
  set frontier $port_nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getId]]} {
        continue
      }
      dict set visited [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend registers $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $registers]
}

# issue registers, port by port
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^issue_(valid|packet)\[(\d+)\]$} [$bterm getName] -> field bit]} {
    set port [expr {$field eq "valid" ? $bit : $bit / 64}]
    dict lappend port_nets $port [$bterm getNet]
  }
}
set seats {}
foreach port [lsort -integer [dict keys $port_nets]] {
  foreach inst [issue_registers [dict get $port_nets $port]] {
    if {$inst ni $seats} {
      lappend seats $inst
    }
  }
}

# the logic strip lies between the log macros' pins and the slices
set log_east 0
set slice_west [[$block getDieArea] xMax]
set column_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set log_east [expr {max($log_east, [$box xMax])}]
    }
    rf_slice {
      set slice_west [expr {min($slice_west, [$box xMin])}]
      set column_top [expr {max($column_top, [$box yMax])}]
    }
  }
}

# rows of the north strip, from the north edge down, and the tap cells in them
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > $column_top} {
    lappend strip_rows [list [[$row getBBox] yMin] $row]
  }
}
set strip_rows [lmap entry [lsort -integer -decreasing -index 0 $strip_rows] {lindex $entry 1}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    dict lappend taps [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

# a block 43.2 um wide, centred on the logic strip
set site_width [[[lindex $strip_rows 0] getSite] getWidth]
set row_lx [[[lindex $strip_rows 0] getBBox] xMin]
set seat_width [expr {round(43.2 * $dbu)}]
set seat_lx [expr {($log_east + $slice_west - $seat_width) / 2}]
set seat_lx [expr {$row_lx + ($seat_lx - $row_lx) / $site_width * $site_width}]

# every other row, one site apart, so that their logic fits between them
set row_index 0
set x $seat_lx
foreach inst $seats {
  set width [[$inst getMaster] getWidth]
  while 1 {
    if {$x + $width > $seat_lx + $seat_width} {
      incr row_index 2
      set x $seat_lx
    }
    if {$row_index >= [llength $strip_rows]} {
      utl::error FLW 931 "the north strip has no room for [llength $seats] issue registers"
    }
    set row [lindex $strip_rows $row_index]
    set row_y [[$row getBBox] yMin]
    set clear 1
    if {[dict exists $taps $row_y]} {
      foreach tap [dict get $taps $row_y] {
        lassign $tap tap_lx tap_ux
        if {$x < $tap_ux && $x + $width > $tap_lx} {
          set x [expr {$row_lx + ($tap_ux - $row_lx + $site_width - 1) / $site_width * $site_width}]
          set clear 0
        }
      }
    }
    if {$clear} {
      break
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $site_width}]
}
utl::info FLW 932 "north strip seats [llength $seats] issue registers in [expr {$row_index / 2 + 1}] rows"
