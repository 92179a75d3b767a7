# Flow settings for wrc20, the 20-CU block, by stage

# Run
set thread_count 8

# Floorplan
# The outline is fixed at the RTL freeze (doc/plan-wrc20.rst): the 2:1 die
# whose core, inside a 1.08 um margin, held the frozen netlist's 8,407.5 um2
# of cells and 5,711.6 um2 of macros at 52% starting utilization, its height
# snapped to four rows (52.4%). Later netlists keep it; the floorplan reports
# their utilization and stops when they no longer fit.
set die_width 235.44
set die_height 117.72
set core_margin 1.08
set max_utilization 0.60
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
# Spare-cell clusters of 47 cells by unit: release 2.0's share of the
# instances (0.68%), with a fifth tracker cluster and one at the victim lists
# and the preemption choice
set spare_clusters {tracker 5 lane0 1 lane1 1 lane2 1 lane3 1 regs 2 preempt 1}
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
