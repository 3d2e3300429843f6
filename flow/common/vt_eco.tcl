# Cells of one function and drive strength share their abstract across the
# three flavours, so a swap of flavour changes no wire and needs only a new
# GDS. Clock gates and clock buffers keep the flavour they have, so that the
# tree's corners track each other.

set ::vt_eco_setup_margin [expr {[info exists ::env(RF_VT_ECO_SETUP_MARGIN)] ? $::env(RF_VT_ECO_SETUP_MARGIN) : 10}]
set ::vt_eco_hold_margin [expr {[info exists ::env(RF_VT_ECO_HOLD_MARGIN)] ? $::env(RF_VT_ECO_HOLD_MARGIN) : 5}]
set ::vt_eco_rounds 40

set ::vt_eco_block [ord::get_db_block]
set ::vt_eco_masters [dict create]
set ::vt_eco_dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set ::vt_eco_dont_use $::env(DONT_USE_CELLS)
}

# extracted parasitics of the routed wires, as in the final report
set ::vt_eco_spef $::env(RESULTS_DIR)/6_1_vt_eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::vt_eco_spef
read_spef $::vt_eco_spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(RF_SDC_FILE)

set ::vt_eco_clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ::vt_eco_clock_ports [get_full_name $source]
  }
}

# flavours, slowest first
set ::vt_eco_flavours {R L SL}

proc vt_eco_split {master_name} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# cells on data paths: no clock gate, clock buffer, macro or physical cell,
# and none that the flow holds (the top's port buffers), whose master odb
# will not change (ODB-0368)
proc vt_eco_is_data_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  if {[vt_eco_split [$master getName]] eq {}} {
    return 0
  }
  if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the flavour one step faster (+1) or slower (-1), or "" at the end or on
# the DONT_USE list
proc vt_eco_step {inst direction} {
  lassign [vt_eco_split [[$inst getMaster] getName]] base flavour
  set index [expr {[lsearch $::vt_eco_flavours $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $::vt_eco_flavours]} {
    return ""
  }
  set name $base[lindex $::vt_eco_flavours $index]
  if {$name in $::vt_eco_dont_use || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc vt_eco_output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc vt_eco_worst {inst property} {
  set worst 1e9
  foreach pin [vt_eco_output_pins $inst] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap to the named master; undone if the guard's slack at the cell's
# outputs falls below its margin. Returns 1 if the swap stays.
proc vt_eco_swap {inst name guard margin} {
  set old [[$inst getMaster] getName]
  set before [vt_eco_worst $inst $guard]
  replace_cell [$inst getName] $name
  set after [vt_eco_worst $inst $guard]
  if {$after < $margin && $after < $before} {
    replace_cell [$inst getName] $old
    return 0
  }
  dict set ::vt_eco_masters [$inst getName] $name
  return 1
}

# instances that drive the data path of a path end: the pins after the
# launching flop, macro or port (a propagated clock's path starts at the
# clock source; the path lists its pins from the end back), output pins
# only, so that the capturing flop keeps its flavour
proc vt_eco_path_insts {path_end} {
  set insts {}
  set launched 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} {
      if {[get_full_name $pin] ni $::vt_eco_clock_ports} {
        set launched 1
      }
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {!$launched && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      set launched 1
    }
    if {!$launched || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    if {[lsearch -exact $insts $inst] < 0 && [vt_eco_is_data_cell $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

# The slack that the session reads after a run of swaps strayed from a
# fresh session's (worst setup -1.4 ns against +10.9 ps on one database), so
# every round and every report starts from delays computed anew.
proc vt_eco_report {label} {
  sta::delays_invalid
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 960 [format "vt eco %s: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps, %d slew violations" \
    $label $setup $hold [sta::total_negative_slack -max] [sta::max_slew_violation_count]]
}

# One pass over the failing ends of one kind: 'max' steps faster and guards
# hold, 'min' steps slower and guards setup. Returns the number of swaps.
proc vt_eco_pass {kind} {
  # Margins and pin slacks are in the SDC's unit (ps), a path end's slack
  # in seconds.
  if {$kind eq "max"} {
    set margin $::vt_eco_setup_margin
    set direction 1
    set guard slack_min
    set guard_margin $::vt_eco_hold_margin
  } else {
    set margin $::vt_eco_hold_margin
    set direction -1
    set guard slack_max
    set guard_margin $::vt_eco_setup_margin
  }
  # The path ends are read out before any swap, since a swap renews the
  # timing graph under them.
  set work {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    if {[$path_end slack] * 1e12 < $margin} {
      lappend work [vt_eco_path_insts $path_end]
    }
  }
  set swaps 0
  set done [dict create]
  foreach insts $work {
    foreach inst $insts {
      if {[dict exists $done $inst]} {
        continue
      }
      dict set done $inst 1
      set name [vt_eco_step $inst $direction]
      if {$name eq ""} {
        continue
      }
      set old [[$inst getMaster] getName]
      if {[vt_eco_swap $inst $name $guard $guard_margin]} {
        utl::info FLW 961 "vt eco $kind: [$inst getName] $old -> $name"
        incr swaps
      }
    }
  }
  return $swaps
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# nets with a pin over its slew limit, from the violators' report; a line
# of that report that does not read as a pin, limit, slew and slack stops
# the stage
proc vt_eco_slew_nets {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      utl::error FLW 964 "vt eco: unread slew report line: $line"
    }
    set slash [string last / $pin_name]
    set inst [$::vt_eco_block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return [dict values $nets]
}

# drivers of pins over their slew limit
proc vt_eco_slew_pass {} {
  set swaps 0
  foreach net [vt_eco_slew_nets] {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![vt_eco_is_data_cell $inst]} {
      continue
    }
    set name [vt_eco_step $inst 1]
    if {$name eq ""} {
      continue
    }
    set old [[$inst getMaster] getName]
    if {[vt_eco_swap $inst $name slack_min $::vt_eco_hold_margin]} {
      utl::info FLW 962 "vt eco slew: [$inst getName] $old -> $name"
      incr swaps
    }
  }
  return $swaps
}

vt_eco_report before
set total 0
for {set round 0} {$round < $::vt_eco_rounds} {incr round} {
  set swaps [vt_eco_slew_pass]
  incr swaps [vt_eco_pass max]
  incr swaps [vt_eco_pass min]
  incr total $swaps
  vt_eco_report "round $round ($swaps swaps)"
  if {$swaps == 0} {
    break
  }
}
utl::info FLW 963 "vt eco: $total swaps"
vt_eco_report after

# Extraction reorders the routed wires of the session's database: written
# after it, one slice lost half its wire length and most of its route in
# the DEF. So the swaps go into a fresh copy of the stage's input, read and
# written by the database alone.
set input $::env(RESULTS_DIR)/5_route.odb
if {[info exists ::env(RF_VT_ECO_INPUT)]} {
  set input $::env(RF_VT_ECO_INPUT)
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $input
set copy_block [[$copy getChip] getBlock]
set changed 0
dict for {inst_name master_name} $::vt_eco_masters {
  set inst [$copy_block findInst $inst_name]
  set master [$copy findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 965 "vt eco: $inst_name or $master_name is missing from $input"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster $master
    incr changed
  }
}
utl::info FLW 966 "vt eco: $changed cells change flavour in the written database"
odb::write_db $copy $::env(RESULTS_DIR)/6_1_fill.odb
odb::dbDatabase_destroy $copy
