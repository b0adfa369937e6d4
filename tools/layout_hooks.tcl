# commands of laypnr's own that the layout stages reach through a proc of the same
# name in every place-and-route tool

# set_routing_layers -clock held the trunk nets only as far as global routing went:
# the detailed router left short ones wholly on Metal2 and Metal3. laypnr's own
# per-net layers keep them on the trunk layers, pin access aside
proc hook_trunk_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
