source $::env(PROJECT_DIR)/flow/common/tie_padding.tcl

# Global-route capacity
# Standard-cell pins and the supply rails take tracks on met1 and met2 only. On met3 and
# met4 the router's detailed stage can use nearly every track, so less is held back there,
# which the SRAM corners, where the side wiring turns into the south band, need.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
