wrc20 release 1.0
=================

wrc20 release 1.0 is ``wrc`` release 2.1's function at ``NUM_CU`` = 20, a
block of its own laid out from its RTL at a fabric clock of 1,000 MHz, with
22 register files, 52 scan chains and its port registers fenced at their
pins (``doc/plan-wrc20.rst``). The release run is a clean clone of c96119c
in an empty build folder. ``make signoff SIGNOFF_RECORD=--record`` built the
layout from the RTL with 8 layout threads (about 11 minutes), ran the
sign-off command with 8 jobs (41 minutes), the project's own
checks of wrc20 and the equivalence of the final netlist with the RTL, and
recorded the figures in ``runs/signoff.csv``, which the record commit
holds.

The final DEF of the run (sha256 ``d8d07faf...``, netlist ``2f6f1cd1...``)
is the one that the working build of the same sources had given, so the
committed ``views/wrc20-1.0`` (``rebuilt``, 13 of 13), the port tables of
``doc/integration.rst`` and the picture ``runs/wrc20-release-1.0.png``
describe the released layout.

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record (signoff/wrc20.toml)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 10 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  crossings    10 of 10 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 716 s
   PASS  lvs          7 of 7 items passed, 733 s
   PASS  bench        16 of 16 items passed, 826 s
   PASS  coverage     3 of 3 items passed, 1082 s
   PASS  slack        63 of 63 items passed, 1323 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  gatesim      24 of 24 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  mutants      2 of 2 items passed, 2094 s
   PASS  clocks       24 of 24 items passed, 2464 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wrc20: 29 passed; not applicable: frozen, antenna, levels, faults, record

   make BLOCK=wrc20 checks (same run)
   PASS check-scan-shift: four-state shift of all 52 chains at 100 MHz, scan_en high, ... 52 of 52 chains shift their length, longest 200 flops
   PASS check-x-reset: four-state run from all-X, ... no control output unknown in 400 cycles after reset
   PASS check-slvt: 4684 SLVT of 80680 standard cells, 5.8% (limit 32%; LVT 24975, RVT 51021) ...; 564 spare cells apart
   PASS check-idle-power: idle 2.255 mW against full load 23.450 mW of standard-cell power, 9.6% (limit 15%), SS corner ...
   PASS check-views: abstract pins and supplies, 8 timing models within 2 ps of flat timing, 3 mode SDCs matched ..., scan and BIST maps traced
   PASS check-port-distance: build/wrc20/flow/wrc20_placed.def
   PASS check-port-distance-final: build/wrc20/flow/wrc20_final.def

   make BLOCK=wrc20 equiv on the final netlist (same run)
   equiv: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...
   equiv: no answer within the budget (633 s)
   (a second run on the same build: no answer within the budget (669 s))

The project's own equivalence run of the final netlist, the last step of
``make signoff``, gave no answer in either run. The tool reported 13 points
that it could not relate, at the data inputs of the tracker's free
register counters (``u_core.u_tracker.free_registers[54]`` and ``[68]``
among them) behind cells that repair had remapped, found no input sequence
that showed a difference at a port, and suggested naming the reset. So
``make signoff`` exited with an error after sign-off and every other own
check had passed, and this proof stays open. Sign-off's own equivalence
check (``equiv``, 6 of 6) passed on the same netlist in the same run.

Two further runs looked for the cause, neither as a check of the release.
The same job on the stitched netlist of global placement (``make
BLOCK=wrc20 equiv`` in the working build, the run that CI makes for
``wrc`` in 30 s) also gave no answer (522 s, 1,882 points it could not
relate), so the trouble is not in repair. The job on the final netlist with
the reset named (``rst_n`` and ``tap_trst_n`` low for four cycles), which
the tool had suggested, ran out of its 1,500 s budget without an answer.
The cause is not found. The tool lists registers without a partner in
both designs; whether the core's ``u_core`` prefix or the wider scan ports
stop the pairing is the first thing to test.

Release bars and package
------------------------

A second run, ``signoff run signoff/wrc20.toml -D flow=build/wrc20/flow
--release`` with 8 jobs on the same build and the recorded file, judged the
release bars (42 minutes, beside the checks and the equivalence runs of
the first):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 9 s
   PASS  equiv        6 of 6 items passed, 577 s
   PASS  slack        63 of 63 items passed, 1261 s
   PASS  gatesim      24 of 24 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 1851 s
   PASS  mutants      2 of 2 items passed, 2100 s
   PASS  clocks       24 of 24 items passed, 2516 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wrc20: 30 passed; not applicable: frozen, antenna, levels, faults

``make BLOCK=wrc20 handoff`` on the same build first stopped in the timing
reports: the report script read the block's name inside a procedure that
did not see it. With that one-line fix (commit b093cbf) copied into the
release tree, the target built the package (58 files, 525.6 MB,
``build/wrc20/flow/handoff/MANIFEST.txt``): the GDS, the netlist with and
without physical cells, the abstract, the func and bist models at SS, TT and
FF and the shift models at SS and FF, the SPEF of each corner, the SDC of
each mode, the scan and BIST maps, the timing and power reports, and the IR,
DRC and LVS summary of the sign-off report. The manifest calls the commit
dirty, because the tree then held the recorded ``runs/signoff.csv`` and the
fix. ``doc/test_maps-wrc20-1.0.rst`` is the map that this run wrote.

The flow's timing beside sign-off's
-----------------------------------

Every layout stage and the final reports now time the inputs of a gate that
share one net one by one, as sign-off does (``tools/report_timer.tcl``,
sourced by ``flow/setup.tcl``). On this layout the two read:

.. list-table::
   :header-rows: 1

   * - figure
     - flow (``reports/final_timing.rpt``, flow constraints, SS, FF and TT in one session)
     - sign-off (func, bist and shift, one corner a session)
   * - worst setup at SS
     - +43.2 ps
     - +53.0 ps (func and bist), +637.2 ps (shift)
   * - worst hold
     - +15.2 ps
     - +14.5 ps at FF in every mode
   * - port registers from the mean fclk arrival
     - 12.2 ps at SS
     - 18.2 ps

Both name the same worst setup path, from the kept victim of CU 8
(``u_core.u_victim.g_list[8].first_entry[25]``) into the preemption choice
(``u_core.u_preempt.lane_key[35]``). The flow reads it 9.8 ps lower: it times
the final layout on the layout tool's own extraction with three corners in
one session and its repair constraints, sign-off on its own extraction one
corner a session. The hand-off timing report, a session of the layout tool
on sign-off's SS extraction with the func constraints and one corner
(``make BLOCK=wrc20 timing-reports``), reads +52.9 ps on that path, within
0.1 ps of sign-off. The gap of the flow's own report therefore lies in what
that report does differently, its own extraction, its repair constraints and
three corners in one session, and not in the timing of gates, which both now
do alike.

Targets and figures
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - target
     - this run
   * - setup slack at SS
     - >= 0 (``period_ns`` <= 1.000)
     - +53.0 ps
   * - hold slack
     - >= 0; goal >= 10 ps
     - +14.5 ps at FF
   * - die
     - 27,711 to 27,721 um2, 1.99 to 2.01
     - 235.44 x 117.72 um, 27,716.0 um2, 2.000
   * - cells (limit 128,000)
     - about 64,000 from synthesis
     - 64,029 from synthesis, 81,244 placed
   * - utilization
     - 52% at the start
     - 61.1% placed and routed
   * - clock skew, port spread, clock slew at TT
     - aim 30 ps, 50 ps, 60 ps
     - 32.2 ps, 18.2 ps, 33.1 ps
   * - IR drop
     - 3%
     - 1.09% (7.6 mV)
   * - SLVT share
     - 32%
     - 5.8%
   * - idle power at SS
     - 15% of full load
     - 9.6% (2.255 against 23.450 mW)
   * - port registers from their pins
     - 18 um
     - 15.8 um at most, 543 ports, 139 excepted
   * - bench
     - 1 launch, 4 retires a cycle; 8 and 6 cycles; BIST < 6,000 cycles
     - 1.000, 4.000; 7 and 6 cycles; 1,293 cycles
   * - coverage, mutants
     - 90% and 90%; 26 of 30, 14 of 20
     - 99.1% of lines, 95.4% of branches; 28 of 30, 16 of 20

Surviving mutants
-----------------

The wrc20 draw of the sign-off command leaves 2 of 30 and 4 of 20 mutants
alive (28 of 30 and 16 of 20 caught; the bars are 26 and 14). A check of
the save preference between lanes caught a seventh, in the preemption
lane key. The survivors, with what was tried:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - tried
   * - ``wrc_reset_sync.sv:10``, ``u_core.u_reset_sync.reset_n`` never
       reset
     - none can show it at the ports: the outputs clear by the first edge
       2 ns after ``rst_n`` falls, or the third at the latest, as the
       specification allows, with or without it
   * - ``wrc_tracker.sv:371``, ``cover_registers && cover_scratch`` stuck
       at 0 in ``u_core.u_tracker.covers``
     - a waiting context woken by register or scratch room that an event
       frees: the wake-up came at the same cycle
   * - ``wrc_victim.sv:268``, CU 19's reuse compare stuck at 1
     - events on both CUs of every bank at one edge, with one and two slots
       a CU: not caught
   * - ``wrc_victim.sv:73``, CU 18's freed-level window, a constant bit
     - the same runs: not caught
   * - ``wrc_victim.sv:323``, CU 13's ``beaten_by == 0`` stuck at 0
     - the same runs: not caught
   * - ``wrc_regs.sv:392``, ``pin_write_valid`` stuck at 1
     - a ``CU_CAP`` write whose data phase sits beside IDLE and BUSY
       transfers to other CUs: not caught

The ``wrc`` draw at the same commit catches 29 of 30 and 18 of 20 (CI on
c96119c), with the three survivors of release 2.1.

Release 2.1 stays as released
-----------------------------

``make release-2.1`` checked out cc95842 as a worktree, wrote the
``runs/signoff.csv`` of its record commit 42a38bc into it and ran its own
``make signoff`` (5,762 s, beside the wrc20 work): SIGNOFF PASS for
``wrc-eco2`` (30 passed; the lock check does not apply in a release's tree,
``record`` passed), every own check, ``check-metal-only`` and the
equivalence of the change's netlist with the RTL (431 s), and both final
DEFs byte for byte:

.. code-block:: text

   SIGNOFF PASS wrc-eco2: 30 passed; not applicable: lock, antenna, levels, faults
   PASS metal only: cells, places, pins, special nets and outline unchanged
   equiv: the netlist equals the RTL (431 s)
   SAME eco/flow/wrc_final.def sha256 aa95ddb8ccf947d9d326399ef29dc8cdb2e7ded46d10b4cf1fbd5f6179db285c
   SAME release-2.0/src/build/flow/wrc_final.def sha256 93587c12e8641c8f2b8dec8639139708b475423eff41dec0001e16a5e2257368

The shared RTL changed once for wrc20, by the TAP's part-number parameter.
``make equiv-release-2.1`` proved the 16-CU synthesis of the tree with that
parameter equal to release 2.1's RTL (25 s), and CI repeats the proof.

Not run
-------

``make release-1.0``, ``make release-1.1`` and ``make release-2.0`` were not
rerun; the sources of those releases did not change. Neither block has a
scan pattern set or an ATPG run. No second seed of the wrc20 layout was run.
