# abstract of the placed slice, a stand-in for the routed one
read_db $::env(RF_ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(RF_ABSTRACT_LEF)
