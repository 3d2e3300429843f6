# Seats cells in rows of the top before global placement, held FIRM until
# global placement has drawn their logic around them (top_global_place.tcl
# releases them). Global placement knows no soft region, so seats stand in
# for one.

# tap cells by row, as placed by the tap step (LOCKED)
proc row_taps {block} {
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      dict lappend taps [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  return $taps
}

# Seats the cells left to right in every other row of the list, one site
# apart, between seat_lx and seat_lx + seat_width, clear of tap cells, so
# that their logic fits between them. Returns the number of rows used.
proc seat_in_rows {cells rows seat_lx seat_width taps what} {
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_lx [[[lindex $rows 0] getBBox] xMin]
  set seat_lx [expr {$row_lx + ($seat_lx - $row_lx) / $site_width * $site_width}]
  set row_index 0
  set x $seat_lx
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    while 1 {
      if {$x + $width > $seat_lx + $seat_width} {
        incr row_index 2
        set x $seat_lx
      }
      if {$row_index >= [llength $rows]} {
        utl::error FLW 931 "no room for [llength $cells] $what"
      }
      set row [lindex $rows $row_index]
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
  return [expr {$row_index / 2 + 1}]
}
