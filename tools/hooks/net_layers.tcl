# Routing layers for a list of nets (laypnr's set_net_routing); the nets go as one list
lassign $::hook_args layers nets
set_net_routing -layers $layers $nets
