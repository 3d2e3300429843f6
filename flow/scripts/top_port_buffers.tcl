set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every east port gets one buffer in the port strip, level with its pin, so that the
# slices' east pins see the top's own cell and not the port. The buffers and their
# port-side nets are held untouched, so that no repair step removes, sizes or moves them
# and the port buffering of global placement passes them by.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_width [$buffer_master getWidth]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rf_slice"} {
    lappend slices $inst
  }
}
set column_ux 0
foreach slice $slices {
  set column_ux [expr {max($column_ux, [[$slice getBBox] xMax])}]
}

# free sites of the strip's rows, east end first
set ::strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] > $column_ux} {
    lappend ::strip_rows $row
  }
}
if {![llength $::strip_rows]} {
  utl::error FLW 934 "no rows east of the slice column for the port buffers"
}
set ::strip_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $::strip_rows]
set ::row_height [[[lindex $::strip_rows 0] getBBox] dy]
set ::strip_ly [[[lindex $::strip_rows 0] getBBox] yMin]
set strip_lx [[[lindex $::strip_rows 0] getBBox] xMin]
set ::row_used [dict create]
foreach row $::strip_rows {
  dict set ::row_used [$row getName] {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMax] <= $strip_lx || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set row [lindex $::strip_rows [expr {([$box yMin] - $::strip_ly) / $::row_height}]]
  if {$row ne ""} {
    dict lappend ::row_used [$row getName] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {row width} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  for {set x [expr {[$box xMax] - $width}]} {$x >= [$box xMin]} {incr x -$site_width} {
    set clear 1
    foreach span [dict get $::row_used [$row getName]] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return ""
}

# nearest rows first, starting from the row at the pin's height
proc seat {inst pin_y} {
  set width [[$inst getMaster] getWidth]
  set index [expr {int(floor(double($pin_y - $::strip_ly) / $::row_height))}]
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    set row [lindex $::strip_rows [expr {$index + $offset}]]
    if {$row eq ""} {
      continue
    }
    set x [free_x $row $width]
    if {$x ne ""} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::row_used [$row getName] [list $x [expr {$x + $width}]]
      return
    }
  }
  utl::error FLW 935 "no seat in the port strip for [$inst getName]"
}

set count 0
foreach slice $slices {
  set east_edge [[$slice getBBox] xMax]
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getBBox] xMax] != $east_edge} {
      continue
    }
    set port_net [$iterm getNet]
    set port [lindex [$port_net getBTerms] 0]
    set name [string map {[ _ ] {}} [$port getName]]
    set slice_net [odb::dbNet_create $block ${name}_slice]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
    $iterm disconnect
    $iterm connect $slice_net
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $slice_net
    } else {
      [$buffer findITerm A] connect $slice_net
      [$buffer findITerm Y] connect $port_net
    }
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set box [$iterm getBBox]
    seat $buffer [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    incr count
  }
}
utl::info FLW 936 "$count port buffers seated in the port strip"
