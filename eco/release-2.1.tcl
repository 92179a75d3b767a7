# Release 2.1 on the release 2.0 layout: the launch pause and ID version 0x03,
# made from spare cells (doc/eco-2.rst). Nets named eco_* are new; the others
# are release 2.0's, by their names in its final netlist: net4418, net9238
# and net5061 are buffered reset_n, net13165 a buffered scan_en, net104 is
# write_data_q[0] and _017386_ write_strobe_q, and the _0xxxxx_ nets are read
# and write decodes, valid flops' QN and OR-tree inputs as doc/eco-2.rst
# lists. Where a cone needs fewer inputs than its cell has, an input repeats
# the net of another, so that it changes nothing.

# Spare cells taken, with the nets of the pins that change. Pins left out stay
# on their cluster's tie net.
set eco_cells {
    spare_tracker_2_BUFx2_0 {
        A _043874_
        Y eco_write_word_low
    }
    spare_regs_0_AND4x1_0 {
        A _017397_      B eco_write_word_low      C _026452_      D _017386_
        Y eco_ctrl_write
    }
    spare_regs_0_INVx1_0 {
        A eco_ctrl_write
        Y eco_ctrl_write_n
    }
    spare_regs_0_INVx1_1 {
        A eco_pause_n
        Y eco_pause
    }
    spare_regs_0_INVx1_2 {
        A net13165
        Y eco_scan_en_n
    }
    spare_regs_0_AND2x2_1 {
        A net4418       B eco_scan_en_n
        Y eco_pause_keep
    }
    spare_regs_0_AO332x1_0 {
        A1 eco_pause_keep   A2 eco_ctrl_write      A3 net104
        B1 eco_pause_keep   B2 eco_ctrl_write_n    B3 eco_pause
        Y eco_pause_next
    }
    spare_regs_0_flop_0 {
        D eco_pause_next
        QN eco_pause_n
    }
    spare_regs_0_AND2x2_0 {
        A _026594_      B eco_pause_n
        Y eco_pick_enable
    }
    spare_tracker_0_AND4x1_0 {
        A _008991_      B _008990_      C _008931_      D _008931_
        Y eco_intake_idle
    }
    spare_tracker_1_AND4x1_0 {
        A eco_intake_idle       B _008932_      C _008927_      D eco_pause
        Y eco_stopped
    }
    spare_tracker_1_AND4x1_1 {
        A _027908_      B _026581_      C eco_pause     D net9238
        Y eco_ctrl_read
    }
    spare_tracker_1_BUFx2_0 {
        A _036086_
        Y eco_read_word_0
    }
    spare_tracker_2_AO221x1_0 {
        A1 eco_read_word_0      A2 net5061      C _047647_
        Y eco_id_version
    }
    spare_tracker_2_OR2x2_0 {
        A _047692_      B eco_ctrl_read
        Y eco_read_bit_0
    }
    spare_tracker_2_AO32x1_0 {
        A1 eco_stopped  A2 net14231     A3 net5061
        B1 _049422_     B2 _049422_
        Y eco_status_bit_17
    }
}

# Pins of release 2.0 cells that move to another net
set eco_reconnects {
    rebuffer2474 A eco_pick_enable
    _094142_ B _026594_
    _097272_ A eco_id_version
    _097203_ A eco_read_bit_0
    remap12928 C eco_status_bit_17
}
