# Flow settings for wrc, by stage

# Run
set thread_count 8

# Floorplan
set utilization 0.52
set aspect_ratio 2.0
set core_margin 1.08
set macro_inset 10.8
set pin_channel 10.0
set macro_halo 1.0
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5

# Placement
set place_density 0.60
set setup_margin 0.0
