# The tree builder balances clock gates against each other and, at the top,
# against the slices' insertion delay with chains of delay buffers. It brings
# the gates, not the registers behind them, to the common delay, and a gate
# that it clones can come out far later than the rest. Each gate's branch is
# therefore brought back towards the target register clock by taking delay
# buffers out of the chains above late gates. At the top the target is the
# mean register clock of the slices and the gates are the top's own
# (RF_BALANCE_GATES); in a slice the target is its own mean and every clock
# gate counts.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set ::balance_gates "*"
if {[info exists ::env(RF_BALANCE_GATES)]} {
  set ::balance_gates $::env(RF_BALANCE_GATES)
}

proc is_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && [string match $::balance_gates [$inst getName]]}
}

# top gate that clocks a register, through buffers and inner gates
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return $inst
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc rise_arrival {inst_name pin_name} {
  get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise
}

# Arrivals come from the flow's constraints with the tree built, which also
# clock the always-enabled gates' branches (see the functional SDC).
set ::clock_tree_built 1
source $::env(RF_SDC_FILE)
estimate_parasitics -placement

# target register clock
# A slice view gives the slice's shortest and longest clock tree paths, and
# the slice's mean register lies near their middle.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rf_slice"} {
    lappend slices $inst
  }
}
set target_sum 0.0
set target_count 0
if {[llength $slices] > 0} {
  set view [open $::env(SLICE_LIB)]
  set text [read $view]
  close $view
  set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text]
  if {[llength $paths] != 4} {
    utl::error FLW 941 "clock balance: the slice view has no min and max clock tree path"
  }
  set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
  foreach inst $slices {
    set target_sum [expr {$target_sum + [rise_arrival [$inst getName] clk] + $insertion}]
    incr target_count
  }
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
      set target_sum [expr {$target_sum + [rise_arrival [$inst getName] CLK]}]
      incr target_count
    }
  }
}
set target [expr {$target_sum / $target_count}]
utl::info FLW 942 [format "clock balance: target register clock %.1f ps" $target]

# mean register clock behind each gate
set sums [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {(![$master isSequential] && ![$master isBlock]) || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock eq "NULL" || [$master getName] eq "rf_slice"} {
    continue
  }
  set gate [gate_of $clock]
  if {$gate eq ""} {
    continue
  }
  set name [$gate getName]
  if {![dict exists $sums $name]} {
    dict set sums $name 0.0
  }
  dict set sums $name [expr {[dict get $sums $name] + [rise_arrival [$inst getName] [[$clock getMTerm] getName]]}]
  dict incr counts $name
}

# upstream delay buffers of a clock pin, up to the clock port
proc delay_buffers_above {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      lappend found [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# Delay buffers above a slice's clock pin stay, so that the slices keep
# their arrival and the target holds.
set kept [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rf_slice"} {
    foreach name [delay_buffers_above [$inst findITerm clk]] {
      dict set kept $name 1
    }
  }
}

# gates below each delay buffer, and each gate's lateness
set below [dict create]
set excess [dict create]
dict for {name sum} $sums {
  dict set excess $name [expr {$sum / [dict get $counts $name] - $target}]
  foreach buffer [delay_buffers_above [[$block findInst $name] findITerm CLK]] {
    if {![dict exists $kept $buffer]} {
      dict lappend below $buffer $name
    }
  }
}

# A delay buffer is bypassed while every gate below it stays at least as
# late as the target without it. Buffers nearest the root go first, since
# they serve the most gates.
set candidates {}
dict for {buffer gates} $below {
  set step [expr {[rise_arrival $buffer Y] - [rise_arrival $buffer A]}]
  lappend candidates [list $buffer [llength $gates] $step]
}
set removed 0
foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
  lassign $candidate buffer gate_count step
  set gates [dict get $below $buffer]
  set fits 1
  foreach gate $gates {
    if {[dict get $excess $gate] < $step} {
      set fits 0
    }
  }
  if {!$fits} {
    continue
  }
  set inst [$block findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  foreach gate $gates {
    dict set excess $gate [expr {[dict get $excess $gate] - $step}]
  }
  incr removed
}
utl::info FLW 943 "clock balance: $removed delay buffers bypassed"

estimate_parasitics -placement
dict for {name sum} $sums {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[gate_of $clock] ne "" && [[gate_of $clock] getName] eq $name} {
      set total [expr {$total + [rise_arrival [$inst getName] CLK]}]
      incr count
    }
  }
  utl::info FLW 944 [format "clock balance: %s registers at %.1f ps, target %.1f ps" $name [expr {$total / max(1, $count)}] $target]
}
