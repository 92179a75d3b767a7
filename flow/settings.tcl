# Flow settings for wrc, by stage

# Run
set thread_count 8

# Floorplan
# The outline is fixed at the RTL freeze (98c8925): the 2:1 die whose core,
# inside a 1.08 um margin, held the frozen netlist's 7,154.5 um2 of cells and
# 4,868.9 um2 of macros at 52% starting utilization, its height snapped to
# four rows. Later netlists keep it; the floorplan reports their utilization
# and stops when they no longer fit.
set die_width 218.16
set die_height 109.08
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
# Clock nets stay on M5 to M7. Routed on M2 to M7, short branches took the
# narrow layers and the register clock arrivals spread over 27 ps, against
# 23 ps on M5 to M7.
set clock_min_routing_layer M5
set clock_max_routing_layer M7

# Placement
set place_density 0.60
# Prefix of the core's cell names (the 16-CU block is the core itself)
set instance_prefix ""
# Spare-cell clusters of 47 cells by unit (doc/plan-2.0.rst, Spare cells)
set spare_clusters {tracker 4 lane0 1 lane1 1 lane2 1 lane3 1 regs 2}
# Repair keeps 20 ps of setup in hand. At 1.000 ns the worst routed paths
# moved between +8 and +30 ps from one layout run to the next (F2, F3), so a
# repair that stops at 0 in its own view leaves sign-off to chance.
set setup_margin 20.0

# Scan
set scan_chains 48
set scan_chain_length 200
set test_clock_chain 47
set scan_enable_leaf 40

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_max_slew 70
# The tree builder spends skew up to this limit on data paths; at 40 ps the
# routed tree spread the register clock arrivals over 27 ps.
set clock_max_skew 15
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin 10
# The fix-up stage repairs hold on extracted wires to 15 ps: the 10 ps above
# plus the 3.2 ps by which sign-off read the worst hold path shorter than
# the flow in F4 (an input port timed from the mean-arrival register, whose
# pick differs between the two extractions), rounded up.
set eco_hold_margin 15
