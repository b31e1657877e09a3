# Routed timing repair by the router's own command

# Repair setup and hold on extracted wires, route the changed nets again and extract, for a few rounds.
repair_routed_timing -rounds 3 -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
        -droute_end_iter $route_iterations]
