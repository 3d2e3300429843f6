# One corner is loaded per session, since with several corners loaded the
# fast view would take the slow clock-to-output.
set corner $::env(RF_VIEW_CORNER)
set results $::env(RF_VIEW_RESULTS)

foreach lib $::env(RF_VIEW_LIBS) {
  read_liberty $lib
}
set output $results
if {[info exists ::env(RF_VIEW_STAGE)] && $::env(RF_VIEW_STAGE) ne "6_final"} {
  set stage $::env(RF_VIEW_STAGE)
  set output $results/${stage}_views
  file mkdir $output
} else {
  set stage 6_final
}
read_db $results/$stage.odb
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
} else {
  # early views before routing, with wires estimated from placement
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The view is written without a driving cell on the ports, because
# write_timing_model would count the clock port's driver into every arc.
set ::env(RF_NO_DRIVER) 1

# The flow's timing leaves scan_en free, so the view serves the top's shift
# mode too, and clocks the always-enabled gate's branch.
set ::env(RF_FLOW_TIMING) 1
set ::clock_tree_built 1
source $::env(RF_VIEW_SDC)
set_propagated_clock [all_clocks]

# the model keeps the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_clock_min_period

write_timing_model -library_name rf_slice_$corner $output/rf_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/rf_slice.lef
}
