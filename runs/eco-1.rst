ECO 1: retire-event protocol errors on the release 1.0 layout
==============================================================

ECO 1 makes release 1.1 from the routed release 1.0 database, as planned in
``doc/eco-1.rst``. The release 1.0 layout is the one of ``runs/release-1.0.rst``
(run R14, DEF sha256 ``daece4a8...``); ``make`` rebuilds it unchanged before
the ECO starts from its ``6_2_final.odb``. The sign-off run of the ECO is
``make eco-signoff`` (``signoff/wrc-eco1.toml``, 4 jobs) on the build named
below; every figure in this record is from that run or from the flow's own
log of the same build, as marked.

Change
------

The patched RTL (``eco/release-1.1.patch``) adds the module
``wrc_event_check`` and small changes to the lanes, the register block and
the top (``doc/eco-1.rst``). Its synthesis with the release script gave the
netlist that ``eco/splice.py`` compared with the 1.0 final netlist
(``build/eco/splice.txt``):

.. list-table::
   :header-rows: 1

   * - splice figure
     - count
   * - new registers, copied with their fan-in cones
     - 85
   * - gates of those cones
     - 945
   * - gates of the edits of 1.0 logic (read data, ``STATUS`` bit 7,
       version, gate enable)
     - 88
   * - new nets
     - 1,121
   * - 1.0 nets that gain a load
     - 728
   * - 1.0 pins reconnected (25 ``hrdata_q`` D pins and the tracker gate's
       enable)
     - 26

The released layout (trial T7 below) added 1,307 cells that the 1.0 layout
lacks (``eco/added_cells.py`` on the two final DEFs, fillers left out): the
85 flops, 1,032 of the splice's gates, 112 buffers and 12 slew buffers of
the setup repair, and 66 hold buffers. The repair also resized or changed
the threshold of new cells; no 1.0 cell was touched, since all of them were
locked and marked untouchable. 1,134 filler cells are new, in the sites
that the new cells freed or took; the other fillers came back under their
own names and places.

The release 1.0 base has no spare cells, so every layer changed. A
metal-only change would have needed spare gates of about the cones' size
(1,032 gates here, mostly AND-OR cells and inverters) and 85 spare flops near
the tracker's clock leaves, placed and tied off before release 1.0 was
routed.

The splice taps registers of the lanes, the tracker's resident map (and 1.0
inverters on it), the register block and the reset synchronizer. It taps no
net of ``u_intake``, whose ``ld_valid`` paths make the worst-path tables of
release 1.0, and those paths are unchanged.

Layout trials
-------------

The plan's first logic read the resident map through the lanes' release
port, and that did not close. Each trial below ran ``eco/layout.tcl`` on the
same 1.0 database; the figures are the flow's own (extracted wires, worst of
SS, TT and FF) after its repair round, and the router's violations at the end.

.. list-table::
   :header-rows: 1

   * - trial
     - logic and layout
     - new flops
     - setup (ps)
     - hold (ps)
     - router violations
   * - T1
     - check on the release port (taken or held event, chosen by the
       compare with the waiting save), one stage
     - 41
     - -309.9
     - +12.3
     - 0
   * - T2
     - check on the taken registers, held event only compared, one stage
     - 25
     - -431.0
     - +12.3
     - 0
   * - T3
     - two stages: the check registered per lane with its fields, then the
       register
     - 77
     - -5.7
     - +12.3
     - 86
   * - T4
     - CU compared with each of the lane's CUs in place of a subtraction;
       new cells padded by two sites
     - 85
     - -68.9 (first round)
     - -5.9 (first round)
     - 89 (stopped)
   * - T5
     - new cells spread to at most 8 in any 5 x 5 um bin, edit gates at
       their flops, buffer-tree taps only for far roots
     - 85
     - +46.1
     - +12.3
     - 0
   * - T6
     - T5 with escaped names for the new flops, setup repaired before
       routing with 20 ps in hand, and the repair round also on the 1.0
       nets that the router moved
     - 85
     - +46.5
     - +12.3
     - 0
   * - T7
     - T6 with each new flop started at the driver of its nearest clock
       leaf
     - 85
     - +23.7
     - +12.3
     - 0

In T1 the worst path ran from ``u_preempt.sv_cmd[8]`` (the waiting save)
through the compare that decides between the taken and the held event, the
release port's CU and record, the 128-to-1 multiplexer and the lane priority
into ``u_event_check.lane_q[0]``: 1,530 ps of arrival against 1,251 ps
required at SS. In T2 the multiplexer started from the taken registers, but
the priority and field selection behind it still crossed the block from the
lanes to the register, 536 ps short before repair. Two stages took the
multiplexer and the field selection apart. In T3 and T4 the router left
violations in one spot, x 140 to 150 um and y 50 to 85 um, at the pins of
``u_tracker.g_charge[1]``: the mean placement had put the inner gates of the
four multiplexers together there, up to 85 new cells in 100 um2. Spreading
them ended that.

T5 passed the flow's own checks, and a sign-off run of it
(``signoff run signoff/wrc-eco1.toml``) found three faults that the flow does
not see. The new flops had been created with plain brackets in their names,
so the DEF carried ``u_event_check.event_context_q[13]$_SDFF_PP0_`` where
every 1.0 flop carries escaped brackets; sign-off's readers then lost the
connections of 252 nets to those pins (``parasitics``, ``power`` and ``ir``
could not run), and timed one scan link into a new flop at -4.1 ps of hold at
FF. The router had also moved 2,178 1.0 nets as neighbours, and one of them,
``_046150_`` from ``_091069_`` to ``_091338_``, went from 9.5 fF of wire to
19.9 fF, so its slew rose from 157 to 336 ps at SS, over the 320 ps limit.
And the setup repair after routing gave up at -181.8 ps in one run, since the
spread cells left the multiplexers' select lines on x1 gates over long wires.
T6 escapes the names, repairs setup on placement estimates before routing,
and lets the repair round buffer the moved 1.0 nets as well as the new ones.
The same sign-off run failed the plan's first bound on ``nets_rerouted``,
2,500, at 4,845: that bound counted the nets whose pins change and left out
the neighbours that the router moves. The plan now derives the bound with
them (5,000, ``doc/eco-1.rst``), which T7 meets with 4,911, by a small
margin.

T6 then passed every check of its sign-off run but the record, which had no
rows yet: setup +38.0 ps at SS, hold +12.4 ps at FF, 1,365 cells added and
4,802 nets rerouted. Its clocks passed too, but narrowly. The new flops sat
where their data put them, some tens of um from the nearest leaf buffer of
the tracker's gated clock, so ``u_event_check.event_cu_q[10]`` had 59.9 ps
of clock slew at TT against the 60 ps limit and its clock arrived 40 ps
after the mean at SS. That doubled the clock skew, from 26.0 to 50.8 ps.
T7 starts each new flop at the driver of its nearest leaf and lets the
cones settle around it. The flow's own worst clock pin slew at TT went from
34.6 ps in release 1.0 to 44.2 ps, and setup came down to +23.7 ps, since
some fields now travel farther to their flops. T7 is the released layout.

Sign-off of T7
--------------

The release run (``runs/release-1.1.rst``) built T7 from a clean checkout
and ran ``signoff/wrc-eco1.toml`` on it:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  frozen       5 of 5 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  rtl          6 of 6 items passed, 515 s
   PASS  electrical   19 of 19 items passed, 720 s
   PASS  slack        63 of 63 items passed, 724 s
   PASS  coverage     3 of 3 items passed, 813 s
   PASS  bench        16 of 16 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  clocks       24 of 24 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2105 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS wrc-eco1: 30 passed; not applicable: antenna, levels, faults, record

What the frozen check kept, against the release 1.0 final DEF: the ports,
the pin shapes, the pin order on each edge, the die and core outline, and
the place of every 1.0 cell (placement: 0 cells moved, 0 removed, 0
resized). The filler cells are physical and outside the check. The ECO's
goals:

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - figure
   * - ``cells_added``
     - at most 1,600
     - 1,307
   * - ``nets_rerouted``
     - at most 5,000
     - 4,911
   * - ``setup_slack_ns``
     - at least 0
     - +0.037144
   * - ``hold_slack_ns``
     - at least 0.010
     - +0.012405

Timing by mode and corner, sign-off's extraction, release 1.0 against
release 1.1, from the two sign-off runs of the release 1.1 run
(``runs/release-1.1.rst``; the figures ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of each report):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.0 (ps)
     - setup, 1.1 (ps)
     - hold, 1.0 (ps)
     - hold, 1.1 (ps)
   * - func
     - SS
     - +39.4
     - +37.1
     - +23.1
     - +26.2
   * - func
     - TT
     - +160.7
     - +159.0
     - +19.6
     - +19.6
   * - func
     - FF
     - +224.7
     - +223.0
     - +12.4
     - +12.4
   * - bist
     - SS
     - +39.4
     - +37.1
     - +23.1
     - +26.2
   * - bist
     - TT
     - +160.7
     - +159.0
     - +19.6
     - +19.6
   * - bist
     - FF
     - +224.7
     - +223.0
     - +12.4
     - +12.4
   * - shift
     - SS
     - +613.3
     - +601.5
     - +23.1
     - +26.2
   * - shift
     - TT
     - +725.2
     - +717.1
     - +19.6
     - +19.6
   * - shift
     - FF
     - +786.2
     - +780.0
     - +12.4
     - +12.4

Other figures of the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - clock skew (ps)
     - 26.0
     - 40.7
   * - worst clock pin slew at TT (ps)
     - 26.9
     - 42.5
   * - port registers from the mean arrival (ps)
     - 15.8
     - 30.1
   * - placed cells
     - 66,968
     - 68,275
   * - utilization
     - 60.5%
     - 61.1%
   * - registers
     - 9,191
     - 9,276
   * - wire length (um)
     - 529,691
     - 562,334
   * - vias
     - 700,972
     - 745,648
   * - power in the workload run at TT (mW)
     - 69.83
     - 69.93
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0

The port registers' spread from their mean clock arrival rose from 15.8 to
30.1 ps although ECO 1 touched no port register. The figure is the worst of
all modes, and it comes from ``bist``: there ``scan_en`` is free, so it
reaches the scan-enable pin of every scan flop, and all 9,178 scan flops
count as registers of that input port. The worst of them in release 1.1 was
ECO 1's ``u_event_check.record_q[3]``, clocked at 254.7 ps against a mean of
224.6 ps at SS (sign-off ``clocks``, ``port_skew/bist/SS/fclk``), one of the
new flops on a tracker leaf that the tree had not been balanced for. In
``func``, where ``scan_en`` is held, the figure counts the 707 real port
registers and was 9.9 ps. So the port figure follows the whole tree's skew
in this design.

Worst paths through the new logic
---------------------------------

From a timing session on T7's database with the flow's extraction, SS for
setup and FF for hold (``report_checks`` to the new registers, to the
edited read-data register and to the tracker gate's enable). The sign-off
run's worst paths of each mode are those of release 1.0 (``ld_valid`` into
the intake port register's enables, which the ECO left alone) unless the
table below is worse.

.. list-table::
   :header-rows: 1

   * - group
     - endpoint
     - slack (ps)
   * - new registers, setup SS
     - ``u_event_check.error_q[3]$_SDFF_PP0_/D``
     - +51.6
   * - new registers, setup SS
     - ``u_event_check.error_q[0]$_SDFF_PP0_/D``
     - +63.2
   * - new registers, setup SS
     - ``u_event_check.error_q[2]$_SDFF_PP0_/D``
     - +85.7
   * - new registers, setup SS
     - ``u_event_check.error_q[1]$_SDFF_PP0_/D``
     - +91.7
   * - new registers, setup SS
     - ``u_event_check.cu_q[3]$_SDFFE_PP0P_/D``
     - +145.8
   * - edited read data, setup SS
     - ``u_regs.hrdata_q[4]$_SDFF_PP0_/D``
     - +23.6
   * - edited read data, setup SS
     - ``u_regs.hrdata_q[10]$_SDFF_PP0_/D``
     - +24.1
   * - edited read data, setup SS
     - ``u_regs.hrdata_q[8]$_SDFF_PP0_/D``
     - +48.6
   * - edited read data, setup SS
     - ``u_regs.hrdata_q[28]$_SDFF_PP0_/D``
     - +52.6
   * - edited read data, setup SS
     - ``u_regs.hrdata_q[7]$_SDFF_PP0_/D``
     - +60.0
   * - gate enable
     - ``u_gate_tracker.u_icg/ENA``
     - +56.2
   * - new registers, hold FF
     - ``u_event_check.event_context_q[1]$_SDFF_PP0_/SI``
     - +15.2
   * - new registers, hold FF
     - ``u_event_check.event_record_q[6]$_SDFF_PP0_/SI``
     - +15.5
   * - new registers, hold FF
     - ``u_event_check.event_context_q[2]$_SDFF_PP0_/SI``
     - +16.0
   * - new registers, hold FF
     - ``u_event_check.event_cu_q[18]$_SDFF_PP0_/SI``
     - +17.8
   * - new registers, hold FF
     - ``u_event_check.event_cu_q[14]$_SDFF_PP0_/SI``
     - +18.1

The worst of them in full, with fanout, capacitance (fF), slew and delay (ps):

.. code-block:: text

   Startpoint: g_lane[3].u_lane.taken_record[1]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by fclk)
   Endpoint: u_event_check.error_q[3]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by fclk)
   Path Group: fclk
   Path Type: max
   Corner: SS
   Fanout    Cap   Slew  Delay   Time   Description
                           0.0    0.0   clock fclk (rise edge)
                         235.1  235.1   clock network delay (propagated)
                   29.7    0.0  235.1 ^ g_lane[3].u_lane.taken_record[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        1    0.7   23.7   61.2  296.3 v g_lane[3].u_lane.taken_record[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       11   21.0   63.3   39.4  335.7 v load_slew21003/Y (BUFx3_ASAP7_75t_SL)
       10   15.0  164.9  101.2  436.9 ^ eco1_g681/Y (INVx1_ASAP7_75t_SL)
        8   22.1  188.9  159.5  596.4 ^ eco1_g682/Y (AND4x2_ASAP7_75t_R)
        1    7.2  117.6  127.5  724.0 ^ eco1_g763/Y (AO32x1_ASAP7_75t_R)
        1   12.1  192.1  135.6  859.6 ^ eco1_g764/Y (AO221x1_ASAP7_75t_R)
        1    5.0   81.9  109.5  969.1 ^ eco1_g773/Y (OR5x1_ASAP7_75t_R)
        1    0.9   27.8   55.4 1024.5 ^ eco1_g774/Y (AO32x1_ASAP7_75t_R)
        1    2.2   42.0   58.9 1083.4 ^ eco1_g854/Y (AO221x1_ASAP7_75t_R)
        1    2.0   30.5   29.1 1112.5 v eco1_g855/Y (INVx1_ASAP7_75t_R)
        1    7.3   58.0   86.6 1199.1 v eco1_g870/Y (AO32x2_ASAP7_75t_R)
                   58.5    3.0 1202.1 v u_event_check.error_q[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                               1202.1   data arrival time
                        1066.7 1066.7   clock fclk (rise edge)
                         229.7 1296.4   clock network delay (propagated)
                         -32.0 1264.4   clock uncertainty
                           6.0 1270.4   clock reconvergence pessimism
                               1270.4 ^ u_event_check.error_q[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                         -16.6 1253.8   library setup time
                               1253.8   data required time
                               1253.8   data required time
                               -1202.1   data arrival time
                                 51.6   slack (MET)

IR drop and idle power
----------------------

Static IR drop in the sign-off run of T7 is 1.50% on ``VDD`` (10.5 mV, at
``u_tracker.g_charge[1]``) and 1.56% on ``VSS`` (10.9 mV, at
``u_wave_table.g_bank[7]``), against 1.50% and 1.55% in release 1.0; the
limit is 3%. ``check-idle-power`` on the ECO netlist with the sign-off
extraction gave 11.6% at SS (2.338 mW idle against 20.08 mW at full load)
and 6.7% at TT, against 11.8% and 6.8% in release 1.0; the limit is 15% at
SS. The new logic is clocked only in cycles with a taken event, a
registered error or a clear, so it adds to the full-load figure and hardly
to the idle one.

The other own checks on the ECO layout passed in the same run:
``check-scan-shift`` shifted all 48 chains of the ECO netlist (longest 200
flops), ``check-x-reset`` found no unknown control output after either reset
order on the synthesized and the final netlist, ``check-slvt`` counted 11.4%
SLVT cells (7,764 of 68,275), ``check-views`` passed on the release 1.1
views, ``check-floorplan`` passed its 21 items on the ECO DEF, and
``make eco-equiv`` proved the ECO's final netlist, scan chains included,
equal to the patched RTL (13 s). The same rule refuses that netlist against
the release 1.0 RTL (``make eco-equiv-bad``, NOT-EQUIVALENT after 361 s, run
on the working build of T5).
