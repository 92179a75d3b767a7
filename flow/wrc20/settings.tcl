# Flow settings for wrc20, the 20-CU block, by stage

# Run
set thread_count 8

# Floorplan
# Until the RTL freeze the floorplan derives the outline from the netlist it
# reads: a 2:1 die whose core, inside the margin, holds the cells and the 22
# macros at 52%, its height snapped to four rows. The freeze replaces these
# with the die it printed.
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
set clock_min_routing_layer M5
set clock_max_routing_layer M7

# Placement
set place_density 0.60
# Prefix of the core's cell names under the wrc20 top
set instance_prefix u_core.
set setup_margin 20.0
# Port registers are fenced in the rows next to their pins before global
# placement, at least port_fence_depth deep and at most port_fence_fill
# full, in stretches of the edge short enough that no member stands farther
# than the bar of flow/wrc20/port_distance.toml from a pin of its fence.
set port_bar 18.0
set port_fence_depth 3.24
set port_trace_gates 4
set port_fence_fill 0.5

# Scan
set scan_chains 52
set scan_chain_length 200
set test_clock_chain 51
set scan_enable_leaf 40

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_max_slew 70
set clock_max_skew 15
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin 10
set eco_hold_margin 15
