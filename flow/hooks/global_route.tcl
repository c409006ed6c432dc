# capacity kept back per layer: Metal2 and Metal3 carry the pin access of every row, so they are derated.
# Metal4 and Metal5 hold no standard-cell pin and keep their full capacity, because the column gap and the
# crossbar centre overflowed against a 15% derating there while the detailed router had free tracks.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# clock nets above the leaves stay on Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
