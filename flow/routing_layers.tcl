# Signals on M2 to M7, the clock on M4 to M7; nothing goes above M7, where
# the chip's grid runs.
set_routing_layers -signal M2-M7 -clock M4-M7

# With a flat 0.25, three quarters of the detailed router's markers were on M2
# and M3 while M5 and M7 stayed almost empty. Lower layers are derated more, so
# that long wires move up before detailed routing.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
