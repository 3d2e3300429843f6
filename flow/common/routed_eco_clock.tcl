# Late clock subtrees of port registers on routed wires
# The tree stage balances register groups on placement estimates, which draw
# a clock wire straight over the macro column (M1 to M4 blocked). A leaf
# buffer that the tree builder seats on the far side of the column from the
# rest of its gate's tree hangs on a long branch of a net with several
# loads, which the router takes round or over the column. In the slice of
# RTL 0269682 (clean run of cf5b300 continued at f0c8993) three port
# registers behind one gate (alu_port_mask[0], alu_port_mask[2],
# alu_port_warp[1]) so came 122.8 ps after the mean register clock on
# global-route wires, with a 298 ps slew at their leaf buffer's input, and
# 107.8 ps after the port registers' mean at sign-off, against 62.5 ps.
#
# Each routed ECO round of the slice therefore reads the clock tree on the
# routed parasitics before its repair. A subtree below a buffer whose every
# leaf (a net of registers beside the tree builder's dummy loads) comes more
# than 50 ps after the mean register clock, and which clocks a register on a
# port path, hangs higher in its gate's tree through a BUFx12 seated beside
# the new driver, which then drives the long wire alone: on the nearest net
# above that starts the subtree earlier by its earliest leaf's lateness and
# the buffer's step, else on the gate's output. A hung subtree whose latest
# leaf comes more than half a step early in a later round gets a chain of
# BUFx12 in front of it, one for each step of its lack less half a step.
# Registers never leave their gate's tree, no cell is removed, and the
# round's legalisation and routing take the new buffers and the changed
# nets. The top, whose balance targets the slices' registers, does not run
# this step.
set ::eco_clock_step 20.0
set ::eco_clock_threshold 50.0
set ::eco_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_clock_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

# a register's clock pin, or a cell of the tree builder that drives nothing
proc eco_clock_sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
      && [[$iterm getMTerm] getName] eq "CLK"} {
    return register
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return other
    }
  }
  return dummy
}

# The tree below each net that a buffer drives: the mean clock arrival of
# each leaf's registers under it, or nothing where a gate, macro or other
# cell lies under it.
proc eco_clock_subtree {net memo} {
  upvar $memo known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set driver [eco_clock_driver $net]
  set leaves {}
  set total 0.0
  set count 0
  set port 0
  set pure 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set kind [eco_clock_sink_kind $iterm]
    if {$kind eq "register"} {
      set total [expr {$total + [eco_clock_arrival $iterm]}]
      incr count
      if {[dict exists $::eco_clock_port_registers [[$iterm getInst] getName]]} {
        set port 1
      }
      continue
    }
    if {$kind eq "dummy"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[$inst findITerm A] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      set pure 0
      continue
    }
    set below [eco_clock_subtree [$output getNet] known]
    if {$below eq "impure"} {
      set pure 0
    } else {
      lappend leaves {*}$below
    }
  }
  if {$count} {
    lappend leaves [list [expr {$total / $count}] $port]
  }
  set result [expr {$pure && [llength $leaves] ? $leaves : "impure"}]
  dict set known $name $result
  return $result
}

# registers on port paths: reached from an input port, or reaching an
# output port, through logic alone, apart from the clock and the scan ports
# and pins
proc eco_clock_port_register_set {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || $name eq "scan_en" || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] in {SE SI}} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend todo $other_net
          }
        }
      }
    }
  }
  return $registers
}

# nets that a buffer drives whose every leaf is later than the target by
# more than the threshold, while the net above them is not, and which clock
# a register on a port path
proc eco_clock_late_trees {target threshold} {
  set known [dict create]
  set late [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set leaves [eco_clock_subtree $net known]
    if {$leaves eq "impure"} {
      continue
    }
    set means [lmap leaf $leaves {lindex $leaf 0}]
    if {[tcl::mathfunc::min {*}$means] - $target <= $threshold} {
      continue
    }
    dict set late [$net getName] $leaves
  }
  set trees [dict create]
  dict for {name leaves} $late {
    set driver [eco_clock_driver [[ord::get_db_block] findNet $name]]
    set upper [[[$driver getInst] findITerm A] getNet]
    set ports [lmap leaf $leaves {lindex $leaf 1}]
    if {![dict exists $late [$upper getName]] && [tcl::mathfunc::max {*}$ports]} {
      dict set trees $name [lmap leaf $leaves {lindex $leaf 0}]
    }
  }
  return $trees
}

proc eco_clock_target {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc eco_clock_buffer {name upper lower_pins location} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $::eco_clock_master $name]
  [$inst findITerm A] connect $upper
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  foreach pin $lower_pins {
    $pin disconnect
    $pin connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_clock_leaves_round {round} {
  set block [ord::get_db_block]
  set ::eco_clock_port_registers [eco_clock_port_register_set]
  set target [eco_clock_target]
  set hung 0
  set delayed 0
  # hung trees that came early
  foreach inst [$block getInsts] {
    if {![string match eco_clock_hang_* [$inst getName]]} {
      continue
    }
    set lower [[$inst findITerm Y] getNet]
    set known [dict create]
    set leaves [eco_clock_subtree $lower known]
    if {$leaves eq "impure"} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 0}]]
    set early [expr {$target - $latest}]
    if {$early > 0.5 * $::eco_clock_step} {
      # one buffer for each step of the lack, less half a step
      set count [expr {max(1, round(($early - 0.5 * $::eco_clock_step) / $::eco_clock_step))}]
      set front $inst
      for {set n 0} {$n < $count} {incr n} {
        set input [$front findITerm A]
        set front [eco_clock_buffer eco_clock_delay_${round}_$delayed [$input getNet] [list $input] [$inst getLocation]]
        incr delayed
      }
      utl::info FLW 991 [format "routed eco: tree under %s, latest leaf at %.1f ps, target %.1f ps, %d BUFx12 in front" \
        [$inst getName] $latest $target $count]
    }
  }
  dict for {net_name leaves} [eco_clock_late_trees $target $::eco_clock_threshold] {
    set net [$block findNet $net_name]
    set inst [[eco_clock_driver $net] getInst]
    set clock [$inst findITerm A]
    set mean [tcl::mathfunc::max {*}$leaves]
    set late [expr {[tcl::mathfunc::min {*}$leaves] - $target}]
    set net [$clock getNet]
    if {[llength [$net getITerms]] < 3} {
      # the old net would drive nothing, and no cell is removed
      continue
    }
    # The new buffer is to start the tree earlier by the lateness of its
    # earliest leaf.
    set wanted [expr {[eco_clock_arrival [eco_clock_driver $net]] - $late}]
    set chosen NULL
    for {set depth 0} {$depth < 50} {incr depth} {
      set driver [eco_clock_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {$net ne [$clock getNet]} {
        set chosen $net
        if {[eco_clock_arrival $driver] + $::eco_clock_step <= $wanted} {
          break
        }
      }
      if {[string match ICG* [[$driver_inst getMaster] getName]]} {
        break
      }
      set input [$driver_inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$chosen eq "NULL"} {
      continue
    }
    set name eco_clock_hang_${round}_$hung
    eco_clock_buffer $name $chosen [list $clock] [[[eco_clock_driver $chosen] getInst] getLocation]
    incr hung
    utl::info FLW 990 [format "routed eco: tree under %s, %d leaves from %.1f to %.1f ps, target %.1f ps, hung on %s through %s" \
      [$inst getName] [llength $leaves] [expr {$target + $late}] $mean $target [$chosen getName] $name]
  }
  set all [list]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && ![string match fake* $cell]} {
      lappend all [get_property $pin arrival_max_rise]
    }
  }
  utl::info FLW 992 [format "routed eco: register clocks from %.1f to %.1f ps, mean %.1f ps, %d subtrees hung, %d delay buffers" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target $hung $delayed]
  return [list $hung $delayed]
}
