Plan of release 2.0: 1.0 GHz
============================

Release 2.0 is release 1.1's function (``EVENT_ERROR``, ``STATUS`` bit 7, ID
version 0x02) at a fabric clock ``fclk`` of 1,000 MHz, a period of
1.000 ns, 66.7 ps shorter than release 1.x's 1.066667 ns. It keeps release
1.0's outline (218.16 x 109.08 um), ports, pins and pin order, so that it
takes the same place in the chip. It is a new base: its RTL is release 1.1's
with ECO 1 folded into the sources, plus the changes below, and its layout is
built from that RTL by the release flow. Software sees no change.

This plan gives each change with the trial path or review finding that calls
for it, and what it does to latency, power and the port budgets. The trial
runs and their figures are in ``runs/speed-2.0.rst``.

Targets
-------

Every target of the specification holds at the new clock. The locked limits
are unchanged: ``fclk``'s period limit there is a longest period, and the
port budgets are absolute, so the 1.0 GHz figures are this release's own
goals in ``signoff/wrc.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - bar
   * - setup, ``func`` and ``bist``, SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty
     - >= 0 at ``fclk`` 1.000 ns (goal ``period_ns`` <= 1.000)
   * - hold, every mode, FF, 8 ps uncertainty
     - >= 0, and the project's own 10 ps (goal ``hold_slack_ns`` >= 0.010)
   * - ``tck``, scan shift
     - 50 MHz, 100 MHz, as in release 1.x
   * - port external delays
     - unchanged in ps: north 580, south 430, AHB-Lite 530; the block's own
       share of each port path is 66.7 ps smaller
   * - port registers from the mean clock arrival
     - 5% of the period, 50 ps
   * - clock skew over all register clock pins
     - 30 ps, the aim set with review row V3 (26.0 ps in release 1.0,
       40.7 ps in release 1.1)
   * - SLVT share
     - <= 32%
   * - idle standard-cell power at 1.0 GHz
     - <= 15% of full load at SS
   * - static IR drop, 2 mW per macro
     - <= 3% per rail
   * - scan
     - 48 chains of at most 200 flops, in placement order, clock gates
       transparent in shift
   * - memory BIST
     - 20 macros pass March C- in fewer than 6,000 fabric cycles; pass and
       fail over AHB-Lite and the TAP
   * - latency, throughput
     - launch <= 8 cycles, save <= 6 cycles; one launch and four retires a
       cycle
   * - size, outline, pins
     - 16 CUs, about 50,000 cells; die 218.16 x 109.08 um; ports, pins and
       pin order of release 1.0 (``[frozen]`` against its final DEF)

Trial
-----

Run F1 (``runs/speed-2.0.rst``) took the 1.1-function RTL, unchanged, through
the release flow at 1.000 ns, with the period, the crossing bound and the
scan ports' 40% budgets of the constraints moved to the new clock and
nothing else changed. After repair and detailed placement the worst setup
slack of ``func`` and ``bist`` at SS was +49.0 ps with ideal clocks and
placement wires; no path failed there. Routed and extracted by the flow (5%
OCV, propagated clocks), the worst slack was +3.9 ps in both modes, and the
paths within 40 ps of failing fell into these classes (``func``; ``bist``
has the same rows but the one from ``u_preempt.lane_entry``):

.. list-table:: F1, routed, SS, endpoints with less than 40 ps of setup slack
   :header-rows: 1
   :widths: 30 30 8 8 8 16

   * - start
     - end
     - endpoints
     - worst (ps)
     - levels
     - cell / wire (ps)
   * - ``ld_valid``
     - ``u_intake.stored_priority``
     - 1
     - +3.9
     - 10
     - 322.7 / 5.1
   * - ``ld_desc``
     - ``u_intake.blocked``
     - 16
     - +5.7
     - 8
     - 306.9 / 10.2
   * - ``ld_valid``
     - ``u_intake.port_desc``
     - 79
     - +7.9
     - 10
     - 306.1 / 11.1
   * - ``ld_desc``
     - ``u_intake.ld_ready``
     - 1
     - +9.6
     - 9
     - 315.5 / 4.1
   * - ``ld_desc``
     - ``u_intake.port_writable``
     - 1
     - +12.2
     - 9
     - 306.0 / 2.7
   * - ``ld_desc``
     - ``u_intake.port_select``
     - 4
     - +12.9
     - 10
     - 306.7 / 6.1
   * - ``ld_desc``
     - ``u_intake.stored_priority``
     - 3
     - +22.8
     - 9
     - 301.6 / 6.2
   * - ``u_victim`` list entries, wave table read data
     - ``u_victim`` list entries
     - 31
     - +30.9
     - 20 to 24
     - 832.4 / 7.2
   * - ``u_preempt.lane_entry``, ``u_victim`` entries
     - ``u_preempt.choice_entry``, ``lane_entry``, ``lane_key``
     - 5
     - +32.3
     - 20 to 22
     - 752.3 / 22.7

Every near-failing class with less than 30 ps starts at a north-edge input.
An input there has 1,000 - 580 - 32 = 388 ps inside the block, 66.7 ps less
than in release 1.x. The largest class is the one that the release 1.0
record names: ``ld_valid`` into the load enables of the 128-bit
``port_desc`` (and the 16-bit ``port_select``), where the handshake
``ld_valid && ld_ready`` is buffered out to 144 enables. The class of
release 1.0's ``bist`` table from ``scan_en`` into the TAP's scan enables
(+53.6 ps there, 15 levels) did not come within 40 ps. Its budget did
shrink: the scan ports' delay is 40% of the period, as the specification's
limits state it, so the share inside falls by 40 ps. But the repair at the
new clock drove the path with 6 levels of SLVT inverters and buffers, and
sign-off read it at +144.5 ps in F1.

RTL changes
-----------

C1. The intake port register takes the descriptor pins whenever it is free
or written at this edge, that is whenever ``ld_ready`` is high, whether or
not ``ld_valid`` is. ``port_valid`` alone says whether it holds a
descriptor, and every use of ``port_desc`` and ``port_select`` (the queue
write, the tail-slot select, the write address, ``context_pending``) is
qualified by ``port_valid``. ``ld_valid`` then reaches only
``port_valid``, ``port_writable``, ``ld_ready`` and the priority and block
registers, which the specification ties to the taking edge. This is the
change that the release 1.0 record proposes ("register the descriptor every
cycle with a registered valid beside it"); the registered valid is
``port_valid``, which was already there. An assertion in ``wrc_intake``
checks the premise at every edge: with ``ld_ready`` high the port register
is empty or written (``!port_valid || port_writable``).

- Latency: none. The descriptor is taken at the same edge and written to its
  queue in the same following cycle; launch stays at 7 cycles in the bench.
  The bench's save figure, 6 cycles, is its worst case (a request right
  after a launch or a retire, before the kept victim is valid); with a known
  victim the first save reaches the pins in 3 cycles, as ``doc/plan.rst``
  says.
- Ports and registers: none changed; ``ld_ready`` is produced as before.
- Power: the 144 flops were on the free-running ``fclk`` with a load enable
  before and are now, with ``ld_ready`` as the enable. When the neighbour
  leaves ``ld_desc`` steady while ``ld_valid`` is low, nothing toggles. A
  neighbour that drives changing data on an idle bus makes the flops, the
  register files' write-data muxes and their hold buffers follow it. The
  interface specification therefore asks the sender to hold ``ld_desc``
  while ``ld_valid`` is low for the idle figure to apply; the idle power
  check runs the bench's idle test, which holds it at 0. The cost of a
  changing bus in idle is not measured.
- Port budget: the north input paths keep the same 388 ps. C1 takes the
  144-enable fan-out off ``ld_valid``; the ``ld_desc`` classes keep their
  logic.

The other north-input classes stay in the RTL as they are. Their logic is
what the specification asks at the taking edge: a descriptor taken at this
edge is written in the next cycle only if its queue has room, so
``ld_ready``, ``port_writable`` and the stored priority depend on the
context field of the pins (``doc/interface.rst``, Launch operation). They
could be made shallower (a registered room vector selected by the context
field, the priorities written from ``port_desc`` a cycle later with the
pick fed from it), but each such change moves logic that the bench checks
cycle by cycle. The routed run F2 with C1 put every north-input class above
+37 ps (the ``ld_desc`` ones too, since the repair no longer shares the
pins' drive with 144 enables), so they stay.

The victim and preemption classes (20 to 24 levels from flop to flop) keep
about 30 ps and need no change.

Constraints
-----------

- ``fclk`` period 1,000 ps in ``constraints/wrc_base.sdc``; ``tck``
  unchanged; the shift mode's 10 ns clocks unchanged.
- The fclk-tck crossings are bounded to one fabric period, now 1,000 ps.
- The bound on ``rst_n`` and ``tap_trst_n`` into their synchronizers stays
  1,000 ps; the paths are about 0.37 ns and 0.20 ns. The specification's
  "outputs are 0 at the first ``fclk`` edge after ``rst_n`` falls" needs the
  fall to come that path, the reset net's own delay from the synchronizer
  and the flops' setup before the edge. Release 1.x had the same condition
  against its own period; the specification now states it (a fall later
  than 2 ns before an edge may take effect at the next one).
- Port external delays unchanged in ps; the scan ports' budget of 40% of the
  period becomes 400 ps.
- ``design.json`` gives the new period to the bench (``+period_ns=1.0``),
  and the idle power check runs at 1.0 ns.

Floorplan and pins
------------------

The outline, the core margin, the macro rows and the pin places are those
of release 1.0 (``flow/settings.tcl``, ``flow/floorplan.tcl``,
``flow/pins.tcl`` unchanged). The sign-off configuration compares the final
DEF with release 1.0's (``make release-1.0-layout``) and keeps ports, pins,
pin order and outline. Placement is new.

Clock tree
----------

The tree settings are release 1.0's (M5 to M7, 15 ps of skew that the tree
builder may spend, BUFx12f macro branches, hold repaired to 12 ps on the
extracted layout). Release 1.1's skew of 40.7 ps came from ECO 1's 85 flops,
which were clocked from existing leaves of the tracker's gated clock near
their place, after the tree had been balanced for release 1.0's sinks
(``runs/eco-1.rst``). In release 2.0 those flops are part of the RTL, so the
tree builder sees them with every other sink of the tracker gate, and the
spare flops below join the leaf of their nearest register. The figures of
the trial layouts are in ``runs/speed-2.0.rst``; where the skew is above
30 ps, the worst pair of the tree report names the branch to rebalance.

The bist-mode figure of the port registers' spread counts every scan flop,
because ``scan_en`` is free in ``bist`` and reaches every scan flop's SE pin.
That is why release 1.1 read 30.1 ps there against 15.8 ps in release 1.0:
its worst "port register" was ECO 1's flop ``u_event_check.record_q[3]``
at 254.7 ps against a mean of 224.6 ps at SS, on a tracker leaf that the
tree had not been balanced for (release 1.1 sign-off run, ``clocks``,
``port_skew/bist/SS/fclk``). In ``func`` the figure counts the 707 real port
registers and was 9.9 ps. Keeping the whole tree within 30 ps keeps this
figure within the 50 ps bar.

Spare cells
-----------

ECO 1 had to change every layer because release 1.0 had no spare cells. Its
cones came to 1,032 gates and 85 flops (``runs/eco-1.rst``): 403 inverters
(39%), 286 AND-OR cells such as AO32, AO332 and AO221 (28%), 155 ANDs (15%),
140 ORs and NORs (14%), 36 OR-AND cells (3%) and 13 others. A base usually carries about 0.5 to 2% of its cells
as spares, spread in clusters, so that a fix of a few hundred gates can be
made in metal. Release 2.0 carries 470 cells in 10 clusters of 47:

.. list-table:: One cluster
   :header-rows: 1
   :widths: 60 40

   * - cells
     - count
   * - ``INVx1``, ``INVx2``
     - 8, 2
   * - ``BUFx2``
     - 2
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 3
   * - ``AND2x2``, ``AND4x1``, ``OR2x2``
     - 3, 2, 2
   * - ``AOI22x1``, ``AO221x1``, ``AO32x1``, ``AO332x1``, ``OA331x1``
     - 1, 2, 2, 2, 1
   * - ``XOR2x1``
     - 1
   * - ``DFFHQNx1`` (flop, no scan)
     - 4
   * - ``TIELOx1`` (ties, at most 12 pins each)
     - 10

The gates are RVT, the flops LVT like every other flop. The 330 gates hold
100 inverters, 80 AND-OR and OR-AND cells, 50 ANDs and 50 ORs and NORs, so
with ECO 1's mix (39% inverters, 28% AND-OR, 15% AND, 14% OR and NOR, 3%
OR-AND) they carry a change of about a quarter of ECO 1's gates, less where
it must stay near one unit (the tracker's four clusters hold 40 inverters).
The 40 flops carry about half of ECO 1's. That is a base's usual share and
serves several small fixes; a change of ECO 1's size will again need all
layers. The clusters sit where ECO 1's cones were: four at
the tracker and the event check, one at each lane, two at the register
block. Each is placed at the centroid of a share of its unit's registers
after global placement and legalized by detailed placement
(``flow/spare_cells.tcl``). Gate inputs and flop D pins are tied low by tie
cells of the cluster, each driving at most 12 pins, so that no tie net
carries a load that repair may not buffer. Gates, ties and the tie nets are
dont_touch, so repair neither sizes, buffers nor removes them. The flops are
left free, since a dont_touch flop stops the tree builder; no step of the
flow removes a flop. Each takes the clock net of the nearest register of its
unit before the tree is built, so the tree builder balances it with that
unit's sinks (ECO 1's flops joined a built leaf, which raised the skew). Its
D is tied, so it draws only clock power, 40 clock pins in all. The spare
flops are no scan flops and are created after the chains are stitched, so
no chain holds them. A later change that gives one a function adds state
that scan cannot load or observe, unless that change also stitches it;
its plan must say which.

The spares have no fan-out, so the equivalence proofs and the gate-level
runs of the bench see no difference, and sign-off's structure check
(constant outputs and unread inputs of the block's ports) is not touched
by them. The project's checks count them apart by name (``spare_*``): the
floorplan check gives the spare flops outside the chains, and the SLVT
share is judged without the spares, which are RVT and would lower it.

A later metal-only change reroutes the nets whose pins it changes and the
neighbours that the router moves. ECO 1 touched about 2,700 nets and the
router moved 2,178 more (0.8 a touched net, ``runs/eco-1.rst``). That is one
sample, of an all-layer change whose cells were placed inside its cones. A
metal-only change joins its cones to spare clusters up to tens of
micrometres away, and its long new nets can move more neighbours each. The
plan of the next change therefore derives its bound before its sign-off
run: it counts the nets whose pins change, routes the change once on a copy
of the routed database, takes the router's own count of moved neighbours
from that trial, and adds a fifth. ECO 1's ratio serves only as the first
estimate.

Effects
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 2.0 against 1.1
   * - launch, save latency
     - unchanged (7 and 6 cycles in the bench)
   * - throughput
     - unchanged
   * - port budgets
     - inside share 66.7 ps smaller at every fclk port; C1 shortens the
       north input paths
   * - registers, ports, pins
     - unchanged
   * - dynamic power
     - 6.7% higher at the same work per cycle (the clock); C1 adds data
       toggles only where the neighbour changes ``ld_desc`` with
       ``ld_valid`` low
   * - cells
     - 470 spares (330 gates, 40 flops, 100 ties); the rest follows
       synthesis and repair at the new clock

Verification
------------

The locked bench is release 1.1's; it runs at the new period from
``design.json``. C1 is covered by every run that launches (workload,
latency, limits, random): a descriptor taken after an idle cycle, after a
waiting cycle and back to back. The workload and random runs drive random
words on ``ld_desc`` whenever ``ld_valid`` is low, which C1 now loads into
the port register, so a use of ``port_desc`` or ``port_select`` that is not
qualified by ``port_valid`` shows as a wrong launch there. The assertion of C1 runs in every bench run;
a copy of the RTL whose ``ld_ready`` ignores the queue room makes it fail
(``runs/speed-2.0.rst``). Coverage and mutants keep the bars of release 1.1.
The equivalence of the final netlist with the RTL and with the synthesized
netlist is proved by the sign-off run, and the spares, having no fan-out,
are outside both.

Port registers in the next base layout
--------------------------------------

Release 2.0 was placed without any hold on its port registers, and the
placer pulled them towards the logic they feed. The AHB-Lite registers sit
85 to 174 um from their west-edge pins and the ``lc_`` registers up to
121 um from theirs (``doc/integration.rst``, Port registers). Every such
path still met its budget, but at the 1.56 ps per um found below a register
100 um from its pin spends about 150 ps of the block's share on distance,
which the chip cannot see from the pin places. The next base
layout therefore places the port registers at their edge before global
placement, and holds the placed design to a distance bar.

Placement
~~~~~~~~~

A new floorplan step, after the pins and before global placement, does the
following for each interface of the check:

#. It finds the interface's pins by query (``ld_*``, ``ahb_*`` and so on)
   and takes the span of their places along the edge.
#. It finds the port registers by query from the pins, as the check traces
   them: the fan-out of each input, or the fan-in of each output, through
   at most four gates to the first flops. The gates on the way (input and
   output buffers, load-enable muxes) go with them.
#. It creates a fence region (``odb::dbRegion``) over that span, reaching
   the bar into the core, and adds those cells to it.

The north and south regions then lie in the band of about 11.7 um between
the die edge and the macro rows (the core margin and the 10.8 um macro
inset), and may go further only in the channels between the macro pairs.
The AHB-Lite pins (y 56.7 to 97.1 um) face the west end of the north macro
row, whose first macro stands 14.6 um from the edge, so their region is
that deep less the macro's halo. The TAP pins sit below that row. Global
placement keeps the members inside their fences, and
detailed placement legalizes them there. The first trial layout of the next
base shows whether the placer honours the fences; if it does not, the step
places each register with ``place_inst`` at its pin instead.

The bar
~~~~~~~

The bar comes from the narrowest budget that a port path has to share with
logic. The north inputs have 388 ps inside the block at 1.000 ns. Their
tightest path in release 2.0 runs from ``ld_valid`` through 8 gates into
the block flag ``u_intake.blocked[7]``, logic that the specification ties
to the taking edge: 277.1 ps of gates, 2.0 ps of wire and 48.3 ps of
slack at SS (``make port-paths`` on the release 2.0 final database with its
sign-off SPEF, commit a12884e). The repair keeps 20 ps of setup in hand
(``setup_margin``, F4), which leaves 28.3 ps that distance may take.
Moving a register away from its pin costs 1.56 ps per um at SS, the slope
of register-to-pin delay over the 139 ``lc_`` outputs of the same run
(1.73 ps over the 64 ``sv_`` outputs). So the bar is 28.3 / 1.56 = 18.1,
rounded down to 18 um, close to the 15 um that ``doc/plan.rst`` aimed for.

Every interface takes this bar. The other edges have more slack today (the
tightest AHB-Lite paths keep 83 ps, the south ones 150 ps and more), but
the chip's shares are fixed in ps, so a faster grade takes the same time
from every edge, as release 2.0 took 66.7 ps. The TAP has 11.97 ns and no
timing need for the bar, and takes it because its pins share the west edge
with AHB-Lite.

.. list-table:: Bars and exceptions (``flow/port_distance.toml``)
   :header-rows: 1
   :widths: 36 12 52

   * - ports
     - bar
     - reason
   * - ``ld_``, ``pq_``, ``lc_``, ``sv_``, ``rt_``, ``ahb_``, ``tap_``
     - 18 um
     - the north inputs' budget, above
   * - ``fclk``, ``tck``
     - none
     - clock roots, timed by arrival and skew
   * - ``rst_n``, ``tap_trst_n``
     - none
     - asynchronous, bounded to 1 ns into their synchronizers
   * - ``scan_en``
     - none
     - a buffer tree to every scan flop; held at 0 in func
   * - ``scan_in``, ``scan_out``
     - none
     - the chain ends follow the stitching, and shift leaves 5.97 ns
   * - ``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize``,
       ``ahb_htrans[0]``, ``ahb_hwdata[15]``, ``ahb_hwdata[31:22]``,
       ``pq_req[7]``, ``pq_req[31:28]``, bit 0 of each lane's
       ``rt_event``, ``ahb_hresp``
     - none
     - read by no register, or tied

Check
~~~~~

``make check-port-distance`` runs ``scripts/port_distance.py`` with these
bars on the layout's placed DEF (``wrc_placed.def``), before the clock tree
and hold repair add buffers that lengthen the traces. It fails on any
register beyond its bar and on any checked port without a register within
four gates, and ``make check-port-distance-bad`` shows it refusing a
register moved 200 um from its pin. On release 2.0's placed DEF it fails
at 376 of the 539 checked ports: 615 registers lie beyond 18 um, up to
174.3 um (``ahb_hrdata[26]``), and ``ahb_haddr[5]`` has no register within
four gates (``make check-port-distance`` on the release run's placed DEF,
commit a12884e). The next base layout is done when the check passes on
its placed DEF; the check then joins the project's own checks.
