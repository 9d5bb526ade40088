# Layers for global routing

# The global router takes the layer above a macro's top obstruction as
# unreachable when it is the top routing layer, so with Metal5 on top it
# blocks Metal5 over every SRAM, where the stacks' pin wires run. TopMetal1
# is added as the top layer at no capacity, so that Metal5 keeps its tracks
# and nothing is routed on TopMetal1 (run r22).
proc set_global_routing_layers {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment TopMetal1 1.0
}

