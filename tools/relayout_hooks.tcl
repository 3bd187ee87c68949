# laypnr's own commands behind release 1.2's layout scripts

# Routing layers of single nets, such as the clock trunk
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
