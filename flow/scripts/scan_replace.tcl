set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

# swap to the scan twin
# swapMaster refuses masters with more pins, so each flop is rebuilt under its
# own name. SDFH has only QN, like DFFHQN, so the function is kept. Each scan
# input loops back to its own output until the chains are stitched by location.
set replaced 0
set kept 0
set unscannable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    lappend unscannable "$name ($master_name)"
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename "${name}.unscanned"
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  odb::dbInst_destroy $inst
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr replaced
}

# clock gates from synthesis come with SE tied low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tie NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq "NULL"} {
      utl::error FLW 904 "scan replace: SE of clock gate [$inst getName] is neither scan_en nor tied low"
    }
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr gates
}

if {[llength $unscannable] > 0} {
  utl::error FLW 902 "scan replace: no scan twin for [llength $unscannable] flops, first [lrange $unscannable 0 9]"
}
utl::info FLW 903 "scan replace: $replaced flops now SDFHx1, $kept excluded, $gates clock gates joined to scan_en"

# constraints on rebuilt flops
# An exception that named a rebuilt flop's pins loses that end, and left with
# only its start clock it would cover every path of that clock. Such exceptions
# are removed and the constraints are read again.
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
  unset_path_exceptions -hold -from $clock
}
source $::env(RF_SDC_FILE)
