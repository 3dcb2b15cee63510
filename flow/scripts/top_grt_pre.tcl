# Top global route preparation

# Keep 15% of M6 in reserve, not the platform's 25%
# Over the SRAMs, which block M1 to M4, M6 alone carries the east-west
# buses of the strip, without pin access or vias from below, and the
# wider reserve left it one track short over the SRAM above lane 6.
set_global_routing_layer_adjustment M6 0.15
