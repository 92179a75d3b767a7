Runs
====

Every run of the layout flow that decided something, with the commit of the
RTL and scripts it ran on. Up to placement, slack is at the slow corner (SS,
0.63 V, 100 C) with the flow's repair constraints, ideal clocks and
placement-estimated wires, so it is an estimate. Cells count every placed
instance except taps and tie cells; area is the standard cells and macros.

Runs that reached routing give the sign-off command's figures where one ran
on them: setup at SS and hold at FF, each the worst of the three modes, on
extracted parasitics. DRC there is the router checker's marker count in
sign-off. Without a sign-off run the figures are the flow's own, at the stage
named. The RTL of the routed runs up to R14 is that of be85274 with the
changes then in the work tree; the later runs name their own commit. Runs
F1 to F4 are those of release 2.0 at 1.000 ns (``runs/speed-2.0.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - P1
     - RTL before 3456ece
     - detailed placement
     - -7,011.6
     - -14,076
     - not run
     - not run
     - not run
     - 53,598 (synthesis)
     - 12,038
     - :doc:`place-01-reset-bound`
   * - P2
     - RTL before 3456ece
     - detailed placement
     - +37.6
     - 0
     - not run
     - not run
     - not run
     - 53,598 (synthesis)
     - 12,038
     - :doc:`place-01-reset-bound`
   * - P3
     - 3456ece
     - detailed placement
     - +58.9
     - 0
     - not run
     - not run
     - not run
     - 60,334
     - 13,967
     - :doc:`place-02-ports-and-flops`
   * - P4
     - c545c8d
     - detailed placement
     - +65.4
     - 0
     - not run
     - not run
     - not run
     - 58,761
     - 13,721
     - :doc:`place-02-ports-and-flops`
   * - S1
     - be85274
     - scan chains, detailed placement
     - +56.7
     - 0
     - not run
     - not run
     - not run
     - 59,202
     - 13,340
     - :doc:`scan-01-chains`
   * - R1
     - be85274, work tree
     - detailed route, stopped at 647 markers
     - +15.7 (global route)
     - 0
     - +10.2 (global route)
     - 0
     - 647
     - not kept
     - not kept
     - :doc:`route-01-intake-pin-access`
   * - R4
     - be85274, work tree
     - GDS, sign-off SO1
     - +25.0
     - 0
     - +6.9
     - 0
     - 769
     - 67,258
     - 13,870
     - :doc:`signoff-01-first-runs`
   * - R5
     - be85274, work tree
     - final reports (flow)
     - +25.5
     - 0
     - +6.2
     - 0
     - 0
     - not kept
     - not kept
     - :doc:`route-01-intake-pin-access`
   * - R6
     - be85274, work tree
     - GDS, sign-off SO2
     - +15.7
     - 0
     - +3.9
     - 0
     - 0
     - 64,306
     - 13,634
     - :doc:`signoff-01-first-runs`
   * - R7
     - 98c8925 (RTL), 7027ecf
     - GDS, sign-off SO3
     - +15.7
     - 0
     - +3.9
     - 0
     - 0
     - 65,586 (sign-off's count, tie cells in)
     - 13,634
     - :doc:`signoff-02-pass`
   * - R8
     - f414148, ECO stage of 6452a3e
     - GDS, sign-off slack only
     - +14.2
     - 0
     - +12.8
     - 0
     - 0
     - not read
     - not read
     - :doc:`closure-01-hold-and-skew`
   * - R9
     - R8 with a 15 ps skew limit
     - GDS, sign-off slack only
     - +30.3
     - 0
     - +12.0
     - 0
     - 0
     - not read
     - not read
     - :doc:`closure-01-hold-and-skew`
   * - R10
     - R9, clusters of 16 within 20 um
     - ECO stage (flow)
     - +43.7
     - 0
     - +12.1
     - 0
     - 0
     - not read
     - not read
     - :doc:`closure-01-hold-and-skew`
   * - R11
     - R9, clock slew aim 50 ps
     - ECO stage (flow)
     - +42.5
     - 0
     - +12.1
     - 0
     - 0
     - not read
     - not read
     - :doc:`closure-01-hold-and-skew`
   * - R12
     - R9, clock nets on M4 to M7
     - ECO stage (flow)
     - +29.7
     - 0
     - +12.5
     - 0
     - 0
     - not read
     - not read
     - :doc:`closure-01-hold-and-skew`
   * - R13
     - R9, clock nets on M5 to M7
     - ECO stage (flow)
     - +30.1
     - 0
     - +12.3
     - 0
     - 0
     - not read
     - not read
     - :doc:`closure-01-hold-and-skew`
   * - R14
     - 9ac6d70 (RTL of 98c8925)
     - GDS, sign-off of release 1.0
     - +39.4
     - 0
     - +12.4
     - 0
     - 0
     - 66,968 (sign-off's count, tie cells in)
     - 13,798
     - :doc:`release-1.0`
   * - T1 to T7
     - ECO 1 on the layout of R14 (RTL of release 1.1 in
       ``eco/release-1.1.patch``)
     - ECO layout (flow), T6 and T7 also sign-off
     - -431.0 to +46.5
     - see record
     - +12.3 (flow, T4 not run to the end)
     - see record
     - 0 in T1, T2, T5 to T7; 86 and 89 in T3, T4
     - 68,275 in T7 (1,307 added)
     - see record
     - :doc:`eco-1`
   * - R15
     - f4ea638, ECO part at 272d2b9 (RTL of release 1.1)
     - GDS, sign-off of release 1.1 (R14 and ECO 1 from a clean checkout)
     - +37.1
     - 0
     - +12.4
     - 0
     - 0
     - 68,275 (sign-off's count)
     - 13,937
     - :doc:`release-1.1`
   * - F1
     - fb6fa30 with fclk at 1.000 ns (RTL of release 1.1)
     - GDS; sign-off slack, electrical
     - +8.1 (sign-off), +3.9 (flow)
     - 0
     - +12.1 (sign-off)
     - 0
     - not judged
     - see record
     - see record
     - :doc:`speed-2.0`
   * - F2
     - 82e9e53 (C1, 370 spare cells)
     - GDS, flow figures; a sign-off run of its next form failed frozen
     - +30.2 (flow)
     - 0
     - +11.9 (flow)
     - 0
     - not judged
     - 67,574 and 370 spares
     - see record
     - :doc:`speed-2.0`
   * - F3
     - 2883bf1 (release 1.0's pins, 470 spares)
     - GDS, flow figures; sign-off up to lvs
     - +8.0 (flow)
     - 0
     - +12.4 (flow)
     - 0
     - not judged
     - 67,522 and 470 spares
     - see record
     - :doc:`speed-2.0`
   * - F4
     - 99b3fab (repair keeps 20 ps)
     - GDS, flow figures
     - +54.4 (flow)
     - 0
     - +12.5 (flow)
     - 0
     - not judged
     - 68,931 and 470 spares
     - see record
     - :doc:`speed-2.0`
   * - F5
     - 09ed7e9 (port nets kept, hold to 15 ps)
     - GDS, sign-off (all but rebuilt and record, which had no views and
       rows yet)
     - +49.5
     - 0
     - +14.8
     - 0
     - 0
     - 69,606 (sign-off's count, 470 spares in)
     - 14,034
     - :doc:`speed-2.0`
   * - R16
     - 62963a8 (release 2.0, layout of F5 byte for byte)
     - GDS, sign-off of release 2.0 from a clean checkout
     - +49.5
     - 0
     - +14.8
     - 0
     - 0
     - 69,606 (sign-off's count)
     - 14,034
     - :doc:`release-2.0`
   * - E2-T1 to T7
     - ECO 2 trials on a copy of R16's database (T7: patch of 452a3a3)
     - metal-only change, final reports
     - +36.1 (flow's own, T7)
     - 0
     - +15.1 (flow's own)
     - 0
     - 0
     - 69,606, no cell added or moved
     - 14,034
     - :doc:`eco-2`
   * - R17
     - cc95842 (release 2.1, ECO 2 on R16 rebuilt from 62963a8)
     - metal-only change, sign-off of release 2.1 from a clean checkout
     - +47.6
     - 0
     - +14.8
     - 0
     - 0
     - 69,606 (sign-off's count)
     - 14,034
     - :doc:`release-2.1`
   * - R18
     - 8e6b0ee (R17's layout, select flops timed)
     - sign-off of release 2.1 with the release bars from a clean checkout
     - +47.6
     - 0
     - +14.8
     - 0
     - 0
     - 69,606 (sign-off's count)
     - 14,034
     - :doc:`signoff-03-bist-selects`
   * - wrc20 T1 to T8
     - 20-CU floorplan trials (T8: 9881c11)
     - final reports of the flow
     - +60.8 (flow's own, T8)
     - 0
     - +9.9 (flow's own, after the clock tree)
     - 0
     - 0 (T6 to T8)
     - 83,696 (T8, placed)
     - 14,119 (synthesis)
     - :doc:`wrc20-floorplan-01`
   * - wrc20 R1
     - c96119c (wrc20 release 1.0)
     - sign-off of wrc20 release 1.0 from a clean checkout
     - +53.0
     - 0
     - +14.5
     - 0
     - 0
     - 81,244 (sign-off's count)
     - 16,263
     - :doc:`wrc20-release-1.0` (first run)
   * - wrc20 R2
     - aa10be2 (wrc20 release 1.0)
     - sign-off of wrc20 release 1.0 from a clean checkout, with the padded
       preemption reads
     - +42.2
     - 0
     - +11.8
     - 0
     - 0
     - 80,002 (sign-off's count)
     - 16,154
     - :doc:`wrc20-release-1.0`
   * - wrc20 R3
     - 8e6b0ee (R2's layout, select flops timed)
     - sign-off of wrc20 release 1.0 with the release bars from a clean
       checkout
     - +42.2
     - 0
     - +11.8
     - 0
     - 0
     - 80,002 (sign-off's count)
     - 16,154
     - :doc:`signoff-03-bist-selects`

Sign-off constraints
--------------------

:doc:`signoff-03-bist-selects` removes the case analysis on the BIST select
flops from modes func and bist (commit 8e6b0ee), which had left every path
from those flops into the macros untimed in sign-off, and adds
``check-bist-selects``. Both delivered layouts, unchanged, pass sign-off
with the release bars under the new constraints: every select path is
timed, the worst at +22.5 ps of hold at FF (wrc20), and setup and hold of
the blocks read as before.

Report sessions
---------------

:doc:`timing-01-own-and-signoff` compares the package's timing reports with
sign-off on the release 2.0 layout (R16). The reports read func setup at SS
at +43.8 ps against sign-off's +49.5 ps, all of it at the preemption choice
registers. The clock paths, the pessimism credit, the derates and the
parasitics were the same in both. The cause was the layout tool's timing of
gate inputs tied to one net as switching together, which slowed two OA33x
gates of the choice logic by 19 and 23 ps. With that model off in the report
sessions (``tools/report_timer.tcl``), the choice registers agree with
sign-off within 0.2 ps and func setup at SS reads +50.7 ps, 1.2 ps above
sign-off because of the register that the port delays count from. The layout
is unchanged.

Equivalence runs
----------------

:doc:`wrc20-equivalence-01` finds why the equivalence of wrc20 with its RTL
gave no answer on the release build of c96119c: the final netlist equals the
synthesis netlist register by register (7 s), and the synthesis netlist
equals the RTL once undefined values may take any value (27 s). Five reads of
the preemption controller, and a sixth found after the first fix, could pass
the end of a 20-entry array. Padded reads make the proof pass in 24 s, and the
16-CU synthesis still equals release 2.1's RTL.
