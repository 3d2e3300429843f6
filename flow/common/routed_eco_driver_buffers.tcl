# Driver buffers for the routed ECO's third round
# The round's repair reads this file as its global-route hook, after the
# flow's own, while the routed parasitics are loaded and before any repair.
# A slew that two rounds of repair_design leave sits on a wire that crosses
# the bank columns from a driver at its largest size, where no repeater can
# stand (record Routed ECO in two rounds). Each net with a pin over its
# slew limit gets a buffer beside its driver, which then drives the wire.
# The round's legalisation, wire removal and routing take the new buffers
# with the rest of its changes.
source $::env(RF_ECO_FLOW_PRE_GLOBAL_ROUTE_TCL)

# Netlist edits made before the incremental route starts get no route: in
# the third round of the clean run of cf5b300 the router then left nets
# unrouted (FLW-0974).
global_route -start_incremental
set ::rf_eco_incremental 1

set buffer_cell $::env(RF_ECO_DRIVER_BUFFER)
set eco_block [ord::get_db_block]
set expected [sta::max_slew_violation_count]
with_output_to_variable slew_report {report_check_types -max_slew -violators}

set over_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin_name]} {
    lappend over_pins $pin_name
  }
}
if {[llength $over_pins] != $expected} {
  utl::error FLW 980 "driver buffers: read [llength $over_pins] pins over the slew limit from the report, the timer counts $expected"
}

set buffered_nets [dict create]
foreach pin_name $over_pins {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set net_name [get_full_name $net]
  if {[dict exists $buffered_nets $net_name]} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  set driver "NULL"
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::warn FLW 981 "driver buffers: $pin_name is over its slew limit on net $net_name, which no cell drives"
    continue
  }
  set box [[$driver getInst] getBBox]
  set dbu [$eco_block getDefUnits]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net $net_name -buffer_cell $buffer_cell -location [list $x $y] \
    -buffer_name eco_driver_buffer -net_name eco_driver_net
  dict set buffered_nets $net_name [[$driver getInst] getName]
  utl::info FLW 982 "driver buffers: $pin_name over its slew limit, $buffer_cell beside [[$driver getInst] getName] at ([format %.2f $x], [format %.2f $y]) drives net $net_name"
}
utl::info FLW 983 "driver buffers: [llength $over_pins] pins over the slew limit, [dict size $buffered_nets] nets buffered at their driver"
