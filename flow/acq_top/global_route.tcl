# Ahead of global routing

# The clock tree is estimated on M5, but the first pass routed its nets mostly on M2 and M3
# (one net of the fourth level, 169 um long: 99 um on M2, 47 on M3, 23 above), so clock nets are kept on M4 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
