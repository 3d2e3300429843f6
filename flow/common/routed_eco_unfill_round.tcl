# The third round's database without fill, for the reason given in
# routed_eco_unfill.tcl, with its input and output named by the stage.
read_db $::env(RESULTS_DIR)/$::env(RF_ECO_UNFILL_INPUT)
remove_fillers
write_db $::env(RESULTS_DIR)/$::env(RF_ECO_UNFILL_OUTPUT)
