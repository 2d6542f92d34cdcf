# Global route settings

# Lower the reserve on every layer, and most on the upper horizontal one
# Over the fakeram, which block M1 to M4, M6 is the only horizontal layer left for the bank buses,
# and they crowd it at the mouths of the layer 1 channels. With the platform's reserve of a quarter
# on every layer, 348 gcell edges overflowed, 314 of them on M6. M6 keeps back a tenth, and the
# other layers a fifth, which leaves a few single-track overflows in the layer 0 channels to the
# detailed router. Every layer stays under 35% used.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M6 0.10

# Buffer the inputs at their pins before routing
source [file join [file dirname [info script]] port_buffers.tcl]
