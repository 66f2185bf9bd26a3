# Layer adjustment
# With the platform's 0.25 on every layer, global routing put 69% of the wire on M2 and M3, and
# detailed routing met 32,591 violations after its first pass, nearly all on M2 and M3, and needed
# an hour for that pass (run T8). Less room on the lower layers sends wire up to M4 to M6.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.35
