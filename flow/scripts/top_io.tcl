set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unplaced_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# north edge: issue ports and the scheduler's returns
set north [unplaced_ports {issue_* replay_* ckpt_req*}]
set_io_pin_constraint -pin_names $north -region top:*

# west edge: resets, safety report and scan chains
set west [unplaced_ports {rst_n safety_* scan_in* scan_out*}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -glob $west scan_*] -region left:*

# Scan enable reaches all four slices, so it enters beside the clock at the middle.
set middle [expr {double([[$block getDieArea] yMax]) / $dbu / 2}]
set scan_enable [unplaced_ports scan_en]
set_io_pin_constraint -pin_names $scan_enable -region [format "left:%.3f-%.3f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]]

# the floorplan places the east pins and the clock, and no port is left without an edge
foreach name [unplaced_ports *] {
  if {$name ni [concat $north $west $scan_enable]} {
    utl::error FLW 911 "port $name has no edge"
  }
}

# Keep the west pins off the log rows, whose macros block M1 to M4 next to the edge.
set log_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend log_spans [list [expr {double([$box yMin]) / $dbu - 2.0}] [expr {double([$box yMax]) / $dbu + 2.0}]]
  }
}
set log_spans [lsort -unique -real -index 0 $log_spans]
set excludes {-exclude bottom:* -exclude right:*}
foreach span $log_spans {
  lappend excludes -exclude [format "left:%.3f-%.3f" {*}$span]
}

# Scan ports follow their chains. The stitcher cuts each domain's flops into
# bands by height after global placement and runs each chain east along the
# lower half of its band and back along the upper half, so a chain's input
# goes on the west edge beside the lower half and its output beside the upper
# half, in the longest stretch of the edge there that no log row covers.
proc free_stretch {low high spans} {
  set best {}
  set best_length 0
  set start $low
  foreach span [concat $spans [list [list $high $high]]] {
    lassign $span span_low span_high
    set end [expr {min($span_low, $high)}]
    if {$end - $start > $best_length} {
      set best [list $start $end]
      set best_length [expr {$end - $start}]
    }
    set start [expr {max($start, $span_high)}]
    if {$start >= $high} {
      break
    }
  }
  return $best
}

source [file join [file dirname [info script]] scan_domains.tcl]
set specs [scan_chain_specs]
set banded {}
foreach band [scan_bands $specs [scan_flops_by_domain $specs]] {
  lassign $band port clock flops
  set low [expr {double([lindex $flops 0 1]) / $dbu}]
  set middle [expr {double([lindex $flops [expr {[llength $flops] / 2}] 1]) / $dbu}]
  set high [expr {double([lindex $flops end 1]) / $dbu}]
  foreach {name half_low half_high} [list "scan_in\[$port\]" $low $middle "scan_out\[$port\]" $middle $high] {
    set stretch [free_stretch $half_low $half_high $log_spans]
    if {$stretch eq {} || [lindex $stretch 1] - [lindex $stretch 0] < 1.0} {
      # the half lies behind a log row: take the whole band
      set stretch [free_stretch $low $high $log_spans]
    }
    if {$stretch eq {} || [lindex $stretch 1] - [lindex $stretch 0] < 1.0} {
      utl::error FLW 912 "no free west edge beside the band of scan chain $port"
    }
    # The pin placer left scan_in[4] off its edge altogether when its
    # interval was 1.9 um long (the safety chain's flops lie within 4 um of
    # height), so an interval is at least 10 um, centred on its stretch.
    if {[lindex $stretch 1] - [lindex $stretch 0] < 10.0} {
      set centre [expr {([lindex $stretch 0] + [lindex $stretch 1]) / 2.0}]
      set edge [expr {double([[$block getDieArea] yMax]) / $dbu}]
      set window_low [expr {max(0.0, min($centre - 5.0, $edge - 10.0))}]
      set stretch [free_stretch $window_low [expr {$window_low + 10.0}] $log_spans]
    }
    set_io_pin_constraint -pin_names [list $name] -region [format "left:%.3f-%.3f" {*}$stretch]
    utl::info FLW 913 [format "%s on the west edge from %.1f to %.1f um" $name {*}$stretch]
    lappend banded $name
  }
}

# the slices' chains pass straight through
set through {}
foreach name $west {
  if {[string match scan_* $name] && $name ni $banded} {
    lappend through $name
  }
}
set_io_pin_constraint -pin_names $through -region left:*
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excludes]
