# The routed ECO adds and resizes cells and never deletes one. Each round
# reads the database and extracted parasitics of the one before.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RF_ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set round $::env(RF_ECO_ROUND)

# Placement estimates go first, so that the nets that the repair makes or
# changes get wires, where they would otherwise be timed without any.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(RF_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(RF_SDC_FILE)
set_propagated_clock [all_clocks]

# The fanout count is left out: sta::max_fanout_violation_count stops
# this OpenROAD with a segmentation fault.
proc eco_figures {} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    dict set figures "setup worst, $corner (ps)" [sta::worst_slack -corner $corner -max]
    dict set figures "setup total, $corner (ps)" [sta::total_negative_slack -corner $corner -max]
    dict set figures "hold worst, $corner (ps)" [sta::worst_slack -corner $corner -min]
    dict set figures "hold total, $corner (ps)" [sta::total_negative_slack -corner $corner -min]
  }
  dict set figures "setup endpoints failing" [sta::endpoint_violation_count max]
  dict set figures "hold endpoints failing" [sta::endpoint_violation_count min]
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  return $figures
}

proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} base
  return $base
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# net of a pin named as in the router's log, which keeps the database's
# escapes in instance names
proc pin_net {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set bterm [$block findBTerm [string map {\\ {}} $pin_name]]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}
set no_access_file $::env(RESULTS_DIR)/$::env(RF_ECO_OUTPUT).no_access

# capacitance that the repair leaves
# repair_design can leave an output over its capacitance limit: in the slice
# of RTL 0269682 the NAND2 _63529_ drove 24.3 fF against its 23.04 fF limit
# after each of the three rounds and at sign-off. Such a driver takes the
# next stronger cell of its function and threshold voltage, until its load
# lies under the limit less the repair's capacitance margin.
proc drive_strength {master_name} {
  if {![regexp {^(.*?)x(p?)([0-9]+)(?:p([0-9]+))?([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $master_name \
        -> base point whole fraction suffix flavour]} {
    return {}
  }
  if {$point eq "p"} {
    set strength [expr "0.$whole"]
  } elseif {$fraction ne ""} {
    set strength [expr "$whole.$fraction"]
  } else {
    set strength $whole
  }
  return [list "$base/$suffix/$flavour" $strength]
}

proc capacitance_violators {} {
  with_output_to_variable report {report_check_types -max_capacitance -violators}
  set violators [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin_name limit load]} {
      dict set violators $pin_name [list $limit $load]
    }
  }
  if {[dict size $violators] == 0 && [sta::max_capacitance_violation_count] > 0} {
    utl::error FLW 984 "routed eco: the timer counts [sta::max_capacitance_violation_count] capacitance violations, the report gives none"
  }
  return $violators
}

proc repair_capacitance_left {margin} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set strength [drive_strength $name]
      if {$strength eq {} || [$master isSequential]} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable} {
        dict lappend masters [lindex $strength 0] [list [lindex $strength 1] $name]
      }
    }
  }
  # The platform's limits grow with drive strength, so the first choice is
  # the weakest cell whose limit, so scaled, covers the load and the margin.
  # The timer then judges the result.
  set violators [capacitance_violators]
  dict for {pin_name figures} $violators {
    lassign $figures limit load
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set cell [get_cells $inst_name]
    set master_name [get_property [get_property $cell liberty_cell] name]
    set strength [drive_strength $master_name]
    set chosen ""
    if {$strength ne {} && [dict exists $masters [lindex $strength 0]]} {
      lassign $strength family current
      set needed [expr {$load / (1.0 - $margin / 100.0)}]
      foreach candidate [lsort -real -index 0 [dict get $masters $family]] {
        lassign $candidate candidate_strength candidate_name
        if {$candidate_strength <= $current} {
          continue
        }
        set chosen $candidate_name
        if {$limit * $candidate_strength / $current >= $needed} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      utl::warn FLW 985 "routed eco: $pin_name stays over its capacitance limit ($load fF against $limit fF), no stronger cell of $master_name serves"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
    utl::info FLW 986 "routed eco: $pin_name had $load fF against $limit fF, $master_name resized to $chosen"
  }
  if {[dict size $violators]} {
    set left [sta::max_capacitance_violation_count]
    utl::info FLW 987 "routed eco: [dict size $violators] outputs over their capacitance limit after the repair, $left after resizing"
  }
}

set before [eco_figures]
set misses 0
foreach name {"setup endpoints failing" "hold endpoints failing" "slew violations" "capacitance violations"} {
  incr misses [dict get $before $name]
}

# cells and net pins before the repair
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [footprint [$inst getMaster]] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# A later round runs only where the routed database still misses.
set added 0
set resized 0
set swapped 0
set nets [dict create]
set retries 0
set violations 0
set clock_changes {0 0}
if {$round == 1 || $misses > 0} {
  # repair with the flow's layer adjustments, margins and cell list
  # A hook that edits the netlist starts the incremental route itself,
  # after its layer adjustments, so that its new nets get routes.
  source_step_tcl PRE GLOBAL_ROUTE
  if {![info exists ::rf_eco_incremental]} {
    global_route -start_incremental
  }
  # Late clock subtrees of port registers hang higher in their gate's tree
  # first, in the slice only (flow/common/routed_eco_clock.tcl), so that the
  # repair times the clocks as they will be.
  set hardened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rf_slice"} {
      set hardened 1
      break
    }
  }
  if {!$hardened} {
    source [file join [file dirname [info script]] routed_eco_clock.tcl]
    set clock_changes [eco_clock_leaves_round $round]
    # New nets from odb stop the repair (EST-0104, inconsistent parasitics
    # state), so the parasitics are set up again as above: the new nets get
    # placement estimates, the others their extracted wires, where a moved
    # pin's old branch stays on its net until that is routed again.
    if {[lindex $clock_changes 0] + [lindex $clock_changes 1] > 0} {
      estimate_parasitics -placement
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(RF_ECO_SPEF)
      }
    }
  }

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_dont_use $::env(DONT_USE_CELLS)

  # Registers, latches and clock gates keep their size, so that no clock net
  # is routed again and the tree's arrivals stay as built.
  set sequential {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential]} {
        lappend sequential [$master getName]
      }
    }
  }
  set_dont_use $sequential

  # The nets that the repair makes or changes are timed by placement
  # estimates. At a 5% margin the slice's first routed ECO left ten pins up
  # to 17% over the slew limit once routed, so the margin is 20% unless the
  # flow sets its own.
  set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 20}]
  set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 10}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

  # Hold repair runs last, since it keeps setup slack at its margin while
  # setup repair does not look at hold. Neither may remove a buffer, and
  # neither swaps pins.
  repair_timing_helper -setup -skip_buffer_removal -skip_pin_swap
  repair_timing_helper -hold -skip_buffer_removal -skip_pin_swap
  repair_capacitance_left $cap_margin

  set removed {}
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  if {$removed ne {}} {
    utl::error FLW 970 "routed eco: the repair removed [llength $removed] cells, such as [lrange $removed 0 4]"
  }

  # Only new and resized cells move in legalisation. A change of threshold
  # voltage keeps the cell's layout and place. The moving cells keep a site
  # clear on each side, because a new cell that abuts a routed one can take
  # the access points of its pins, and the router then stops (DRT-1231).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dpl::set_padding_inst $inst 1 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets on new, resized or moved cells, and nets whose pins changed
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] base master_name x y orient
      set same_place [expr {[list $x $y] eq [$inst getLocation] && $orient eq [$inst getOrient]}]
      if {$base eq [footprint $master] && $same_place} {
        if {$master_name ne [$master getName]} {
          incr swapped
        }
        continue
      }
      incr resized
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set nets $name $net
    }
  }
  # nets on pins that had no access point in an earlier attempt
  if {[file exists $no_access_file]} {
    set list [open $no_access_file]
    foreach pin_name [split [string trim [read $list]] \n] {
      set net [pin_net $pin_name]
      if {$net eq "NULL"} {
        utl::error FLW 976 "routed eco: no net found on $pin_name, which had no access point"
      }
      utl::info FLW 972 "routed eco: no access point on $pin_name before, net [$net getName] is routed again"
      dict set nets [$net getName] $net
      incr retries
    }
    close $list
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 971 "routed eco: round $round, $added cells added, $resized resized or moved, $swapped changed threshold voltage, [dict size $nets] nets to route again"

  # The clock nets' non-default rules go, as their wires are already routed.
  # With no netlist change at all, the router reworked the routed slice's
  # rule nets at their pins and left 1,316 spacing violations to the rails
  # on M1 and M2 that no later iteration fixed; without the rules, none.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco_$round.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc_$round.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # A pin without an access point stops the router (DRT-1231), also on a net
  # that the repair did not touch. The error names only its code, so the pin
  # is read from the router's log and added to the round's list, and the
  # round stops. flow/common/route_attempts.py then runs it again in a new
  # session, which removes those nets' wires before its route.
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      set list [open $no_access_file a]
      puts $list $pin_name
      close $list
      utl::error FLW 977 "routed eco: no access point on $pin_name, the round starts again without its net's wires"
    }
    error $message
  }

  # routed clean or no result
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 973 "routed eco: $violations routing violations remain, see 5_2_route_eco_drc_$round.rpt"
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 974 "routed eco: nets are left unrouted"
  }
} else {
  utl::info FLW 975 "routed eco: round $round finds no miss and changes nothing"
}

# fill and supplies, as the flow's fill step and final report leave them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction for the report, and takes
# its name only once the report is written.
set output $::env(RESULTS_DIR)/$::env(RF_ECO_OUTPUT)
write_db $output.part

set output_spef $::env(RESULTS_DIR)/$::env(RF_ECO_OUTPUT_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output_spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $output_spef
}
source $::env(RF_SDC_FILE)
set_propagated_clock [all_clocks]
set after [eco_figures]

# before and after
set report_file $::env(REPORTS_DIR)/$::env(RF_ECO_REPORT)
set report [open $report_file w]
puts $report "round $round"
puts $report [format "%-34s %12s %12s" "" before after]
dict for {name value} $before {
  set later [dict get $after $name]
  if {![string is integer -strict $value] && [string is double -strict $value]} {
    set value [format %.1f $value]
    set later [format %.1f $later]
  }
  puts $report [format "%-34s %12s %12s" $name $value $later]
}
puts $report ""
puts $report [format "%-34s %12d" "clock subtrees hung higher" [lindex $clock_changes 0]]
puts $report [format "%-34s %12d" "clock delay buffers added" [lindex $clock_changes 1]]
puts $report [format "%-34s %12d" "cells added" $added]
puts $report [format "%-34s %12d" "cells resized or moved" $resized]
puts $report [format "%-34s %12d" "threshold-voltage changes" $swapped]
puts $report [format "%-34s %12d" "nets routed again" [dict size $nets]]
puts $report [format "%-34s %12d" "router restarts (DRT-1231)" $retries]
puts $report [format "%-34s %12d" "routing violations" $violations]
close $report
puts [exec cat $report_file]
file rename -force $output.part $output
