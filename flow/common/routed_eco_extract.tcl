# Parasitics of the routed database for the routed ECO, extracted as the
# final report extracts them. This runs in a session of its own, because
# extraction reorders the wires of the database in memory, and the ECO
# session goes on to route and write its database.
read_db $::env(RESULTS_DIR)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco_before.spef
file delete $::env(DESIGN_NAME).totCap
