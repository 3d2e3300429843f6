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
set_io_pin_constraint -pin_names $west -region left:*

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
    lappend log_spans [format "left:%.3f-%.3f" [expr {double([$box yMin]) / $dbu - 2.0}] \
      [expr {double([$box yMax]) / $dbu + 2.0}]]
  }
}
set excludes {-exclude bottom:* -exclude right:*}
foreach span [lsort -unique $log_spans] {
  lappend excludes -exclude $span
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excludes]
