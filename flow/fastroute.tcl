# Global routing capacity
# Metal2 is held back most because crowding it slows detailed routing. At
# 0.65 and 0.5 on Metal2 and Metal3 the crossbar's head buses ran short of
# tracks where the north arm meets the hub (route-2).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
