# Setup fell by up to 0.3 ns from the global routes to the extracted layout. The repair extracts
# with the slow corner's rules and routes its changes again. -all_gains lets it close a miss of a
# few tens of picoseconds, which its plain rounds give up on.
repair_routed_timing -extract_args [list -ext_model_file $slow_rc_rules] -hold_margin $hold_margin -all_gains \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
