# layer adjustments
# M2 and M3 keep the platform's quarter for pin access. Above them the
# macros' own straps already take their share, and with the platform's
# quarter on top the slice's first global route overflowed by 24 gcells on
# M4 to M6 over the bank columns.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(RF_MAX_ROUTING_LAYER) 0.10
