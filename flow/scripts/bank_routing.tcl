# Bank global routing capacity

# layer reserve
# The platform keeps back a quarter of every layer for detailed routing. In
# the bank that reserve comes on top of the grid's via stacks, which already
# take their tracks out at every M5 strap, and the router then ran short
# above the SRAM row's inner corners with free tracks left on every edge. A
# reserve of 15% is set here, after placement, which keeps its own view of
# the layers.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
