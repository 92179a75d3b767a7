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

# Placement
set place_density 0.60
set setup_margin 0.0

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
set clock_max_skew 40
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin 10
