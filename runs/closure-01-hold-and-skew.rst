R8 to R14: hold margin and clock skew at the frozen outline
===========================================================

These runs start from the frozen RTL (98c8925) and the fixed outline of
f414148. The die no longer follows the netlist, and the floorplan printed
the same 52.1% starting utilization as before. R8 rebuilt the layout of R7
with only the ECO stage changed, so its tree and placement are those of the
signed-off run SO3.

Hold
----

In SO3 the 40 worst hold endpoints at FF were all scan links, in every
mode: a flop's QN drives the next flop's SI with no cell between, and a
chain that crosses from one root gate's branch to another's meets up to
25 ps of clock skew. The worst one, ``u_launch.lc_desc[25]`` into
``u_wave_table.g_bank[3].u_ram.read_data[41]``, had 3.9 ps. We timed the
routed database of R7 with the sign-off command's FF parasitics, one mode
at a time, and took the worst endpoint of each class:

.. list-table::
   :header-rows: 1

   * - class (FF, all three modes alike)
     - worst hold slack
     - cause, and what the ECO does about it
   * - scan links, flop to flop
     - 3.9 ps (40 endpoints under 10.7 ps)
     - skew between root-gate branches; repaired on extracted wires
   * - port inputs, zero minimum input delay
     - 15.5 ps (``scan_in`` to the first SI), 23.1 ps (TAP inputs)
     - repaired after the tree already
   * - register-file input pins
     - 15.5 ps (``wdata_in``, ``raddr_in``)
     - the register files' typical view with its 10% derate
   * - functional D pins
     - 14.1 ps
     - none needed
   * - outputs
     - 29.3 ps (``scan_out``)
     - none needed
   * - synchronizer first stages
     - 86.6 ps
     - none needed
   * - reset synchronizers (removal)
     - not timed
     - their reset pins are driven from ``rst_n`` and ``tap_trst_n``, which
       the SDC bounds by ``set_max_delay`` and takes out of hold, since
       the synchronizers release on their own clock

The flow repaired hold to 10 ps after the tree, on placement estimates, and
the ECO stage only acted on negative slack. The routed wires then took a few
ps off the scan links. The ECO stage now repairs hold to its own margin of
12 ps on extracted parasitics whenever the worst hold slack is below it.
That is the 10 ps of the settings plus the 1.3 ps by which sign-off read
SO3's worst path shorter than the flow's extraction did, rounded up. In R8
the flow read 5.2 ps before the ECO and 12.8 ps after, and sign-off's own
extraction (``signoff run --only slack,clocks``) gave 12.8 ps at FF with
setup unchanged at +14.2 ps SS.

Clock skew
----------

Sign-off's clock skew figure of SO3, 27.3 ps, is the spread of the mean
early and late clock arrivals over the 9,095 fclk register pins at SS. We
measured the same figure from the sign-off parasitics. The pair that set it
was ``g_lane[0].u_lane.result_sum[2]`` at 202.8 ps and
``u_launch.launch_count[26]`` at 230.1 ps. The launch unit's gate hung
behind an extra BUFx12f from the root and drove its subtree with a 77 ps
edge, while lane 0's gate sat directly on the root net. Inside each root
gate's branch the arrivals spread by 6 to 22 ps, which no single move
reaches.

Two causes were found. The tree builder was allowed 40 ps of skew, which it
spends on data paths, so the tree came out with 21.1 ps of skew by its own
reckoning before routing. And the router laid the clock nets on M2 to M7,
with 8.6 mm of the 20.7 mm of clock wire on the narrow M2 and M3 in R9,
while the flow estimates clock wires with M5's resistance. The runs below
changed one thing each from R9. Each started from R9's placed database, and
the spread is read with the flow's own extraction at SS, which gave 26.8 ps
for R9 where sign-off's parasitics gave 24.8 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spread (flow extraction)
     - mean arrival
     - setup (flow, after ECO)
   * - R8
     - ECO hold margin only (tree of SO3, skew limit 40 ps)
     - 27.3 ps (sign-off parasitics)
     - 214.8 ps
     - +8.4 ps
   * - R9
     - skew limit 15 ps
     - 26.8 ps (24.8 ps sign-off)
     - 232.0 ps
     - +40.3 ps
   * - R10
     - R9, clusters of 16 sinks within 20 um
     - 26.6 ps
     - 233.4 ps
     - +43.7 ps
   * - R11
     - R9, clock slew aim 50 ps
     - 32.1 ps
     - 237.4 ps
     - +42.5 ps
   * - R12
     - R9, clock nets on M4 to M7
     - 28.0 ps
     - 227.0 ps
     - +29.7 ps
   * - R13
     - R9, clock nets on M5 to M7
     - 22.8 ps
     - 224.6 ps
     - +30.1 ps

R13's settings went into the flow (skew limit 15 ps, clock nets on M5 to
M7). Rebuilt from synthesis as R14, the layout read 25.1 ps with the flow's
extraction, and the sign-off command gave 26.0 ps, against 27.3 ps in SO3.
Our reading of sign-off's parasitics (func, SS, mean of early and late)
gives 24.4 ps, between ``g_lane[2].u_lane.buffer[47]`` at 213.8 ps and
``u_tracker.free_registers[147]`` at 238.2 ps. The sign-off figure is
1.6 ps higher and names no pair. About 180 tracker flops far from the root gates arrive up to 10 ps
after the rest of the tracker's branch, and the launch and registers gates
still sit behind three buffers that the builder added to balance their
small branches. Estimating clock wires with M6's resistance instead of
M5's changed nothing in the tree, and routing the clock on M6 and M7 alone
spread the arrivals over 28.1 ps. Neither remaining cause is fixed, so the
skew keeps 4 ps to the plan's aim of 30 ps. The timing repair and the ECO
stage leave clock nets alone, so they do not spend it.
