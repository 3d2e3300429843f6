set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set east_patterns {disp_* wb_*}
set pin_layers {M4 M6}
set track_step 3
set pin_length 0.2

# bank column and row bits
set column_bottom [$core yMax]
set column_top [$core yMin]
set macro_bits 0
set column_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
    set column_top [expr {max($column_top, [$box yMax])}]
    if {[string match *u_bank_a* [$inst getName]]} {
      incr column_macros
      set macro_bits [llength [lsearch -all [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {rdata_out*}]]
    }
  }
}
set row_bits [expr {$column_macros * $macro_bits}]
set column [list $column_bottom [expr {$column_top - $column_bottom}] $row_bits]

proc row_bit_y {column bit} {
  lassign $column bottom height row_bits
  expr {$bottom + ($bit + 0.5) / $row_bits * $height}
}

# middle of the lane's 39-bit codeword
proc lane_y {column lane} {
  row_bit_y $column [expr {39 * $lane + 19}]
}

# target height of each port bit
# Lane-wide buses follow their lane's row bits, scan ports follow the
# chains, which are cut into bands by height, and the rest meets in the middle.
proc target_y {name column core scan_chains} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    return $middle
  }
  switch -glob $bus {
    disp_data {return [lane_y $column [expr {($bit % 256) / 32}]]}
    disp_pred {return [lane_y $column [expr {$bit / 4}]]}
    wb_*_data {return [lane_y $column [expr {$bit / 32}]]}
    wb_*_mask -
    log_mask -
    restore_mask {return [lane_y $column $bit]}
    log_data -
    restore_data {return [row_bit_y $column $bit]}
    scan_in -
    scan_out {return [expr {[$core yMin] + ($bit + 0.5) / $scan_chains * [$core dy]}]}
  }
  return $middle
}

# slots on every third track, clear of the supply straps
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] in $pin_layers} {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing [$box getDY] [$box getDX]]
        lappend straps [list [$layer getName] [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }
}

set slots {}
foreach layer_name $pin_layers {
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set track_ys [[$block findTrackGrid $layer] getGridY]
  for {set i 0} {$i < [llength $track_ys]} {incr i $track_step} {
    set y [lindex $track_ys $i]
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set clear 1
    foreach strap $straps {
      lassign $strap strap_layer bottom top
      if {$strap_layer eq $layer_name && $y + $half_width > $bottom && $y - $half_width < $top} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots [list $y $layer_name [$layer getWidth]]
    }
  }
}
set slots [lsort -integer -index 0 $slots]
set slot_ys [lmap slot $slots {lindex $slot 0}]

# pins by edge
set scan_chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr scan_chains
  }
}
set east {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set entry [list [expr {round([target_y $name $column $core $scan_chains])}] $name]
  set side west
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  lappend $side $entry
}

# each edge in order of height, every pin on the free slot nearest its target
foreach side {east west} x [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die xMin]) / $dbu}]] {
  set pins [lsort -integer -index 0 [lsort -dictionary -index 1 [set $side]]]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    utl::error FLW 921 "pin placement: $count pins on the $side edge, [llength $slots] slots"
  }
  set last -1
  set index 0
  foreach entry $pins {
    lassign $entry target name
    set nearest [lsearch -sorted -integer -bisect $slot_ys $target]
    set slot [expr {max($nearest, $last + 1, 0)}]
    set slot [expr {min($slot, [llength $slots] - ($count - $index))}]
    lassign [lindex $slots $slot] y layer_name width
    place_pin -pin_name $name -layer $layer_name -location [list $x [expr {double($y) / $dbu}]] \
      -pin_size [list $pin_length [expr {double($width) / $dbu}]] -force_to_die_boundary
    set last $slot
    incr index
  }
  utl::info FLW 922 "pin placement: $count pins on the $side edge"
}
