Speed grade 2.0: trial and layout runs at 1.0 GHz
=================================================

These runs take release 1.1's function to a fabric clock of 1.000 ns in
release 1.0's outline and pins (``doc/plan-2.0.rst``). Each ran the release
flow from synthesis to GDS with 8 threads in a build folder of its own. The
flow's figures are its own extraction with 5% OCV and propagated clocks
(``flow/path_classes.tcl``, ``make path-classes``); sign-off figures come
from ``signoff run --only`` on the same folder.

F1: the 1.1 RTL unchanged
-------------------------

The sources of commit fb6fa30 (release 1.1 folded in), with the period
(1,000 ps), the fclk-tck crossing bound (1,000 ps) and the scan ports'
budget (40%, now 400 ps) moved to the new clock and nothing else changed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func and bist at SS
     - source
   * - synthesis
     - missed by 17 ps (estimate of the layout)
     - synthesis log, FLOW-040
   * - detailed placement, after repair
     - +49.0 ps, no endpoint below 0
     - ``make path-classes``, ideal clocks
   * - final layout
     - +3.9 ps; 139 endpoints (func 141) within 40 ps
     - ``make path-classes``, flow extraction
   * - final layout, sign-off extraction
     - +8.1 ps setup at SS; hold +12.1 ps at FF; shift +247.2 ps
     - ``signoff run --only slack,clocks,electrical,sdc``

The classes within 40 ps are in ``doc/plan-2.0.rst`` (Trial). Every class
below 30 ps starts at a north-edge input and ends in the intake: the
handshake ``ld_valid && ld_ready`` into 144 load enables of ``port_desc``
and ``port_select`` (79 endpoints, +7.9 ps, 10 levels, 306.1 ps of cells
and 11.1 ps of wire), and the context field ``ld_desc[3:0]`` into the room
check, the stored priorities and the block flags (+3.9 to +22.8 ps, 8 to 10
levels). The victim and preemption classes follow at about +31 ps, 20 to
24 levels from flop to flop.

Release 1.0's ``bist`` table had ``scan_en`` into the TAP's scan enables at
+53.6 ps over 15 levels. In F1 that path is at +144.5 ps at SS in sign-off:
repair at the new clock put 6 levels of SLVT inverters and buffers on it
(152.6 ps from the pin to ``u_tap.u_status_sync.first_stage[6]/SE``), so it
left the list.

The layout passed the slack and electrical checks of sign-off as it stood,
by 8.1 ps. That run's clocks and sdc checks gave no result: a later make in
the same folder rebuilt it with the next RTL while they ran, so the run was
stopped, and only the slack and electrical figures, written before the
rebuild, are used here.

F2: change C1 and the spare cells
---------------------------------

Commit 82e9e53: C1 (the intake port register loads whenever ``ld_ready`` is
high) and the first spare cells (370 cells in 10 clusters, one tie cell a
cluster). Synthesis estimated a miss of 6 ps against 17 ps in F1.

.. list-table:: Worst setup classes after routing, flow extraction, SS
   :header-rows: 1

   * - class
     - F1 (ps)
     - F2 (ps)
   * - ``ld_valid`` to ``u_intake.stored_priority``
     - +3.9
     - above +40
   * - ``ld_desc`` to ``u_intake.blocked``
     - +5.7
     - +37.6
   * - ``ld_valid`` to ``u_intake.port_desc``
     - +7.9
     - gone (the enable is ``ld_ready``)
   * - ``u_preempt.lane_cu`` to ``u_preempt.choice_entry``
     - above +40
     - +30.2
   * - wave table read data to ``u_victim`` list entries
     - +32.2
     - +31.7
   * - worst of func and bist
     - +3.9
     - +30.2

With the 144 enables gone, the repair no longer shares the pin's drive, and
every north-input class moved above +37 ps. The worst paths are now the
victim and preemption logic, flop to flop. Spare cells: 370 (40 flops)
placed and legalized, none in a chain (``check-floorplan``: 9,272 scan flops
chained, 40 spare flops outside); SLVT 4.6% of 67,574 cells, spares apart.

The bench passes on the C1 RTL (16 of 16 runs). The assertion of C1 was
seen to fail once on a bad input: a copy of the RTL whose ``ld_ready``
ignores the queue room (``ld_ready <= !launch_hold``) fails it in the
workload, registers, limits and random runs
(``wrc_intake.sv:155: Assertion failed in wrc_tb.dut.u_intake``).

A sign-off run of the next form of this layout (ties of at most 12 pins,
470 spares) failed ``frozen``: the pin placer had placed the pins for the
2.0 netlist, so 452 pins had moved and 394 had another neighbour on their
edge (``fail pins: 452 changes: ahb_haddr[10] (was M4 0.0 88.032 0.084
88.056, is M4 0.0 85.632 0.084 85.656) ...``). The checks that had ended by
then (placement, size, structure, design, grid, equiv, lvs, rtl) passed;
the run was stopped there.

F3: release 1.0's pins
----------------------

Commit 2883bf1 with the margin of the next commit left out: the pin stage
places the 674 signal pins from ``flow/pins_release_1.0.tcl``, a list that
``scripts/pin_places.py`` writes from release 1.0's final DEF. Sign-off's
``frozen`` then passed (4 of 4: ports, pins, pin order, outline), and so did
placement, size, structure, design, grid, equiv and lvs, before the run was
stopped for F4.

The pins that the placer had chosen for the 2.0 netlist had suited it
better. With release 1.0's, the worst routed path fell to +8.0 ps in the
flow's view (``u_preempt.lane_cu`` into ``u_preempt.choice_entry``, 19
levels, 14 endpoints), and the bist view had ``ld_desc`` into
``u_intake.port_writable`` at +11.6 ps; 126 endpoints were within 40 ps.
The same RTL had given +30.2 ps in F2, so the repair, which stopped at 0 ps
of its own estimate, left sign-off a margin that moved by 20 ps from one
layout to the next.

F4: repair keeps 20 ps
----------------------

Commit 99b3fab: the flow's repair at placement, after the tree and at
global route keeps 20 ps of setup in hand (``setup_margin`` in
``flow/settings.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - F3
     - F4
   * - worst setup after routing, func and bist, flow extraction (ps)
     - +8.0
     - +54.4
   * - endpoints within 40 ps
     - 126
     - 0
   * - hold after routing, flow (ps)
     - +12.4
     - +12.5
   * - fclk arrival spread at SS, no derates (``make clock-spread``, ps)
     - 18.7
     - 24.0
   * - cells without spares (final netlist)
     - 67,522
     - 68,931
   * - SLVT share, spares apart
     - 4.8%
     - 6.9%

F4 costs 1,409 cells and 2.1 points of SLVT for 46 ps of setup.

Sign-off of F4 (``make signoff`` on its folder) passed setup by +61.9 ps at
SS, and the clock skew at 26.3 ps, the port registers at 16.2 ps, clocks,
gatesim, drc, mutants and the rest, but failed two items:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  goals        10 of 11 items passed
           fail hold_slack_ns: 0.009318 (at least 0.01)

Setup repair had rebuffered the ``rst_n`` net after ``buffer_ports``, so the
port drove the reset synchronizer's RESETN pin beside a buffer. And the
worst hold path at FF, ``scan_in[34]`` into the SI pin of a lane flop, read
+9.3 ps in sign-off against +12.5 ps in the flow: an input port is timed
from the register nearest the mean clock arrival, and the two extractions
picked registers whose arrivals differ by about 3 ps.

F5: port nets kept, hold to 15 ps
---------------------------------

Commit 09ed7e9: the port nets are dont_touch from ``buffer_ports`` on, and
the fix-up stage after routing repairs hold to 15 ps (``eco_hold_margin``).
Its sign-off passed every check but ``rebuilt`` and ``record``, which had no
views and no rows of release 2.0 yet: setup +49.5 ps at SS, hold +14.8 ps
at FF, clock skew 22.6 ps, port registers 13.7 ps, clock pin slew 29.9 ps
at TT, IR drop 1.58%, 69,606 placed cells, SLVT 6.0% of the cells without
the spares. The release run rebuilt this layout byte for byte
(:doc:`release-2.0`).

The SLVT share fell from 11.4% in release 1.1 to 6.0%, against a budget of
32%. Repair chose SLVT where a path needed it (the north inputs and the
``scan_en`` tree among them) and met every path with 20 ps in hand, so no
step forced more; more SLVT would buy setup that the release does not need
at the cost of leakage.

Idle power with a changing descriptor bus
-----------------------------------------

C1 makes the port register follow ``ld_desc`` in idle when the sender
changes it while ``ld_valid`` is low (review row G5). ``make
idle-power-noise`` runs the bench's idle test again with a new random word
on ``ld_desc`` in every such cycle and measures it against the same
full-load window. On F4's layout (rebuilt from commit 99b3fab in a second
folder, the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - corner
     - idle, ``ld_desc`` held
     - idle, ``ld_desc`` changing
     - full load
   * - SS
     - 9.8% (2.103 mW)
     - 13.6% (2.919 mW)
     - 21.410 mW
   * - TT
     - 6.2% (1.581 mW)
     - 10.2% (2.604 mW)
     - 25.560 mW

Nearly all of the rise is combinational power behind the port register (the
write-data muxes and hold buffers), 0.65 to 1.38 mW at SS; the clock power
does not change. Both stay inside the 15% limit at SS, which is judged with
the bus held.
