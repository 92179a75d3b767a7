wrc20 floorplan 01: outline, macro rows, pins and port fences
=============================================================

The 20-CU block ``wrc20`` is the unchanged core (``u_core``) at
``NUM_CU`` = 20 with 22 register files: 12 ``fakeregfile_128x64`` (four
intake, four charge and four release banks) and 10 ``fakeregfile_64x64``
(the wave table). Its floorplan is in ``flow/wrc20/``: settings, outline and
macro rows (``floorplan.tcl``), pins (``pins.tcl``) and a new step before
global placement that fences the port registers at their pins
(``port_regions.tcl``). This record gives the floorplan first, then the
trial layouts T1 to T8 that shaped it.

Floorplan
---------

Outline
~~~~~~~

Until the RTL freeze the floorplan stage derives the outline from the
netlist it reads, as release 1.0 did before its own freeze: a 2:1 die whose
core, inside a 1.08 um margin, holds cells and macros at 52%, the height
snapped to four rows. Synthesis of this tree (``make BLOCK=wrc20 synth``,
63,728 cells, 10,275 registers) gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - standard cells from synthesis
     - 8,407.5 um2
   * - 12 x 128x64 (8.36 x 33.6) and 10 x 64x64 (8.36 x 28.0), LEF outlines
     - 5,711.6 um2
   * - core at 52% (die height 118.14 um before snapping)
     - 27,152 um2
   * - die, height snapped down to 109 x 1.08 um
     - 235.44 x 117.72 um
   * - core
     - 233.28 x 115.56 um, 26,957.8 um2
   * - starting utilization
     - 52.4%

Synthesis reports 14,003.0 um2 with the macros at their Liberty area
(5,595.5 um2); the floorplan counts their LEF outlines. After placement and
repair the legalizer reports 58.4 to 59.0% in the trials below, and 61.6%
in T8 after the clock tree, routing and the fix-up stage.

Macro rows
~~~~~~~~~~

Every macro stands upright in one of two rows, set in 10.8 um from the
north and south edges, in mirrored pairs whose M4 pin columns face a
channel of 9.7 to 10.2 um. Each pair puts its upright file with its pin
column 18 nm past an M5 track and mirrors the other on it, which is where
release 2.0's 128x64 files routed clean (``runs/route-01-intake-pin-access.rst``).

.. list-table:: Macro pairs, west to east (x in um)
   :header-rows: 1
   :widths: 10 40 25 25

   * - row
     - pair (mirrored, upright)
     - x
     - serves
   * - north
     - intake low0, high0
     - 16.74 to 43.62
     - contexts 0 to 7
   * - north
     - intake low1, high1
     - 75.06 to 101.94
     - contexts 8 to 15
   * - north
     - charge 0, 1
     - 133.38 to 160.26
     - tracker, lanes 0 and 1
   * - north
     - charge 2, 3
     - 191.70 to 218.58
     - tracker, lanes 2 and 3
   * - south
     - wave table 0, 1
     - 4.21 to 31.09
     - lane 0 (CUs 0 to 3)
   * - south
     - release 0, wave table 2
     - 37.48 to 64.36
     - lane 0; bank 2 holds CUs 4 and 5 of lanes 0 and 1
   * - south
     - release 1, wave table 3
     - 71.17 to 97.62
     - lane 1 (CUs 6, 7)
   * - south
     - wave table 4, 5
     - 104.44 to 130.89
     - lanes 1 and 2 (CUs 8 to 11)
   * - south
     - wave table 6, release 2
     - 137.70 to 164.58
     - lane 2 (CUs 12, 13)
   * - south
     - wave table 7, release 3
     - 170.96 to 197.85
     - lane 3; bank 7 holds CUs 14 and 15 of lanes 2 and 3
   * - south
     - wave table 8, 9
     - 204.23 to 231.11
     - lane 3 (CUs 16 to 19)

The north row holds four pairs at eighths of the core width, as in ``wrc``:
the intake pairs in the west half under the ``ld_`` pins, the charge pairs in
the east half under the ``pq_`` pins, 15.7 um from the ends and 31.4 um
apart. The gap in the middle takes the root clock gates and lets the tracker
reach the north band. The south row holds seven pairs at fourteenths of the
core width, 6.4 to 6.8 um apart and 3.1 and 3.3 um from the ends. A lane serves five CUs and a wave table bank two,
so banks 2 and 7 stand on the lane borders and the middle pair holds bank 4
of lane 1 and bank 5 of lane 2. The band between each row and its edge is
11.7 um (north) and 11.9 um (south) deep and holds the port registers. The
middle band between the rows is 26.9 um high over the release banks and
32.5 um over the wave table banks.

Units
~~~~~

The placer puts each unit by its connections; the table gives where its
registers landed in the layout of commit 9881c11 (T8, 10th to 90th
percentile and median, from the placed DEF). They follow the data flow:
descriptors come in over the intake, the tracker takes the middle of the
north half between the intake and the charge banks, each lane sits over its
own quarter of the south edge, the victim scanners beside their wave table
banks, and the launch and save commands leave from the middle of the south
edge.

.. list-table:: Registers by unit, T8 placed DEF (um)
   :header-rows: 1
   :widths: 34 12 27 27

   * - unit
     - registers
     - x, median
     - y, median
   * - intake (queues, pick, ``ld_`` port)
     - 767
     - 27 to 99, 47
     - 76 to 114, 104
   * - tracker (counters, fit, pick, charge)
     - 2,867
     - 61 to 197, 130
     - 64 to 110, 89
   * - lanes 0, 1, 2, 3
     - 622 each
     - medians 19, 56, 179, 215
     - 42 to 75, medians 54 to 57
   * - victim scanners and wave table write
     - 2,950
     - 18 to 212, 115
     - 6 to 67, 29
   * - preemption (``pq_``, ``sv_``)
     - 596
     - 84 to 182, 120
     - 4 to 90, 38
   * - launch (``lc_``)
     - 171
     - 92 to 145, 107
     - 3.5 (the ``lc_`` registers)
   * - AHB-Lite registers
     - 170
     - 3 to 146, 79
     - 47 to 101, 70
   * - TAP, BIST north, west, east
     - 98, 27, 26, 26
     - medians 29, 86, 16, 215
     - medians 86, 103, 61, 53

The root clock gates sit in one row at the north centre beside ``fclk``, as
in ``wrc``.

Pins
~~~~

Each interface's pins are spread evenly over its share of an edge in a fixed
order (``flow/wrc20/pins.tcl``). North and south pins are on M5, west pins on
M4.

.. list-table::
   :header-rows: 1
   :widths: 10 46 26 18

   * - edge
     - pins, in order
     - from, to (um)
     - pitch (um)
   * - north
     - ``ld_desc[127:0]``, ``ld_ready``, ``ld_valid``
     - 8.08 to 108.39
     - 0.77
   * - north
     - ``fclk``, ``rst_n``
     - 116.56, 118.91
     - 2.33
   * - north
     - ``pq_valid``, ``pq_ready``, ``pq_req[0:31]``
     - 127.05 to 187.70
     - 1.78
   * - south
     - each lane: ``rt_event`` low 12 bits, ``rt_valid``, ``rt_credit``,
       high 12 bits; lanes 0 to 3
     - 19.7 to 41.9, 66.4 to 87.4, 148.1 to 169.0, 193.5 to 215.7
     - 0.81 to 0.85
   * - south
     - ``lc_valid``, ``lc_cu``, ``lc_record``, ``lc_desc[0:127]``
     - 89.73 to 122.39
     - 0.23
   * - south
     - ``sv_cmd[0:31]``, ``sv_valid``, ``sv_ready``, ``sv_cmd[32:63]``
     - 124.72 to 145.71
     - 0.32
   * - west
     - ``scan_en``, then ``scan_in``/``scan_out`` pairs of chains 0 to 25
     - 3.39 to 42.68
     - 0.74
   * - west
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hwdata``,
       ``ahb_haddr[7:0]``, the transfer controls, ``ahb_haddr[15:8]``
     - 46.15 to 70.42
     - 0.25
   * - west
     - ``tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, chain 51
     - 72.73 to 77.35
     - 0.66
   * - west
     - chains 26 to 50
     - 79.66 to 114.33
     - 0.69

The order keeps the pins that share registers together. ``ld_valid`` and the
context and priority bits (``ld_desc[7:0]``) load the per-context block
flags, stored priorities and port select, so they stand at the east end of
the ``ld_`` span, towards the intake's pick and the tracker. Each lane's
``rt_valid`` enables all 24 event registers of the lane, so it stands in the
middle of the lane's pins, as does ``sv_ready``, which holds the whole save
command. The AHB-Lite transfer controls reach the address registers and sit
amid the address bits. The 97 AHB-Lite pins take 24 um of the west edge, so
that every one is within the bar of the registers it shares.

Port fences
~~~~~~~~~~~

The step after the scan swap (``make BLOCK=wrc20 port-regions``) traces each
``ld_``, ``pq_``, ``lc_``, ``sv_``, ``rt_``, ``ahb_`` and ``tap_`` pin through
at most four gates to its first registers, as the distance check does, and
fences them in the rows next to their pins. Each interface (each lane on the
south edge) is cut into equal runs, and each run's fence covers its stretch
of the edge, 3.24 um deep or deeper where its registers would fill more than
half of it. An interface gets more, shorter runs until every fence keeps its
registers within 17 um of every pin of its run (the 18 um bar less 1 um).
A register reached from several pins goes to the fence nearest the
farthest of them. In T8 the step made 37 fences, 1,148 um2 in all, for 633
registers, all but two 3.24 um deep; the intake's context fence holds 77
registers in 9.45 x 6.21 um. The placer and the legalizer kept every member
inside its fence (713 members after repair, which adds buffers to them) and
kept other cells out: 5 of the 83,696 placed cells stand in a fence.

Trials
------

T1 to T3 ran the stage scripts by hand with the layout tool, as the
Makefile's ``layout_stage`` rule does, before the ``BLOCK=wrc20`` rules
landed. T4 to T8 ran ``make BLOCK=wrc20 THREADS=8`` in build folders of
their own, T7 with ``FLOORPLAN_SCRIPT`` naming the floorplan script that
commit 9881c11 then took over. T1 to T3 timed gates with tied inputs by the
layout tool's joint model. From T4 on every stage times them one by one as
sign-off does (``tools/report_timer.tcl``), so T1 to T3 read somewhat more
pessimistic (``runs/timing-01-own-and-signoff.rst``).
Slack is setup at SS in ``func`` from ``flow/path_classes.tcl`` (5% OCV):
at placement with ideal clocks, at global route on its wires after its
repair, and on the final layout with the flow's extraction.

T1, fences and the 16-CU constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first fences cut each edge into runs across interfaces and placed a
register shared by several pins at the middle of their span. At global
placement two ports failed the bar: ``rt_event[43]`` to
``g_lane[1].u_lane.arrived_event[19]`` at 18.8 um, and ``sv_cmd[6]``, whose
register lay 4.4 um from the pin but five gates behind it. The placed
design read -7,105 ps, from the 16-CU constraints: they time chain 47 on
``tck``, which in wrc20 is a fabric chain, and their BIST select pattern
matched nothing under ``u_core``. The clock tree stage spent its repair on
that path and was stopped. T2 and T3 ran the same scripts with a copy of the
constraints that names chain 51 and the prefix, as the block's own
constraints (``constraints/wrc20_base.sdc``) now do.

T2 and T3: runs per interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In T2 the two failures stayed: lane 1's pins (21 um) fell into two runs cut
at a place that had nothing to do with the lane, so a register of
``rt_event[43]`` and ``rt_valid[1]`` went to the fence of the other half.
``sv_cmd[8]`` now sat five gates behind its register, because the CU and
record fields of the save command also feed the save tracking and repair
buffers that net. T3 cut each interface into equal runs of its own, and the
distance check traces ``sv_cmd[9:0]`` through eight gates with that reason
in ``flow/wrc20/port_distance.toml``. The placed DEF passed: 543 ports within
the bar, the farthest register 17.2 um away.

T3 was routed to the end. Its final DEF failed the check at 85 inputs
(``ld_desc``, ``pq_req``, ``rt_event``) with no register within four gates:

.. code-block:: text

   rt_event[60] ... arrived_event[12] via input13035 (BUFx2) _078689_ (AO32x1)
       hold30903 (BUFx2) hold30904 (BUFx4) hold33732 (BUFx4)

An input may change at the mean clock arrival of the port registers, so a
register at its pin needs hold buffers. The check now traces the inputs
through six gates, with that reason. At six gates it found three block
flags 18.1 to 18.6 um from ``ld_valid``: their fence, 5.94 um deep over
12.5 um, reached 19.5 um. The runs are now shortened until each fence keeps
its registers within 17 um (commit 1f74032).

T4 to T8: the north row and the pin phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T4 (commit a727499, ``make BLOCK=wrc20 global-route``, then ``final``) had
the north pairs at eighths of the width, as in ``wrc``. Placement and global
route met timing and the port checks passed, but detailed routing left 313
markers, 175 of them shorts and 268 on M6, over and beside the inner intake
and charge pairs, and 774 after the fix-up stage:

.. code-block:: text

   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill,
     up to 138% near (151.6, 86.6) um.
   [INFO DRT-0199]   Number of violations = 313.

We took the tracker's wires across the inner pairs for the cause, since only
31 um of the north row are free in the middle. T5 moved the pairs to the
row's ends (10.8 um in, 10.8 um apart) and opened 83 um in the middle.
Global route improved (4.5% of the die above 100%, no spot above 121%), but
detailed routing left 1,708 markers, 1,400 of them on M4 in the pin columns
of the north files. The new centres had put the upright 128x64 files 0, 30,
36 and 42 nm past an M5 track instead of the 18 nm at which release 2.0's
files routed clean, the fault of ``runs/route-01-intake-pin-access.rst``. The
release 1.0 script aligns only the mirrored file, to its upright partner,
and the upright files had been on 18 nm in ``wrc`` and in T4's north row by
the arithmetic of the eighths alone. T4's upright release banks 2 and 3 were
not (0 and 8 nm).

Each pair now places its upright file with its pin column 18 nm past a
track, within four sites of its place, and mirrors the other on it (commit
dd89552). With the open middle (T6) the route came clean, with the eighths
(T7) too:

.. code-block:: text

   T6 [INFO GRT-9011] Tightest area (156.2, 19.4) (158.5, 21.7) um: 121% of what
        detailed routing can fill; 4.4% of the die is above 100%.
   T7 [INFO GRT-9011] Tightest area (197.2, 75.2) (199.5, 77.5) um: 123% of what
        detailed routing can fill; 8.0% of the die is above 100%.
   T6, T7 [INFO DRT-0199]   Number of violations = 0.
          detailed route: 0 markers left

T7 differs from T4 only by up to four sites in the places of the south row
files, yet T4's markers were in the north row. So the phase of the release
banks did not make them directly, and what did is not established; a
placement of this size changes as a whole with any change of its macros (T4
read +13.7 ps placed, T7 -30.2 ps). T7 met timing with more in hand after
the clock tree than T6 (+43.4 against +9.9 ps at global route, +60.8 against
+26.5 ps after the fix-up stage). With the open middle the tracker's
counters had gathered at the charge banks (median x 172 um) and left the
middle to the victim scanners, and the AHB-Lite read wires grew to 103 ps.
So the north row went back to eighths (commit 9881c11), and T8, ``make
BLOCK=wrc20 final`` at that commit in ``build/wrc20/flow``, rebuilt T7's
placed DEF byte for byte and its figures exactly. The same target at commit
de24409 rebuilt T8's placed and final DEFs byte for byte.

.. list-table:: Figures of the trials (slack in ps, setup at SS, func)
   :header-rows: 1

   * - trial
     - T2
     - T3
     - T4
     - T5
     - T6
     - T7, T8
   * - north row
     - eighths
     - eighths
     - eighths
     - ends
     - ends, phase rule
     - eighths, phase rule
   * - placed utilization (legalizer)
     - 58.9%
     - 58.8%
     - 58.5%
     - 58.7%
     - 58.4%
     - 59.0%
   * - worst slack, placed
     - -6.8
     - -4.0
     - +13.7
     - -2.9
     - +6.9
     - -30.2
   * - after the clock tree and its repair (flow), setup / hold
     - +9.4 / +10.0
     - +22.7 / +10.0
     - +20.2 / +10.0
     - -0.3 / +10.0
     - +5.5 / +10.0
     - +20.7 / +9.9
   * - global route, before / after its repair (flow)
     - -109.2 / +43.0
     - -104.5 / +36.3
     - -122.2 / +45.6
     - -23.0 / +34.3
     - -38.9 / +23.3
     - -158.1 / +43.7
   * - worst slack, global route
     - +50.7
     - +31.9
     - +36.4
     - +32.7
     - +9.9
     - +43.4
   * - global route overflow; die above 100%, hottest spot
     - 0; 8%, 139%
     - 0; 7.8%, 138%
     - 0; 7.9%, 138%
     - 0; 4.5%, 121%
     - 0; 4.4%, 121%
     - 0; 8.0%, 134%
   * - detailed route markers, then after the fix-up stage
     - not run
     - 269, 506
     - 313, 774
     - 1,708, 1,934
     - 0, 0
     - 0, 0
   * - fix-up stage, setup / hold after (flow)
     - not run
     - +53.5 / +15.0
     - +43.5 / +15.7
     - +33.3 / +15.4
     - +26.5 / +14.7
     - +60.8 / +15.7
   * - worst slack, final
     - not run
     - +54.2
     - +36.5
     - not read
     - +26.5
     - +60.8
   * - port distance, placed DEF (farthest)
     - 2 failures
     - pass (17.2 um)
     - pass (15.6 um)
     - pass (15.9 um)
     - pass (15.9 um)
     - pass (15.9 um)
   * - port distance, final DEF
     - not run
     - 85 failures (4 gates)
     - pass (15.8 um)
     - not read
     - pass (15.9 um)
     - pass (15.8 um)

T1 is left out: it was placed only.

Paths by class
--------------

T8 (commit 9881c11), placed with ideal clocks, endpoints within 40 ps of
failing, ``func`` (``bist`` has the same rows). Placement repairs to its own
estimate with 20 ps in hand, so four classes read below zero here and are
met after the clock tree:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst
     - levels
     - cell / wire
   * - ``u_tracker.alloc_desc``
     - ``u_victim.g_list[*].second_entry``
     - 23
     - -30.2
     - 26
     - 851.5 / 41.7
   * - ``u_regs.address_q``
     - ``u_regs.hrdata_q``
     - 17
     - -8.3
     - 21
     - 809.3 / 69.4
   * - ``u_victim.g_list[*].first_entry``
     - ``u_preempt.lane_entry``
     - 86
     - -3.5
     - 27
     - 850.4 / 24.5
   * - ``u_tracker.alloc_desc``
     - ``u_victim.g_list[*].exactness``
     - 2
     - -1.8
     - 26
     - 845.1 / 29.1
   * - ``ld_desc``
     - ``u_intake.ld_ready``
     - 1
     - +2.3
     - 9
     - 333.3 / 22.1
   * - ``u_victim.g_list[*].first_entry``
     - ``u_preempt.lane_key``
     - 44
     - +3.1
     - 25
     - 816.9 / 35.6
   * - ``g_lane[*].u_lane.result_entry``
     - ``u_regs.hrdata_q``
     - 4
     - +3.3
     - 17
     - 812.5 / 53.8
   * - ``u_preempt.lane_cu``
     - ``u_preempt.choice_entry``, ``choice_cu``
     - 35
     - +9.5
     - 27, 29
     - 835.9 / 24.0
   * - ``u_intake.read_context``
     - ``u_tracker.free_registers``, ``free_scratch``, ``free_slots``
     - 100
     - +10.3
     - 31 to 35
     - 802.6 / 46.0

At global route, after its repair, no endpoint is within 40 ps. Within
80 ps (542 endpoints in 47 classes) the worst are the victim lists into the
preemption's lane entries and keys (+43.4 and +47.8 ps, 24 and 25 levels,
11 to 18 ps of wire), the waiting check (``u_intake.stored_priority`` to
``u_tracker.checking_need``, +47.0 ps), the preemption choice (+48.2 ps)
and the F stage (``u_intake.read_context`` to the free counters, +51.1 to
+53.6 ps, 25 to 29 levels, 35 to 48 ps of wire). On the final layout the
worst is +60.8 ps (victim lists to ``u_preempt.lane_key``, 24 levels), with
109 endpoints in 15 classes within 80 ps.

The worst placed class is the W stage's offer of each new record to its CU's
kept victim: from the tracker in the north half to the victim lists beside
the wave table banks in the south row, 41.7 ps of wire over 26 levels. The
tree and the repairs after it close it (+53.6 ps at global route, +76.5 ps
final), so it needs no change at this grade. If it must, registering the
offer for a cycle moves no launch; the kept victim then sees a new record a
cycle later, which the sweep rules would have to allow.

The F stage meets 1.000 ns in this floorplan. Its worst class starts at the
intake's read context and read data, not in the counters: +10.3 ps placed,
+51.1 ps at global route, +76.4 ps final. The counter loop itself
(``u_tracker.free_*`` to ``free_*``: the fit, the 20-way pick and its
fan-out) reads +33.7 ps placed in T8 (``free_registers[70]`` to
``free_registers[99]``, 910.4 ps arrival) and is not among the classes
within 80 ps at global route or on the final layout. So the level and the
fan-out that 20 CUs add stay within the 370 ps that ``doc/plan.rst`` left
for wire and placement, and the pick needs no RTL change at 1.000 ns.

The north inputs that pass many gates before a register are registered at
the pin. ``ld_valid`` reaches the block flags through 7 gates (input
buffer, AND2, AND3, AND2, INV, AO332, AND3, +91.6 ps placed in T8), and
``ld_desc[0]`` reaches ``u_intake.ld_ready`` through 9 (+31.9 ps placed in
T3, +2.3 ps in T8 and +65.2 ps at its global route). Their end registers, with
the stored priorities and the port select, are in the intake's context
fence, at most 15.9 um from ``ld_valid`` in T8. The logic between is what
the interface specification ties to the taking edge (Launch operation: a
descriptor taken at this edge is written next cycle only if its queue has
room), so it stays in the RTL.

Port registers
--------------

``make BLOCK=wrc20 check-port-distance`` on T8's placed DEF passes, and so
does the same check with ``PORT_CHECK_DEF`` on its final DEF:

.. code-block:: text

   interface dir ports registered registers  min um  max um  worst port and register
   ld        in    129        129       211     1.8    15.6  ld_valid to u_core.u_intake.blocked[0]$_SDFF_PP0_
   pq        in     33         32        33     3.9    13.8  pq_valid to u_core.u_preempt.request_taken$_SDFF_PP0_
   lc        out   139        139       139     1.8     8.6  lc_desc[7] to u_core.u_launch.lc_desc[7]$_SDFF_PP0_
   sv        in      1          1        66     2.2    14.9  sv_ready to u_core.u_preempt.sv_cmd[0]$_SDFFE_PP0P_
   sv        out    65         65        65     1.9    11.2  sv_cmd[25] to u_core.u_preempt.sv_cmd[25]$_SDFFE_PP0P_
   rt        in    100         96        96     2.0    15.8  rt_valid[3] to u_core.g_lane[3].u_lane.arrived_event[18]$_SDFFE_PP0P_
   rt        out     4          4         4     5.6    10.4  rt_credit[3] to u_core.g_lane[3].u_lane.rt_credit$_SDFF_PP0_
   ahb       in     63         39        41     2.5    12.0  ahb_hwdata[4] to u_core.u_regs.write_data_q[4]$_SDFFE_PP0P_
   ahb       out    34         33        33     2.5    14.0  ahb_hreadyout to u_core.u_regs.hreadyout_q$_SDFF_PP0_
   tap       in      2          2         8     5.4     7.5  tap_tdi to u_core.u_tap.data_shift_q[25]$_DFFE_PP_
   PASS port-distance: 543 ports within their bars, 139 excepted

.. list-table:: Farthest port register by interface, um
   :header-rows: 1

   * - interface
     - release 2.0, final
     - wrc20 T8, placed
     - wrc20 T8, final
   * - ``ld_`` in, out
     - 53.8, 16.1
     - 15.9, 6.0
     - 15.6, 6.1
   * - ``pq_`` in, out
     - 77.7, 14.6
     - 13.8, 5.7
     - 13.8, 5.7
   * - ``lc_`` out
     - 120.9
     - 8.6
     - 8.6
   * - ``sv_`` in, out
     - 35.9, 56.1
     - 15.0, 11.5
     - 14.9, 11.2
   * - ``rt_`` in, out
     - 85.2, 66.4
     - 15.7, 9.6
     - 15.8, 10.4
   * - ``ahb_`` in, out
     - 136.3, 174.3
     - 12.0, 14.2
     - 12.0, 14.0
   * - ``tap_`` in, out
     - 134.0, 84.5
     - 7.5, 4.2
     - 7.5, 4.2

Placed along three edges, the port registers still share the clock well:
on T8's final database at SS without derates (extraction of the flow,
``func``), the 622 fenced ``fclk`` registers see the clock between 234.6 and
251.1 ps, at most 10.0 ps from their mean of 241.1 ps, against sign-off's
5% of the period (50 ps). All ``fclk`` registers lie between 232.2 and
258.4 ps. This was read with a session like ``flow/clock_spread.tcl`` that
keeps the members of the port fences; it is not a committed report.

The release 2.0 column is from ``doc/integration.rst``. The exceptions of
``flow/wrc20/port_distance.toml`` are those of ``wrc``, except that
``pq_req[31:28]`` are now read (CUs 16 to 19). Its two longer traces are
``sv_cmd[9:0]`` (eight gates) and the inputs (six gates, for the hold
buffers). ``make BLOCK=wrc20 check-port-distance-bad`` refuses a copy of the
placed DEF with ``u_core.u_regs.address_q[1]`` moved 215 um, and a settings
file whose longer trace names no port fails too. ``check_floorplan.py``
passes T8's placed DEF (22 macros, 8 north and 14 south, 52 chains of at
most 200 flops) and refused a copy of T3's stitched DEF with an intake file
turned over, ``ld_valid`` on the south edge and the die 4.56 um wider
(aspect 2.039).

Spare cells
-----------

The flow places release 2.0's 470 spares in 10 clusters under the
``u_core`` prefix. We propose 564 in 12 clusters of 47 for wrc20. T8's final
DEF has 82,412 instances besides fillers and taps, against 69,626 in release
2.0's, and the same share (0.68%) is about 556 cells. Of the two added
clusters, one goes to the tracker (five instead of four), which grew most
with 20 CUs, and one to the victim and preemption logic in the middle of the
south half, where the worst classes are.

Not run or open
---------------

- No second draw of a trial (another seed). Between T4 and T7, whose macros
  differ by up to four sites in the south row, placed slack moved from
  +13.7 to -30.2 ps, so placed figures carry that much noise here.
- No sign-off run. ``check-floorplan-bad`` in the Makefile still edits the
  16-CU die (218.16 um) and makes no bad copy for wrc20, so the refusal above
  was run by hand. The chain map, scan shift and equivalence were not run on
  any trial.
- What made T4's M6 markers in the north row is not established (above).
- Scan: 10,173 fabric flops fill 51 chains to 200 with 27 to spare, so a
  netlist with more flops needs a 53rd chain.
- Hold after the fix-up stage reads 15.7 ps in T8; T6 ended at 14.7 ps,
  under the flow's own 15 ps.
- The outline is not frozen; the floorplan prints these figures from each
  netlist it reads.
