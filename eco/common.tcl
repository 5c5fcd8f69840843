# =============================================================================
# config.tcl : settings of the release 1.3 metal-only change
# =============================================================================

# Final DEF of release 1.2, whose base layers the change must fit
set base_def_sha256   040ebd23918b61e9c8dc009d53679be708076b2784e3484122acbf27bbbfc2d7

# Names of the nets that the change creates
set eco_net_prefix    eco_

# Routing of the changed nets, as the flow routes signals
set eco_route_layers  Metal2-Metal5
set eco_adjustment    {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
