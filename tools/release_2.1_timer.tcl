# laypnr timer settings of release 2.1's metal-only change (METAL_ECO=1)

# Release 2.1 was laid out before the layout stages took report_timer.tcl,
# with laypnr timing the inputs of a gate on one net together. The change
# keeps that default, so that it gives release 2.1's final layout again.
set_joint_inputs 1
