include = "signoff/wrc.limits.toml"
design = "design.json"

# Release 2.1: release 2.0's layout with the launch pause and ID version 0x03
# made in metal from its spare cells (doc/eco-2.rst). make signoff passes the
# change's flow folder with -D flow=FOLDER and the release 2.0 build that it
# starts from with -D base=FOLDER.
[vars]
flow = "build/eco/flow"
base = "build/release-2.0/src/build/flow"

[files]
synth = "$flow/synth/wrc.v"
def = "$flow/wrc_final.def"
gds = "$flow/wrc_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Committed hand-off views against the ones rebuilt from the final layout
# (make views-release)
[[rebuilt]]
committed = "views/2.1/wrc.lef"
built = "$flow/views/release/wrc.lef"

[[rebuilt]]
committed = "views/2.1/*.lib"
built = "$flow/views/release/*.lib"

[[rebuilt]]
committed = "views/2.1/*.sdc"
built = "$flow/views/release/*.sdc"

# What release 2.1 keeps of release 2.0: every cell in its place (the base
# layers), ports, pins and outline, and the masks that the change does not
# reroute. The bound on rerouted nets comes from the routing trial of the
# change on a copy of release 2.0's database, plus a fifth (doc/eco-2.rst).
[frozen]
start = "$base/wrc_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 2.1 is a metal-only change: the chip keeps release 2.0's base layers, and the power grid on M8 and M9 with its vias is not touched"

# Goals of release 2.1
[[goal]]
figure = "period_ns"
max = 1.000

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "nets_rerouted"
max = 293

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
scheme = "reset"
from = ["u_tap_reset_sync.reset_n"]
reason = "the test reset holds the TAP's BIST request low at once, before tck has run; the request level enters the fabric only through u_regs.u_tap_request_sync"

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

# Ports that are constant or unread by the specification
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every AHB-Lite transfer is answered OKAY, so HRESP is tied low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every access is a 32-bit access to the word at ahb_haddr[15:2]; size, burst and protection are ignored, and htrans[1] alone tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has a bit there: CU_CAP uses bits 21:16 and 14:0, the other registers bit 0"

[[allow]]
what = "unread_input"
names = ["pq_req[7]", "pq_req[28]", "pq_req[29]", "pq_req[30]", "pq_req[31]"]
reason = "bit 7 is reserved, and mask bits 28 to 31 stand for CUs 16 to 19, which a 16-CU build does not have"

[[allow]]
what = "unread_input"
names = ["rt_event[0]", "rt_event[24]", "rt_event[48]", "rt_event[72]"]
reason = "the kind bit of each lane's event: a retire and a save-done free the record alike, and either answers a save"
