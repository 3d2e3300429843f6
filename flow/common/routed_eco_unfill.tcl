# The routed ECO removes fill only after it has read the parasitics, and the
# estimator then refuses the repair (EST-0104, inconsistent parasitics state).
# The second round therefore starts from the first one's database without fill.
read_db $::env(RESULTS_DIR)/5_2_route_eco_1.odb
remove_fillers
write_db $::env(RESULTS_DIR)/5_2_route_eco_1_unfilled.odb
