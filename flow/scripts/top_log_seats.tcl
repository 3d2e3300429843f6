source [file join [file dirname [info script]] top_seating.tcl]

# Each slice's log control (u_log0 to u_log3) joins the slice's west outputs
# to its three log macros, which stand west of the slice across the logic
# strip. The top is synthesized flat, and global placement drew the log
# logic of all four slices towards the north strip that also feeds it: in
# the trial top v3, slice 0's log address ran 650 um north and back and
# missed setup by 68.4 ps. The registers that form the macros' address (the
# write heads and the walk's read index) are therefore seated in the logic
# strip at the height of their own log macros, so that the address
# multiplexer is placed between the slice and the macros. The other log
# registers stay free: seating them all (trial top v4) drew the fill counts
# and the checkpoint request logic that reads them away from the issue
# inputs, and an issue input then missed setup by 356.9 ps. The walk's warp
# register is clocked by the rollback gate, and seated (trial top v6) it made
# the tree builder clone that gate beside slice 0, where the gate's enable,
# an OR of the slices' error outputs, missed setup by 115.4 ps.
# (the database keeps the netlist's escaped brackets in register names)
set address_registers {^(head|read_index)\\?\[}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps [row_taps $block]
foreach slice [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "rf_slice" ? [$inst getName] : [continue]}}]] {
  if {![regexp {^u_slice(\d+)$} $slice -> index]} {
    utl::error FLW 981 "unexpected slice instance $slice"
  }
  set slice_west [[[$block findInst $slice] getBBox] xMin]
  set log_east 0
  set log_low ""
  set log_high 0
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match "u_log$index.*" [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set log_east [expr {max($log_east, [$box xMax])}]
      set log_low [expr {$log_low eq "" ? [$box yMin] : min($log_low, [$box yMin])}]
      set log_high [expr {max($log_high, [$box yMax])}]
    } elseif {[$master isSequential] && [$inst getPlacementStatus] ne "FIRM"} {
      # issue registers keep their seats in the north strip
      set local [string range [$inst getName] [string length "u_log$index."] end]
      if {[regexp $address_registers $local]} {
        lappend registers $inst
      }
    }
  }
  if {$log_low eq "" || ![llength $registers]} {
    utl::error FLW 982 "no log macros or no log registers for $slice"
  }
  # rows of the logic strip beside the log macros, the band centred on them
  # (the rows there stop at the macros' and the slice's halos)
  set rows {}
  set seat_lx 0
  set seat_ux $slice_west
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $log_low && [$box yMin] < $log_high
        && [$box xMin] >= $log_east && [$box xMax] <= $slice_west} {
      lappend rows [list [$box yMin] $row]
      set seat_lx [expr {max($seat_lx, [$box xMin])}]
      set seat_ux [expr {min($seat_ux, [$box xMax])}]
    }
  }
  if {![llength $rows]} {
    utl::error FLW 983 "no row of the logic strip beside the log macros of $slice"
  }
  set seat_width [expr {$seat_ux - $seat_lx}]
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set total 0
  foreach inst $registers {
    incr total [[$inst getMaster] getWidth]
  }
  set needed [expr {2 * int(ceil(1.2 * $total / double($seat_width)))}]
  set first [expr {max(0, ([llength $rows] - $needed) / 2)}]
  set used [seat_in_rows [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] \
    [lrange $rows $first end] $seat_lx $seat_width $taps "log registers beside $slice"]
  utl::info FLW 984 "log address of $slice: [llength $registers] registers seated in $used rows beside its log macros"
}
