Release 2.0
===========

Release 2.0 is release 1.1's function at a fabric clock of 1,000 MHz
(``fclk`` period 1.000 ns), laid out anew from its RTL in release 1.0's
outline, with release 1.0's ports, pins and pin order, and with 470 spare
cells (``doc/plan-2.0.rst``). The release run is a clean clone of
62963a8 in an empty build folder. ``make signoff
SIGNOFF_RECORD=--record`` built the layout from the RTL with 8 layout
threads, built release 1.0's final DEF from its commit for the frozen
check, ran the sign-off command with 4 jobs and then the project's own
checks, and recorded the figures in ``runs/signoff.csv``, which this release
commits. The layout stages took about 7 minutes, release 1.0's layout
about 11 more, and the sign-off command 58 minutes.

A first run of the same commit, in another clean clone, had given the same
verdicts, the same final DEF and the same recorded rows; its build folder
was lost with the machine before its release check ran, so the run was
repeated in a fresh clone. The figures here are from the repeated run,
whose recorded ``runs/signoff.csv`` equals the first one's byte for byte.

The final DEF of the run is that of layout F5 in the working build
(sha256 ``93587c12...``, netlist ``8996c4c0...``), so the committed
``views/2.0`` and the layout runs of :doc:`speed-2.0` describe the released
layout.

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record (signoff/wrc.toml)
   PASS  rebuilt      13 of 13 items passed, 13 s
   PASS  frozen       4 of 4 items passed, 497 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  slack        63 of 63 items passed, 1608 s
   PASS  gatesim      24 of 24 items passed, 2967 s
   PASS  mutants      2 of 2 items passed, 3284 s
   PASS  clocks       24 of 24 items passed, 3495 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS wrc: 30 passed; not applicable: antenna, levels, faults, record

   make checks (same run)
   PASS check-scan-shift: four-state shift of all 48 chains at 100 MHz, scan_en high, ... longest 196 flops
   PASS check-x-reset: four-state run from all-X, ... no control output unknown in 400 cycles after reset
   PASS check-slvt: 4115 SLVT of 69136 standard cells, 6.0% (limit 32%; LVT 22365, RVT 42656) ...; 470 spare cells apart (LVT 40, RVT 430, SLVT 0)
   PASS check-idle-power: idle 2.099 mW against full load 21.110 mW of standard-cell power, 9.9% (limit 15%), SS corner ...
   PASS check-views: abstract pins and supplies, 8 timing models within 2 ps of flat timing, 3 mode SDCs matched on build/flow/wrc_final.v, scan and BIST maps traced

Release bars and package
------------------------

A second run, ``signoff run signoff/wrc.toml -D flow=build/flow -D
base=build/release-1.0/src/build/flow/ --release`` with 4 jobs on the same
build and the recorded file, judged the release bars (68 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      13 of 13 items passed, 10 s
   PASS  frozen       4 of 4 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  slack        63 of 63 items passed, 1872 s
   PASS  ir           2 of 2 items passed, 2824 s
   PASS  gatesim      24 of 24 items passed, 3449 s
   PASS  drc          3 of 3 items passed, 3560 s
   PASS  mutants      2 of 2 items passed, 3827 s
   PASS  clocks       24 of 24 items passed, 4092 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wrc: 31 passed; not applicable: antenna, levels, faults

``make handoff``, run beside it, built the release 2.0 package (58 files,
439.8 MB, ``build/flow/handoff/MANIFEST.txt``): the GDS, the netlist with
and without physical cells, the abstract, the func and bist models at SS,
TT and FF and the shift models at SS and FF, the SPEF of each corner, the
SDC of each mode, the scan and BIST maps, the timing and power reports, and
the IR, DRC and LVS summary of the sign-off report (verdict PASS). The
manifest calls the commit dirty because the checkout then held the
``runs/signoff.csv`` that the run had just recorded.

The committed ``views/2.0/`` equal the ones that this run rebuilt
(``rebuilt``, 13 of 13), and ``doc/test_maps-2.0.rst`` is the map that it
generated (48 chains of 94 to 196 flops, 9,272 in all; 20 macros on three
controllers, longest March C- 1,282 cycles). The rows of
``runs/signoff.csv`` that it recorded are committed.

Figures
-------

.. list-table:: Timing by mode and corner, sign-off's extraction
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - setup, 1.1 (ps)
     - hold, 1.1 (ps)
   * - func
     - SS
     - +49.5
     - +37.8
     - +37.1
     - +26.2
   * - func
     - TT
     - +151.8
     - +23.7
     - +159.0
     - +19.6
   * - func
     - FF
     - +204.9
     - +14.8
     - +223.0
     - +12.4
   * - bist
     - SS
     - +49.5
     - +37.8
     - +37.1
     - +26.2
   * - bist
     - TT
     - +151.8
     - +23.7
     - +159.0
     - +19.6
   * - bist
     - FF
     - +204.9
     - +14.8
     - +223.0
     - +12.4
   * - shift
     - SS
     - +334.8
     - +37.8
     - +601.5
     - +26.2
   * - shift
     - TT
     - +550.1
     - +23.7
     - +717.1
     - +19.6
   * - shift
     - FF
     - +672.7
     - +14.8
     - +780.0
     - +12.4

.. list-table:: Other figures, release 2.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.1
   * - fclk period (ns)
     - 1.000
     - 1.067
   * - clock skew (ps)
     - 22.6
     - 40.7
   * - port registers from the mean arrival (ps)
     - 13.7
     - 30.1
   * - worst clock pin slew at TT (ps)
     - 29.9
     - 42.5
   * - mean fclk arrival at SS (ps)
     - 223.6
     - 224.6
   * - cells from synthesis
     - 54,808
     - 54,395
   * - placed cells (sign-off's count)
     - 69,606
     - 68,275
   * - cell area (um2)
     - 9,165.0
     - 9,068.2
   * - utilization
     - 61.5%
     - 61.1%
   * - wire length (um)
     - 557,889
     - 562,334
   * - IR drop, worst rail
     - 1.58% (11.0 mV)
     - 1.56% (10.9 mV)
   * - power in the workload run at TT (mW)
     - 72.37
     - 69.93
   * - coverage, lines and branches
     - 99.0%, 94.4%
     - 99.0%, 94.4%
   * - mutants caught, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - SLVT share (``check-slvt``)
     - 6.0%, spares apart
     - 11.4%
   * - idle standard-cell power at SS (``check-idle-power``)
     - 9.9% (2.099 of 21.11 mW)
     - 11.6% (2.338 of 20.08 mW)
   * - spare cells
     - 470
     - none

Sign-off's worst setup path at SS is a north input, ``ld_desc[0]`` into
``u_intake.ld_ready`` (+49.5 ps), and its worst hold path at FF a scan input
into a lane flop's SI pin (+14.8 ps). The package's timing reports
(``make timing-reports``, one session a mode and corner on the sign-off
SPEF) agree in hold and in bist (+48.3 ps at SS) but read func at +43.8 ps
on a flop-to-flop path of the preemption logic, ``u_preempt.lane_cu[16]``
into ``u_preempt.choice_entry[5]`` (24 levels, 880.7 ps of cells), whose
launch clock arrives 39.2 ps after its capture clock there. Sign-off does
not list that path below +49.5 ps.

The two readings were compared after the release run, endpoint by endpoint,
on that run's database and SS SPEF: a session of the layout tool with
``constraints/wrc_func.sdc`` (the same derates, case analysis and
exceptions as sign-off's ``effective.sdc``) against the worst slack of each
endpoint in sign-off's ``timing/func/SS/sta.tsv``. The two agree within
1 ps on the intake port paths, the victim lists and the lane adders, and
the clock arrivals at the preemption flops agree with sign-off's sink list
(``lane_cu[16]`` 221.5 ps, ``choice_entry[5]`` 218.6 ps, mean of early and
late). They part only at the preemption choice registers
(``u_preempt.choice_entry`` and ``choice_cu``), where the session reads
13 to 34 ps less slack than sign-off: +43.8 against +77.7 ps at
``choice_entry[5]``, and +69.8 ps on the very path that sign-off names
for it (from ``u_tracker.resident[99]``). The session gives the same
figures from the Verilog netlist as from the database, and reports no
combinational loop. The cause of the difference on those paths is not
found. Read by the more pessimistic of the two, func setup at SS is
+43.8 ps, which still meets the goal.

.. code-block:: text

   make timing-reports (summary.tsv), setup and hold worst slack in ps
   mode   corner  setup_wns  hold_wns
   func   SS      43.8       37.9
   func   FF      204.8      14.8
   shift  SS      335.0      37.9
   shift  FF      672.8      14.8
   bist   SS      48.3       37.9
   bist   FF      204.8      14.8

Earlier releases
----------------

``make release-1.1`` rebuilt release 1.1 from its release commit 272d2b9,
the single commit that README names. A first run exported the commit with
``git archive`` and built both layouts: the release 1.0 final DEF
(``daece4a8...``) and the release 1.1 final DEF (``a44ae4a1...``) came out
byte for byte, and the release 1.0 configuration gave SIGNOFF PASS (29
passed; lock not applicable, since the exported tree has no lock folder
beside it). Its test maps stopped on ``git rev-parse`` in the exported tree,
so the ECO part stopped before its sign-off. The target now checks the
commit out as a git worktree; a second run there, with the first run's build
kept (the stages rerun on changed content only, so no layout stage ran
again; the views and checks did), gave:

.. code-block:: text

   make release-1.1 (worktree at 272d2b9), second run
   SIGNOFF PASS wrc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wrc-eco1: run once with --record, and commit it
   SIGNOFF FAIL wrc-eco1 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, levels, faults
   PASS check-views (both layouts), check-scan-shift, check-x-reset, check-slvt, check-idle-power
   PASS check-floorplan: 21 items on build/eco/flow/wrc_final.def
   equiv: the netlist equals the RTL (17 s)
   SAME flow/wrc_final.def sha256 daece4a8593332d68d9ac84b8391c85120f3585179ece77a61f601237330c9c1
   SAME eco/flow/wrc_final.def sha256 a44ae4a17e08e4cfe0f8cae557ae1a89fe149e3d85e212ceacd002ce8266b3c4

Every check of the ECO configuration passed but ``record``: at 272d2b9,
``runs/signoff.csv`` has no rows for ``wrc-eco1``, because the release 1.1
run recorded them and they were committed after it (36cba7b). So the
single release commit gives both final DEFs and passes every check whose
inputs it holds; its ``record`` check needs the later file.

``make release-1.0-layout`` builds release 1.0's final DEF from 8549fa0 for
the frozen check of this release; it gave ``daece4a8...`` again.

The release targets now write the ``runs/signoff.csv`` of each release's
record commit into the worktree before its ``make signoff`` (36cba7b for
1.1, 96f9762 for 2.0) and pass ``THREADS`` on. Both runs below used
``THREADS=4`` under ``taskset -c 4-7``, since the layout stages of the release
commits take 8 threads from their own ``flow/settings.tcl``.
``make release-1.1`` ran at 353211e in an empty build folder:

.. code-block:: text

   make release-1.1 THREADS=4 (worktree at 272d2b9, runs/signoff.csv of 36cba7b)
   make signoff: exit 0 after 13051 s
   SIGNOFF PASS wrc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS wrc-eco1: 30 passed; not applicable: lock, antenna, levels, faults
   PASS check-views (both layouts), check-scan-shift, check-x-reset, check-slvt, check-idle-power
   PASS check-floorplan: 21 items on build/eco/flow/wrc_final.def
   equiv: the netlist equals the RTL (31 s)
   SAME flow/wrc_final.def sha256 daece4a8593332d68d9ac84b8391c85120f3585179ece77a61f601237330c9c1
   SAME eco/flow/wrc_final.def sha256 a44ae4a17e08e4cfe0f8cae557ae1a89fe149e3d85e212ceacd002ce8266b3c4

``make release-2.0`` ran at e94cfa3 on a copy of the build folder of this
release run (``build/flow`` and release 1.0's tree) put into the new worktree's
``build``. Synthesis ran again for the new thread count and gave the same
netlist, so no layout stage ran. The first attempt gave SIGNOFF PASS and the
same DEFs, but the scan-shift, reset and idle-power checks found no result,
because the copied ``checks/cells/cells.f`` named the cell models by the
absolute path of the earlier build folder. With that file deleted, so that
make writes it again, the second attempt gave:

.. code-block:: text

   make release-2.0 THREADS=4 (worktree at 62963a8, runs/signoff.csv of 96f9762)
   make signoff: exit 0 after 4762 s
   SIGNOFF PASS wrc: 30 passed; not applicable: lock, antenna, levels, faults
   PASS check-scan-shift, check-x-reset, check-slvt (6.0%), check-idle-power (9.9%), check-views
   SAME flow/wrc_final.def sha256 93587c12e8641c8f2b8dec8639139708b475423eff41dec0001e16a5e2257368
   SAME release-1.0/src/build/flow/wrc_final.def sha256 daece4a8593332d68d9ac84b8391c85120f3585179ece77a61f601237330c9c1

``make release-2.0-layout`` on that tree found
``build/release-2.0/src/build/flow/6_2_final.odb`` and ``wrc_final.def`` up
to date. ``make release-1.0`` was not run again.

What is open
------------

The open items are in the README and in ``doc/design_review.rst``.
