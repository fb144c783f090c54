# Setup fell by up to 0.3 ns from the global routes to the extracted layout. The repair extracts
# with the slow corner's rules and routes its changes again. -all_gains lets it close a miss of a
# few tens of picoseconds, which its plain rounds give up on.
# Its design repair keeps the same margin on slew and capacitance as the global-route stage, because the
# sign-off extraction read up to 17% more slew on a long net than this one.
repair_routed_timing -extract_args [list -ext_model_file $slow_rc_rules] -hold_margin $hold_margin -all_gains \
    -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
