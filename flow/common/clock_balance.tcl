# The tree builder balances clock gates against each other and, at the top,
# against the slices' insertion delay with chains of delay buffers. It brings
# the gates, not the registers behind them, to the common delay, and a gate
# that it clones can come out far later than the rest. Each branch is
# therefore brought to the target on the mean clock arrival of its own
# registers: delay buffers above a late branch are bypassed, and an early
# branch gets buffers in front of its gate. A branch is a gate's registers, one
# macro clock pin, or at the top one slice, whose registers sit the view's
# insertion delay after its clock pin. The target starts at the mean register
# clock (of the slices, at the top) and is raised to the latest branch left
# after the bypass. In a slice every clock gate counts; at the top only the
# top's own (RF_BALANCE_GATES).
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

# registers behind each gate, and each macro clock pin on its own
# A branch is entered at its gate's clock pin, or at the macro's own pin. A
# macro's clock is planned RF_MACRO_CLOCK_LEAD ahead of the registers, its
# Liberty hold time, so that its inputs need no more hold delay than a flop's
# and its read data leaves earlier.
set ::members [dict create]
set ::entries [dict create]
set ::macro_branches [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {(![$master isSequential] && ![$master isBlock]) || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master getName] eq "rf_slice"} {
    continue
  }
  foreach pin_name {CLK clk rclk wclk} {
    set clock [$inst findITerm $pin_name]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set gate [gate_of $clock]
    if {$gate eq ""} {
      continue
    }
    if {[$master isBlock]} {
      set key [$inst getName]/$pin_name
      dict set ::entries $key [list [$inst getName] $pin_name]
      dict lappend ::members $key [list [$inst getName] $pin_name $::env(RF_MACRO_CLOCK_LEAD)]
      dict set ::macro_branches $key 1
    } else {
      set key [$gate getName]
      dict set ::entries $key [list [$gate getName] CLK]
      dict lappend ::members $key [list [$inst getName] $pin_name]
    }
  }
}

# Each slice is a branch entered at its clock pin, whose registers sit the
# view's insertion delay after the pin.
foreach inst $slices {
  set key [$inst getName]/clk
  dict set ::entries $key [list [$inst getName] clk]
  dict lappend ::members $key [list [$inst getName] clk $insertion]
}

proc member_arrival {member} {
  lassign $member inst_name pin_name offset
  if {$offset eq ""} {
    set offset 0.0
  }
  return [expr {[rise_arrival $inst_name $pin_name] + $offset}]
}

proc entry_pin {key} {
  lassign [dict get $::entries $key] inst_name pin_name
  return [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
}

proc group_mean {gate_name} {
  set total 0.0
  foreach member [dict get $::members $gate_name] {
    set total [expr {$total + [member_arrival $member]}]
  }
  return [expr {$total / [llength [dict get $::members $gate_name]]}]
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
    if {[string match delaybuf_* [$inst getName]] || [string match clock_balance_* [$inst getName]]} {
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

proc bypass {buffer} {
  set block [ord::get_db_block]
  set inst [$block findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# one buffer in front of a branch's entry pin, seated on its cell
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::inserted 0
proc delay_branch {key} {
  set block [ord::get_db_block]
  set clock [entry_pin $key]
  set upper [$clock getNet]
  set name clock_balance_$::inserted
  incr ::inserted
  set lower [odb::dbNet_create $block ${name}_net]
  $lower setSigType CLOCK
  set buffer [odb::dbInst_create $block $::delay_master $name]
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $lower
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $clock disconnect
  $clock connect $lower
  set pin_box [$clock getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}

# Late branches lose delay buffers, nearest the root first, since those serve
# the most gates; a buffer goes only while every gate below it is late by more
# than 0.6 of its step. Early branches then get buffers in front of their
# gate, half their lack a round, while they are early by more than 0.6 of a
# step. Each round reads the arrivals again. A branch that has gained a
# buffer loses none afterwards: a buffer's step under load can exceed the
# estimate, and the branch would then gain and lose it round after round.
set removed 0
set ::grown [dict create]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set excess [dict create]
  dict for {name group} $::members {
    dict set excess $name [expr {[group_mean $name] - $target}]
  }
  set below [dict create]
  dict for {name group} $::members {
    foreach buffer [delay_buffers_above [entry_pin $name]] {
      dict lappend below $buffer $name
    }
  }
  set candidates {}
  dict for {buffer gates} $below {
    set step [expr {[rise_arrival $buffer Y] - [rise_arrival $buffer A]}]
    lappend candidates [list $buffer [llength $gates] $step]
  }
  set changes 0
  foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
    lassign $candidate buffer gate_count step
    set gates [dict get $below $buffer]
    set fits 1
    foreach gate $gates {
      if {[dict get $excess $gate] < 0.6 * $step || [dict exists $::grown $gate]} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    bypass $buffer
    foreach gate $gates {
      dict set excess $gate [expr {[dict get $excess $gate] - $step}]
    }
    incr removed
    incr changes
  }
  # Branches that stay late after the bypass set the target for the rest,
  # since a branch can gain delay but not lose more than its delay buffers.
  # A macro that keeps less than its planned lead does not raise it: its pin
  # then only lies nearer the registers.
  if {$round == 0} {
    set register_excess {}
    dict for {name late} $excess {
      if {![dict exists $::macro_branches $name]} {
        lappend register_excess $late
      }
    }
    set latest [expr {$target + max(0.0, [tcl::mathfunc::max {*}$register_excess])}]
    if {$latest > $target} {
      dict for {name late} $excess {
        dict set excess $name [expr {$late - ($latest - $target)}]
      }
      set target $latest
      utl::info FLW 947 [format "clock balance: target raised to %.1f ps by the latest branch" $target]
    }
  }
  set step_estimate 12.0
  dict for {name late} $excess {
    if {$late < -0.6 * $step_estimate} {
      for {set count 0} {$count < max(1, round(-$late / $step_estimate / 2))} {incr count} {
        delay_branch $name
      }
      dict set ::grown $name 1
      incr changes
    }
  }
  utl::info FLW 943 "clock balance: round $round, $changes changes"
  if {!$changes} {
    break
  }
}
utl::info FLW 945 "clock balance: $removed delay buffers bypassed, $::inserted buffers inserted"

estimate_parasitics -placement
set low 1e9
set high -1e9
dict for {name group} $::members {
  foreach member $group {
    set arrival [member_arrival $member]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  set arrivals [lmap member $group {member_arrival $member}]
  utl::info FLW 944 [format "clock balance: %s, %d sinks at %.1f ps (%.1f to %.1f), target %.1f ps" $name [llength $group] \
    [group_mean $name] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
utl::info FLW 946 [format "clock balance: sinks from %.1f to %.1f ps" $low $high]
