# Global routing set-up

# Signals on M2 to M7 with M1 for pin access, clocks on M4 to M7. M8 and M9
# carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
