# lipari_clct global routing layers, for the clock balance and the global route

# Layers
# These route globally without overflow (run top-route-3), but the detailed
# route then began with 24,077 met1 shorts at cell pins. Larger adjustments
# overflowed in band B and the south band: after ten congestion iterations
# 9,258 with 0.6, 0.45, 0.2 and 0.15 on met1 to met4, 1,148 with 0.4, 0.35,
# 0.15 and 0.1, and 59 with these (run top-route-4).
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
