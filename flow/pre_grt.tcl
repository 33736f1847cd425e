# BEFORE GLOBAL ROUTING
# Sourced inside a procedure by the flow, so shared names are global.

# ROUTING RESOURCES
# Metal2 and Metal3 carry the cells' pin access and most short nets. Reserving more of them for the detailed
# router moves long nets up to Metal4 and Metal5, which were 8% and 11% used at the global route of r11.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ANTENNA DIODES AT THE SRAMS
source $::env(PROJECT_DIR)/flow/sram_diodes.tcl
::bharani_sram_diodes sram_diode
global_connect
detailed_placement
check_placement -verbose
