# The tree builder brings clock gates, not the registers behind them, to a
# common delay, and a gate that it clones can come out far later than the
# rest. Each branch (a gate's registers, one macro clock pin, or at the top one
# slice) is therefore brought to the target on the mean clock arrival of its
# own registers. Delay buffers above a late branch are bypassed, and an early
# branch gets buffers in front of its gate.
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

# one buffer in front of a set of pins, seated at their centre, fed from a given net
# A register branch gets a BUFx2 in front of its gate. A macro clock pin
# loads 25 fF, under which a BUFx2 alone takes several of its steps, so a
# macro's buffer is a BUFx12 from the tree's buffer list.
set ::small_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::large_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::inserted 0
proc buffer_loads {upper pins master} {
  set block [ord::get_db_block]
  set name clock_balance_$::inserted
  incr ::inserted
  set lower [odb::dbNet_create $block ${name}_net]
  $lower setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $lower
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set x 0
  set y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $lower
    set box [$pin getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  return $name
}

proc buffer_pin {clock upper master} {
  return [buffer_loads $upper [list $clock] $master]
}

proc branch_master {key} {
  if {[dict exists $::macro_branches $key]} {
    return $::large_master
  }
  return $::small_master
}

proc delay_branch {key} {
  set clock [entry_pin $key]
  return [buffer_pin $clock [$clock getNet] [branch_master $key]]
}

proc branch_excess {target} {
  estimate_parasitics -placement
  set excess [dict create]
  dict for {name group} $::members {
    dict set excess $name [expr {[group_mean $name] - $target}]
  }
  return $excess
}

# Every decision below reads the arrivals again after the last change: a
# bypass hangs the buffer's loads on the net above it, which makes every
# branch on that net later, and a buffer's step depends on its load.

# 1. Late branches lose delay buffers, nearest the root first, since those
# serve the most gates; a buffer goes only while every gate below it is late
# by more than 0.6 of its step.
set removed 0
for {set round 0} {$round < 6} {incr round} {
  set excess [branch_excess $target]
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
      if {[dict get $excess $gate] < 0.6 * $step} {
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
  utl::info FLW 943 "clock balance: bypass round $round, $changes changes"
  if {!$changes} {
    break
  }
}

# 2. Branches that stay late set the target for the rest, since a branch can
# gain delay but not lose more than its delay buffers. A macro that keeps less
# than its planned lead does not raise it.
set excess [branch_excess $target]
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

# 3. A macro clock pin that is still late hangs, through a BUFx12, on the
# nearest net above it in its gate's tree whose driver leaves enough time for
# the buffer; the insertion below then brings it onto its lead.
set large_step 20.0
set rehung 0
dict for {key late} $excess {
  if {![dict exists $::macro_branches $key] || $late < 0.6 * $large_step} {
    continue
  }
  set clock [entry_pin $key]
  lassign [dict get $::entries $key] inst_name pin_name
  set wanted [expr {[rise_arrival $inst_name $pin_name] - $late - $large_step}]
  set net [$clock getNet]
  set chosen NULL
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[rise_arrival [$inst getName] [[$driver getMTerm] getName]] <= $wanted} {
      set chosen $net
      break
    }
    set chosen $net
    if {[string match ICG* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$chosen ne "NULL" && $chosen ne [$clock getNet]} {
    buffer_pin $clock $chosen $::large_master
    incr rehung
  }
}
if {$rehung} {
  utl::info FLW 948 "clock balance: $rehung macro clock pins hung higher in their gate's tree"
}

# 4. Early branches get buffers in front of their entry pin, half their lack
# a round, while they are early by more than half a step. A buffer in
# front of a gate delays every branch below that gate too (the root gate
# holds the inner gates), so it goes in only while all of them are early by
# as much, ancestors first; the others then count it. A branch's step is that
# of its last inserted buffer, as measured in the next round. A branch that
# has gained a buffer loses none.
proc gates_above {key} {
  set found {}
  set net [[entry_pin $key] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[dict exists $::members [$inst getName]]} {
      lappend found [$inst getName]
    }
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $found
}
set below_gate [dict create]
dict for {name group} $::members {
  dict set below_gate $name {}
}
dict for {name group} $::members {
  foreach gate [gates_above $name] {
    dict lappend below_gate $gate $name
  }
}
set order [lsort -integer -decreasing -index 1 [lmap name [dict keys $::members] {list $name [llength [dict get $below_gate $name]]}]]
# A BUFx2 in front of a gate's 2.1 fF clock pin took about 20 ps at the slow
# corner in the slice, not the 12 ps of an unloaded one.
set small_step 20.0
set steps [dict create]
set last_buffer [dict create]
for {set round 0} {$round < 6} {incr round} {
  set excess [branch_excess $target]
  dict for {name buffer} $last_buffer {
    dict set steps $name [expr {max(1.0, [rise_arrival $buffer Y] - [rise_arrival $buffer A])}]
  }
  set changes 0
  foreach entry $order {
    set name [lindex $entry 0]
    set late [dict get $excess $name]
    if {[dict exists $steps $name]} {
      set step [dict get $steps $name]
    } elseif {[dict exists $::macro_branches $name]} {
      set step $large_step
    } else {
      set step $small_step
    }
    set count [expr {max(1, round(-$late / $step / 2))}]
    if {$late >= -0.5 * $step} {
      continue
    }
    set fits 1
    foreach lower [dict get $below_gate $name] {
      if {[dict get $excess $lower] >= -0.5 * $step} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    for {set n 0} {$n < $count} {incr n} {
      dict set last_buffer $name [delay_branch $name]
    }
    foreach affected [concat [list $name] [dict get $below_gate $name]] {
      dict set excess $affected [expr {[dict get $excess $affected] + $count * $step}]
    }
    incr changes
  }
  utl::info FLW 943 "clock balance: insertion round $round, $changes changes"
  if {!$changes} {
    break
  }
}
# 5. Inside a gate's tree the builder's leaves can still lie apart (one
# gate's 272 registers spread over 59 ps in the slice), mostly registers that
# hang on a net high in the tree beside the buffers below it. The registers
# on each clock net are a group of their own. An early group on a net that
# clocks only registers gets buffers in front of the net's driver; an early
# group on a net that also feeds buffers or gates gets a buffer of its own
# that takes just its registers off the net. A group's step is what its mean
# moved for the buffers of the round before.
proc group_master {count} {
  if {$count <= 4} {
    return $::small_master
  } elseif {$count <= 12} {
    return [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  }
  return $::large_master
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && [[$iterm getMTerm] getName] eq "CLK"}
}

proc clock_groups {} {
  set groups [dict create]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    set driver [driver_of $net]
    if {![llength $registers] || $driver eq "NULL"} {
      continue
    }
    set pure [expr {!$others && [[$driver getInst] findITerm A] ne "NULL"}]
    if {!$others && !$pure} {
      # a gate's own registers, balanced above
      continue
    }
    dict set groups [$net getName] [list $pure $registers]
  }
  return $groups
}

proc group_arrival {registers} {
  set total 0.0
  foreach iterm $registers {
    set total [expr {$total + [rise_arrival [[$iterm getInst] getName] CLK]}]
  }
  return [expr {$total / [llength $registers]}]
}

# The latest groups cannot come earlier, so the groups are brought to within
# 25 ps of the latest one, or to the target if that is
# later: the spread is then the window and half a step.
estimate_parasitics -placement
set groups [clock_groups]
set group_latest $target
dict for {net_name group} $groups {
  set group_latest [expr {max($group_latest, [group_arrival [lindex $group 1]])}]
}
set group_target [expr {max($target, $group_latest - 25.0)}]
utl::info FLW 949 [format "clock balance: %d register groups, latest at %.1f ps, brought to %.1f ps" \
  [dict size $groups] $group_latest $group_target]
set leaf_steps [dict create]
set leaf_before [dict create]
set leaf_inserted 0
for {set round 0} {$round < 4} {incr round} {
  if {$round > 0} {
    estimate_parasitics -placement
  }
  set changes 0
  dict for {net_name group} $groups {
    lassign $group pure registers
    set mean [group_arrival $registers]
    if {[dict exists $leaf_before $net_name]} {
      lassign [dict get $leaf_before $net_name] before count
      dict set leaf_steps $net_name [expr {max(2.0, ($mean - $before) / $count)}]
      dict unset leaf_before $net_name
    }
    set late [expr {$mean - $group_target}]
    set step 25.0
    if {[dict exists $leaf_steps $net_name]} {
      set step [dict get $leaf_steps $net_name]
    }
    if {$late >= -0.5 * $step} {
      continue
    }
    set count [expr {max(1, round(-$late / $step / 2))}]
    dict set leaf_before $net_name [list $mean $count]
    set net [$block findNet $net_name]
    if {$pure} {
      set input [[driver_of $net] getInst]
      for {set n 0} {$n < $count} {incr n} {
        set pin [$input findITerm A]
        set input [$block findInst [buffer_pin $pin [$pin getNet] $::small_master]]
      }
    } else {
      # The group moves to a net of its own, whose driver is then the leaf.
      set buffer [buffer_loads $net $registers [group_master [llength $registers]]]
      set new_net [[[$block findInst $buffer] findITerm Y] getNet]
      dict unset groups $net_name
      dict set groups [$new_net getName] [list 1 $registers]
      dict set leaf_before [$new_net getName] [list $mean $count]
      dict unset leaf_before $net_name
      set input [$block findInst $buffer]
      for {set n 1} {$n < $count} {incr n} {
        set pin [$input findITerm A]
        set input [$block findInst [buffer_pin $pin [$pin getNet] $::small_master]]
      }
    }
    incr leaf_inserted $count
    incr changes
  }
  utl::info FLW 943 "clock balance: register group round $round, $changes changes"
  if {!$changes} {
    break
  }
}
utl::info FLW 945 "clock balance: $removed delay buffers bypassed, $::inserted buffers inserted, $leaf_inserted of them for register groups"

estimate_parasitics -placement
set low 1e9
set high -1e9
set register_low 1e9
set register_high -1e9
dict for {name group} $::members {
  foreach member $group {
    set arrival [member_arrival $member]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    if {![dict exists $::macro_branches $name] && [llength $member] == 2} {
      set register_low [expr {min($register_low, $arrival)}]
      set register_high [expr {max($register_high, $arrival)}]
    }
  }
  set arrivals [lmap member $group {member_arrival $member}]
  utl::info FLW 944 [format "clock balance: %s, %d sinks at %.1f ps (%.1f to %.1f), target %.1f ps" $name [llength $group] \
    [group_mean $name] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
utl::info FLW 946 [format "clock balance: sinks from %.1f to %.1f ps, registers from %.1f to %.1f ps" $low $high $register_low $register_high]

# 6. Macro clock pins on global-route wires
# A placement estimate draws a clock wire straight over the macro column,
# which blocks M1 to M4, so a wire from the far side routes round it. In
# the slice of the clean run of cf5b300 such pins arrived up to 147 ps later
# on global-route wires than the steps above saw them, and hold buffers on
# the macros' write data then broke setup. The macro pins are therefore
# brought onto their lead once more on global-route wires: a late pin loses
# the balance's delay buffers in its own chain, nearest the pin first, and
# then hangs higher in its gate's tree through a BUFx12 seated beside the
# new driver, so that one strong buffer drives the long wire; an early pin
# gets buffers in front of it. Each round routes the changed nets again.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc net_arrival {net} {
  set driver [driver_of $net]
  return [get_property [get_pins [output_pin_name $driver]] arrival_max_rise]
}

# delay buffers that clock only this pin, nearest the pin first
proc private_delay_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [net_sinks $net]] != 1 || [$net getBTerms] ne ""} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[$inst findITerm A] eq "NULL" || [dict exists $::macro_hangers $name]
        || !([string match clock_balance_* $name] || [string match delaybuf_* $name])} {
      break
    }
    lappend found $name
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# buffers left without a load after a pin moved away
proc prune_unloaded {net} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {[llength [net_sinks $net]] || [$net getBTerms] ne ""} {
      return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return
    }
    set upper [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc hang_pin {clock upper} {
  set block [ord::get_db_block]
  set old [$clock getNet]
  set name clock_balance_$::inserted
  incr ::inserted
  set lower [odb::dbNet_create $block ${name}_net]
  $lower setSigType CLOCK
  set buffer [odb::dbInst_create $block $::large_master $name]
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $lower
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $clock disconnect
  $clock connect $lower
  set box [[[driver_of $upper] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set ::macro_hangers $name 1
  prune_unloaded $old
}

proc route_target {} {
  if {[llength $::slices] > 0} {
    set total 0.0
    foreach inst $::slices {
      set total [expr {$total + [rise_arrival [$inst getName] clk] + $::insertion}]
    }
    return [expr {$total / [llength $::slices]}]
  }
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
      set total [expr {$total + [rise_arrival [$inst getName] CLK]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set ::macro_hangers [dict create]
if {[dict size $::macro_branches] > 0} {
  set ::slices $slices
  if {![info exists insertion]} {
    set insertion 0.0
  }
  set ::insertion $insertion
  source [file join [file dirname [info script]] global_route.tcl]
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion
  set lead $::env(RF_MACRO_CLOCK_LEAD)
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -global_routing
    set route_target [route_target]
    set changes {}
    foreach key [dict keys $::macro_branches] {
      set clock [entry_pin $key]
      lassign [dict get $::entries $key] inst_name pin_name
      set arrival [rise_arrival $inst_name $pin_name]
      set late [expr {$arrival + $lead - $route_target}]
      if {$late > 0.6 * $large_step} {
        set cut {}
        set left $late
        foreach buffer [private_delay_buffers $clock] {
          set step [expr {[rise_arrival $buffer Y] - [rise_arrival $buffer A]}]
          if {$left < 0.6 * $step} {
            break
          }
          lappend cut $buffer
          set left [expr {$left - $step}]
        }
        if {[llength $cut]} {
          lappend changes [list bypass $key $cut]
          continue
        }
        # The new buffer and its long wire are expected to take the
        # buffer's step and the wires now on the path.
        set wanted [expr {$arrival - $late}]
        set net [$clock getNet]
        set wires [expr {$arrival - [net_arrival $net]}]
        set chosen NULL
        for {set depth 0} {$depth < 50} {incr depth} {
          set driver [driver_of $net]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          if {$net ne [$clock getNet] && [net_arrival $net] + $large_step + $wires <= $wanted} {
            set chosen $net
            break
          }
          if {$net ne [$clock getNet]} {
            set chosen $net
          }
          if {[string match ICG* [[$inst getMaster] getName]]} {
            break
          }
          set input [$inst findITerm A]
          if {$input eq "NULL"} {
            break
          }
          set upper [$input getNet]
          set wires [expr {$wires + [rise_arrival [$inst getName] A] - [net_arrival $upper]}]
          set net $upper
        }
        if {$chosen ne "NULL"} {
          lappend changes [list hang $key $chosen]
        }
      } elseif {$late < -0.5 * $large_step} {
        lappend changes [list insert $key [expr {max(1, round(-$late / $large_step / 2))}]]
      }
    }
    utl::info FLW 950 [format "clock balance: global-route round %d, macro target %.1f ps, %d changes" \
      $round [expr {$route_target - $lead}] [llength $changes]]
    if {![llength $changes]} {
      break
    }
    global_route -start_incremental
    foreach change $changes {
      lassign $change kind key value
      set clock [entry_pin $key]
      if {$kind eq "bypass"} {
        foreach buffer $value {
          bypass $buffer
        }
      } elseif {$kind eq "hang"} {
        hang_pin $clock $value
      } else {
        for {set n 0} {$n < $value} {incr n} {
          buffer_pin $clock [$clock getNet] $::large_master
        }
      }
    }
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  set route_target [route_target]
  foreach key [dict keys $::macro_branches] {
    lassign [dict get $::entries $key] inst_name pin_name
    utl::info FLW 951 [format "clock balance: %s at %.1f ps on global-route wires, target %.1f ps" \
      $key [rise_arrival $inst_name $pin_name] [expr {$route_target - $lead}]]
  }
  estimate_parasitics -placement
}
