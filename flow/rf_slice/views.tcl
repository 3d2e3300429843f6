# Hand-off views of the routed slice. One corner is loaded per session, since
# with several corners the fast view would take the slow clock-to-output.
set corner $::env(RF_VIEW_CORNER)
set results $::env(RF_VIEW_RESULTS)

foreach lib $::env(RF_VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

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

write_timing_model -library_name rf_slice_$corner $results/rf_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/rf_slice.lef
}
