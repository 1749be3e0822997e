source $::env(FLOW_DIR)/padding.tcl

# Global-route capacity left on each layer; set here so that the placer keeps the stock figures
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
