# Nets that miss the layers of set_net_routing after detailed route (laypnr's report_net_routing)
lassign $::hook_args path
report_net_routing -violators > $path
