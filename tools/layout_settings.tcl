# settings of the layout tool's own, read by every layout stage
# Repair takes out a port's buffer where it does not pay for itself, which
# leaves a port on logic and fails the sign-off port buffer rule.
if {$keep_port_buffers} {
  set_opt_config -keep_port_buffers 1
}
