source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# extracted parasitics of the routed slice, and the port budgets of the built tree
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(RF_SDC_FILE)

set block [ord::get_db_block]

# placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# A flop's scan enable net reaches every flop, and rerouting it broke pin
# access on the first attempt (DRT-1231), so flops keep their size.
set flop_masters [get_lib_cells */SDFH*]
set_dont_use $flop_masters

# slew, setup and hold against the extracted wires
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
unset_dont_use $flop_masters

# Only new and resized cells move in legalization. A swap of threshold
# voltage keeps the cell's layout.
proc footprint {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on new, resized or moved cells lose their wires, so that the detailed
# router connects them again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master x y
  if {[footprint $master] ne [footprint [lindex $now 0]] || $x != [lindex $now 1] || $y != [lindex $now 2]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"

global_route -end_incremental

# A pin left without an access point stops the router: its net loses its
# wires too and the route starts again.
for {set attempt 0} {$attempt < 5} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set pin_name [string map {\\ {}} $pin_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  utl::info FLW 952 "eco: no access point on $pin_name, net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$attempt == 5} {
  utl::error FLW 953 "eco: detailed routing found pins without access points five times"
}

# fill and supplies as the flow's own stages leave them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set output $::env(RF_ECO_RESULTS)
file mkdir $output
orfs_write_db $output/6_1_fill.odb
write_sdc -no_timestamp $output/6_1_fill.sdc
