set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_domains.tcl]
set specs [scan_chain_specs]

# chains by location
# Each domain is cut into bands of equal count from the bottom up. A chain
# runs east along the lower half of its band and back west along the upper
# half, so it starts and ends near its scan ports on the west edge. Along
# that path the flops of one clock net, that is of one clock gate, stay
# together, ordered by where the group lies on the path. Neighbours in a
# chain then mostly share a branch of the tree, and the shift paths need
# few hold buffers.
set chains {}
foreach band [scan_bands $specs [scan_flops_by_domain $specs]] {
  lassign $band port clock band
  set half [expr {[llength $band] / 2}]
  set turn [expr {2 * [lindex [lsort -integer -decreasing -index 0 $band] 0 0]}]

  # position along the path
  set placed {}
  set index 0
  foreach flop $band {
    lassign $flop x y inst
    set position [expr {$index < $half ? $x : $turn - $x}]
    lappend placed [list $position [[[$inst findITerm CLK] getNet] getName] $flop]
    incr index
  }

  # groups by clock net, at their mean position
  set sums [dict create]
  set counts [dict create]
  foreach entry $placed {
    lassign $entry position net
    dict incr sums $net $position
    dict incr counts $net
  }
  set keyed {}
  foreach entry $placed {
    lassign $entry position net flop
    set group [expr {double([dict get $sums $net]) / [dict get $counts $net]}]
    lappend keyed [list $group $net $position $flop]
  }
  # lsort is stable, so each sort keeps the order of the one before
  set ordered [lsort -real -index 2 $keyed]
  set ordered [lsort -index 1 $ordered]
  set ordered [lsort -real -index 0 $ordered]
  lappend chains [list $port $clock [lmap entry $ordered {lindex $entry 3}]]
}

# A chain that ends on a synchronizer's first stage would carry that stage to
# a scan output, so such a flop moves one place up its chain.
proc is_first_stage {inst} {
  string match *stage1* [$inst getName]
}

foreach chain $chains {
  lassign $chain port clock flops
  set last [expr {[llength $flops] - 1}]
  if {[is_first_stage [lindex $flops $last 2]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
  }
  if {[is_first_stage [lindex $flops end 2]]} {
    utl::error FLW 936 "scan stitch: chain $port ends on two synchronizer first stages"
  }

  # scan input, past its input buffer
  # The port had no load when the flow buffered the ports, so it gets its
  # buffer here, where hold repair can add delay after it.
  set port_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
    set previous [[[lindex $loads 0] findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set first [lindex $flops 0 2]
    regexp {_ASAP7_75t_(\w+)$} [[$first getMaster] getName] -> vt
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_in_buffer_$port"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    utl::error FLW 937 "scan stitch: scan_in\[$port\] already drives [llength $loads] cells"
  }

  foreach flop $flops {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan output: the tie cell from the RTL gives way to a buffer from the last flop
  set output [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [driver_of $output]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set output [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $output]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 932 "scan stitch: scan_out\[$port\] is driven by [$tie getName], not by a tie cell"
    }
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} {
      utl::error FLW 935 "scan stitch: the tie cell of scan_out\[$port\] drives other loads too"
    }
    odb::dbInst_destroy $tie
  }
  set last [lindex $flops end 2]
  regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  utl::info FLW 933 "scan stitch: chain $port on $clock, [llength $flops] flops"
}
global_connect
