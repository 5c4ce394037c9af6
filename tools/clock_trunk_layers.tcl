# Router hook: clock trunk on its own layers

set_net_routing -layers [join $::CLOCK_TRUNK_LAYERS -] [get_nets $::trunk_net_names]
puts "clock: trunk held to [join $::CLOCK_TRUNK_LAYERS -]"
