source [file join [file dirname [info script]] top_seating.tcl]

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
# Each port's rollback flags and epochs (eight of each) feed its drop rule
# with the packet's warp bits. Left free, they drew that logic 140 um south
# of the strip, into slice 3's rows (trial top v7: the issue input to
# ckpt_req missed setup by 65.4 ps), so they sit with the port's registers.
# (the database keeps the netlist's escaped brackets in register names)
set drop_state [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(rollback_flag|epoch)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]
      && [[$inst getMaster] isSequential]} {
    dict lappend drop_state [expr {$bit / 8}] $inst
  }
}
set seats {}
foreach port [lsort -integer [dict keys $port_nets]] {
  set port_seats [issue_registers [dict get $port_nets $port]]
  if {[dict exists $drop_state $port]} {
    lappend port_seats {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [dict get $drop_state $port]]
  } else {
    utl::error FLW 938 "no rollback flag or epoch registers for issue port $port"
  }
  foreach inst $port_seats {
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
set taps [row_taps $block]

# a block 43.2 um wide, centred on the logic strip
set seat_width [expr {round(43.2 * $dbu)}]
set seat_lx [expr {($log_east + $slice_west - $seat_width) / 2}]
set used [seat_in_rows $seats $strip_rows $seat_lx $seat_width $taps "issue registers in the north strip"]
utl::info FLW 932 "north strip seats [llength $seats] issue registers in $used rows"
