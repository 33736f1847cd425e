# Signals stay on Metal2 to Metal5, because TopMetal1 carries the supply straps.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
