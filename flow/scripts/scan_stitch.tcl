set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# clock domain of a register: the port that its clock reaches through
# clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# chains wanted, as clock:count in port order
set chain_counts [dict create]
set first_port [dict create]
set port 0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock count
  dict set chain_counts $clock $count
  dict set first_port $clock $port
  incr port $count
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_counts $clock]} {
    utl::error FLW 931 "scan stitch: [$inst getName] is clocked from '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

dict for {clock count} $chain_counts {
  if {![dict exists $domains $clock] || [llength [dict get $domains $clock]] < 2 * $count} {
    utl::error FLW 934 "scan stitch: too few scan flops on $clock for $count chains"
  }
}

# chains by location
# Each domain is cut into bands of equal count from the bottom up. A chain
# runs east along the lower half of its band and back west along the upper
# half, so it starts and ends near its scan ports on the west edge. Along
# that path the flops of one clock net, that is of one clock gate, stay
# together, ordered by where the group lies on the path. Neighbours in a
# chain then mostly share a branch of the tree, and the shift paths need
# few hold buffers.
set chains {}
dict for {clock flops} $domains {
  set count [dict get $chain_counts $clock]
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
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
    lappend chains [list [expr {[dict get $first_port $clock] + $chain}] $clock [lmap entry $ordered {lindex $entry 3}]]
  }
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
