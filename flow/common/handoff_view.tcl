# one corner a session, since with several loaded the fast view would take
# the slow delays
set corner $::env(RF_HANDOFF_CORNER)

foreach lib $::env(RF_HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(RF_HANDOFF_ODB)
read_spef $::env(RF_HANDOFF_SPEF)

# The flow's timing leaves scan_en free, so the view serves shift mode too,
# and clocks the always-enabled gates' branches, as in the slice's views.
set ::env(RF_FLOW_TIMING) 1
set ::clock_tree_built 1

# The top's SDC puts a driving cell on every input, the clock ports too, and
# write_timing_model would count the clock port's driver into every arc. The
# view is therefore written without drivers, as the slice's is.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source $::env(RF_HANDOFF_MODE_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# the model keeps the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

write_timing_model -library_name shader_rf_$corner $::env(RF_HANDOFF_LIB)

if {[info exists ::env(RF_HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RF_HANDOFF_LEF)
}
