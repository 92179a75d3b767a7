include = "signoff/wrc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/wrc.v"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/wrc_bist.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by placement, so the synthesized netlist has no chains and scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "block reset from outside, asynchronous to fclk; it reaches only u_reset_sync, which asserts at once and releases on the second fclk edge"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
reason = "TAP reset from outside, asynchronous to tck; it reaches only u_tap_reset_sync, which releases on the second tck edge"

# Between fclk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request_q"]
to = ["u_regs.u_tap_request_sync.first_stage"]
reason = "TAP start of a BIST run, a level held in tck until the fabric side acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.tap_acknowledge_q"]
to = ["u_tap.u_acknowledge_sync.first_stage"]
reason = "acknowledge of the TAP start, a level that follows the synchronized request back into tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done_q", "u_regs.running_q", "u_regs.refused_q", "u_mbist_north.fail", "u_mbist_west.fail", "u_mbist_east.fail"]
to = ["u_tap.u_status_sync.first_stage"]
reason = "BIST status into the TAP, one synchronizer a bit; the pass bits are read only while the synchronized done bit is high, and the fail bits stop moving before done rises"
