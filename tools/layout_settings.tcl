# settings of the layout tool's own, read by every layout stage
# Repair takes out a port's buffer where it does not pay for itself, which
# leaves a port on logic and fails the sign-off port buffer rule.
if {$keep_port_buffers} {
  set_opt_config -keep_port_buffers 1
}

# Single nets' routing layers, which the layout tool's routers and repairs
# keep to (nets behind new buffers take them over); the ways into pins may
# leave them. Called by the levels' net layer scripts.
proc route_nets_on {layers nets} {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}

# drops the routing layers given to single nets
proc route_nets_free {nets} {
  if {[llength $nets]} {
    set_net_routing -reset $nets
  }
}
