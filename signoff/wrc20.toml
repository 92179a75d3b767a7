include = "signoff/wrc20.limits.toml"
design = "designs/wrc20.json"

# The 20-CU block, wrc20: release 2.1's function at NUM_CU = 20 in a layout of
# its own (doc/plan-wrc20.rst). make BLOCK=wrc20 signoff-layout passes its
# flow folder with -D flow=FOLDER.
[vars]
flow = "build/wrc20/flow"

[files]
synth = "$flow/synth/wrc20.v"
def = "$flow/wrc20_final.def"
gds = "$flow/wrc20_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Committed hand-off views against the ones rebuilt from the final layout
# (make BLOCK=wrc20 views-release)
[[rebuilt]]
committed = "views/wrc20-1.0/wrc20.lef"
built = "$flow/views/release/wrc20.lef"

[[rebuilt]]
committed = "views/wrc20-1.0/*.lib"
built = "$flow/views/release/*.lib"

[[rebuilt]]
committed = "views/wrc20-1.0/*.sdc"
built = "$flow/views/release/*.sdc"

# Goals of wrc20
[[goal]]
figure = "period_ns"
max = 1.000

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Outline, fixed at the RTL freeze: the 2:1 die that 52% starting utilization
# gives to the frozen RTL's cells and macros, 235.44 x 117.72 um
# (doc/plan-wrc20.rst, Outline)
[[goal]]
figure = "die_area_um2"
min = 27711
max = 27721

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wrc20_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrc20_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/wrc20_bist.sdc"]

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
reason = "block reset from outside, asynchronous to fclk; it reaches only u_core.u_reset_sync, which asserts at once and releases on the second fclk edge"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
reason = "TAP reset from outside, asynchronous to tck; it reaches only u_core.u_tap_reset_sync, which releases on the second tck edge"

# Between fclk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.request_q"]
to = ["u_core.u_regs.u_tap_request_sync.first_stage"]
reason = "TAP start of a BIST run, a level held in tck until the fabric side acknowledges it"

[[crossing]]
scheme = "reset"
from = ["u_core.u_tap_reset_sync.reset_n"]
reason = "the test reset holds the TAP's BIST request low at once, before tck has run; the request level enters the fabric only through u_core.u_regs.u_tap_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.tap_acknowledge_q"]
to = ["u_core.u_tap.u_acknowledge_sync.first_stage"]
reason = "acknowledge of the TAP start, a level that follows the synchronized request back into tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.done_q", "u_core.u_regs.running_q", "u_core.u_regs.refused_q", "u_core.u_mbist_north.fail", "u_core.u_mbist_west.fail", "u_core.u_mbist_east.fail"]
to = ["u_core.u_tap.u_status_sync.first_stage"]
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
names = ["pq_req[7]"]
reason = "bit 7 is reserved"

[[allow]]
what = "unread_input"
names = ["rt_event[0]", "rt_event[24]", "rt_event[48]", "rt_event[72]"]
reason = "the kind bit of each lane's event: a retire and a save-done free the record alike, and either answers a save"
