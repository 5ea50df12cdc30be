# Global routing set-up

# Signals on M2 to M7 with M1 for pin access, clocks on M4 to M7. M8 and M9
# carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Repair margins
# Sign-off on the extracted route-2 layout read setup 35 ps worse than the
# flow's global-route estimate on the squash paths, so repair at global
# routing aims that much further. Routed slews came out up to 37% over the
# estimate on one pin in a thousand (route-4, where a 41-load net estimated
# at 252 ps reached 347 ps through 255 vias), so slew repair aims 30% under
# the limit.
set ::env(SETUP_SLACK_MARGIN) 35
set ::env(SLEW_MARGIN) 30
