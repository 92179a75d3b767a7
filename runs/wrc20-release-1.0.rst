wrc20 release 1.0
=================

wrc20 release 1.0 is ``wrc`` release 2.1's function at ``NUM_CU`` = 20, a
block of its own laid out from its RTL at a fabric clock of 1,000 MHz, with
22 register files, 52 scan chains and its port registers fenced at their
pins (``doc/plan-wrc20.rst``). The release commit is aa10be2. Its RTL
differs from the first release candidate, c96119c, by the padded reads of
the preemption controller (commit ad70419, ``runs/wrc20-equivalence-01.rst``),
which let the project's own equivalence run of wrc20 decide; the section
"First release run" below keeps what that candidate's run gave.

The release run is a clean clone of aa10be2 in an empty build folder.
``make signoff SIGNOFF_RECORD=--record`` built the layout from the RTL with
8 layout threads (about 11 minutes), ran the sign-off command with 4 jobs
(74 minutes, beside a CI run for part of it), the project's own checks of
wrc20 and the equivalence of the final netlist with the RTL, and recorded
the figures in ``runs/signoff.csv``, which the record commit holds.

The final DEF of the run (sha256 ``7782d178...``, netlist ``6d77424a...``)
is the one that the working build of the same sources had given, so the
committed ``views/wrc20-1.0`` (``rebuilt``, 13 of 13) and
``doc/test_maps-wrc20-1.0.rst`` describe the released layout.

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record (signoff/wrc20.toml)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 12 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 552 s
   PASS  crossings    10 of 10 items passed, 629 s
   PASS  rtl          6 of 6 items passed, 1187 s
   PASS  slack        63 of 63 items passed, 1638 s
   PASS  coverage     3 of 3 items passed, 1778 s
   PASS  equiv        6 of 6 items passed, 1847 s
   PASS  bench        16 of 16 items passed, 1975 s
   PASS  ir           2 of 2 items passed, 2586 s
   PASS  gatesim      24 of 24 items passed, 3517 s
   PASS  drc          3 of 3 items passed, 3651 s
   PASS  mutants      2 of 2 items passed, 4140 s
   PASS  clocks       24 of 24 items passed, 4456 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wrc20: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   make BLOCK=wrc20 checks (same run)
   PASS check-scan-shift: four-state shift of all 52 chains at 100 MHz, scan_en high, ... 52 of 52 chains shift their length, longest 200 flops
   PASS check-x-reset: four-state run from all-X, ... no control output unknown in 400 cycles after reset
   PASS check-slvt: 6419 SLVT of 79438 standard cells, 8.1% (limit 32%; LVT 26985, RVT 46034) ...; 564 spare cells apart
   PASS check-idle-power: idle 2.394 mW against full load 23.610 mW of standard-cell power, 10.1% (limit 15%), SS corner ...
   PASS check-views: abstract pins and supplies, 8 timing models within 2 ps of flat timing, 3 mode SDCs matched ..., scan and BIST maps traced
   PASS check-port-distance: build/wrc20/flow/wrc20_placed.def
   PASS check-port-distance-final: build/wrc20/flow/wrc20_final.def

.. code-block:: text

   make BLOCK=wrc20 equiv on the final netlist (same run)
   equiv: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
   equiv: the netlist equals the RTL (29 s)
   make signoff: exit 0 after 6,410 s

The project's own equivalence run of the final netlist, the last step of
``make signoff``, proved it equal to the RTL in 29 s; the first release
run's took 633 s and 669 s and gave no answer. Sign-off's own equivalence
check (``equiv``, 6 of 6) passed on the same netlist.

Release bars and package
------------------------

A second run, ``signoff run signoff/wrc20.toml -D flow=build/wrc20/flow
--release -j 8 --out build/wrc20/flow/signoff_release`` on the same build
and the recorded file, judged the release bars (52 minutes, beside the own
checks, the equivalence run and the package of the first):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 13 s
   PASS  equiv        6 of 6 items passed, 937 s
   PASS  slack        63 of 63 items passed, 1502 s
   PASS  gatesim      24 of 24 items passed, 1820 s
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  mutants      2 of 2 items passed, 2371 s
   PASS  clocks       24 of 24 items passed, 3078 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wrc20: 30 passed; not applicable: frozen, antenna, levels, faults

``make BLOCK=wrc20 handoff`` on the same build built the package (58 files,
521.4 MB, ``build/wrc20/flow/handoff/MANIFEST.txt``, 98 s): the GDS, the
netlist with and without physical cells, the abstract, the func and bist
models at SS, TT and FF and the shift models at SS and FF, the SPEF of each
corner, the SDC of each mode, the scan and BIST maps, the timing and power
reports, and the IR, DRC and LVS summary of the sign-off report. The
manifest calls the commit dirty, because the tree then held the recorded
``runs/signoff.csv``. ``doc/test_maps-wrc20-1.0.rst`` is the map that this
run wrote, ``runs/wrc20-release-1.0.png`` and
``runs/wrc20-release-1.0-placed.png`` the pictures of its routed and placed
layout (``make BLOCK=wrc20 routed-picture picture``). The port tables of
``doc/integration.rst`` come from its sign-off SPEF (``make BLOCK=wrc20
port-paths``) and from ``make BLOCK=wrc20 port-distance`` on the working
build's final DEF, the same file.

The flow's timing beside sign-off's
-----------------------------------

Every layout stage and the final reports time the inputs of a gate that
share one net one by one, as sign-off does (``tools/report_timer.tcl``,
sourced by ``flow/setup.tcl``). On this layout the two read:

.. list-table::
   :header-rows: 1

   * - figure
     - flow (``reports/final_timing.rpt``, flow constraints, SS, FF and TT in one session)
     - sign-off (func, bist and shift, one corner a session)
   * - worst setup at SS
     - +34.3 ps
     - +42.2 ps (func and bist), +423.1 ps (shift)
   * - worst hold
     - +15.0 ps
     - +11.8 ps at FF in every mode

Both name the same worst setup path, from ``ld_desc[3]`` at the north edge
into the intake's stored priority (``u_core.u_intake.stored_priority[20]``),
under the north budget of 580 ps. The flow reads it 7.9 ps lower: it times
the final layout on the layout tool's own extraction with three corners in
one session and its repair constraints, sign-off on its own extraction one
corner a session. The hand-off timing report, a session of the
layout tool on sign-off's SS extraction with the func constraints and one
corner (``make BLOCK=wrc20 timing-reports``), reads +42.2 ps on that path,
as sign-off does. The worst path of the first
release run, the kept victim of CU 8 into the preemption lane key, is no
longer among the worst: the padded reads took logic out of the lane
winners' checks.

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
     - +42.2 ps
   * - hold slack
     - >= 0; goal >= 10 ps
     - +11.8 ps at FF (+20.6 ps at SS, +19.5 ps at TT)
   * - die
     - 27,711 to 27,721 um2, 1.99 to 2.01
     - 235.44 x 117.72 um, 27,716.0 um2, 2.000
   * - cells (limit 128,000)
     - about 64,000 from synthesis
     - 62,886 from synthesis, 80,002 placed
   * - utilization
     - 52% at the start
     - 60.7% placed and routed
   * - clock skew, port spread, clock slew at TT
     - aim 30 ps, 50 ps, 60 ps
     - 24.4 ps, 14.3 ps, 33.9 ps
   * - IR drop
     - 3%
     - 1.09% (7.7 mV)
   * - SLVT share
     - 32%
     - 8.1%
   * - idle power at SS
     - 15% of full load
     - 10.1% (2.394 against 23.610 mW)
   * - port registers from their pins
     - 18 um
     - 15.2 um at most, 543 ports, 139 excepted
   * - bench
     - 1 launch, 4 retires a cycle; 8 and 6 cycles; BIST < 6,000 cycles
     - 1.000, 4.000; 7 and 6 cycles; 1,293 cycles
   * - coverage, mutants
     - 90% and 90%; 26 of 30, 14 of 20
     - 99.2% of lines, 95.4% of branches; 28 of 30, 16 of 20

Surviving mutants
-----------------

The wrc20 draw of the sign-off command leaves 2 of 30 and 4 of 20 mutants
alive (28 of 30 and 16 of 20 caught; the bars are 26 and 14), the same six
as in the first release run. A check of the save preference between lanes
caught a seventh, in the preemption lane key. The survivors, with what was
tried:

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

The ``wrc`` draw at aa10be2 catches 29 of 30 and 18 of 20 (CI on a clean
clone of aa10be2, 9 steps passed, 848 s), with the three survivors of
release 2.1.

First release run
-----------------

The first release candidate, c96119c, ran the same way on 2026-12-22
(record commit 0b6d8ee): SIGNOFF PASS for ``signoff/wrc20.toml`` (29
passed) and with ``--release`` (30), every own check passing, setup +53.0 ps
at SS, hold +14.5 ps at FF, clock skew 32.2 ps, 64,029 cells from synthesis
and 81,244 placed, final DEF ``d8d07faf...``. Its last step, the project's
own equivalence run of the final netlist against the RTL, gave no answer
(633 s, and 669 s in a second run), so ``make signoff`` ended with an error
there. ``runs/wrc20-equivalence-01.rst`` finds the cause, reads past the end
of 20-entry arrays in the preemption controller, and the fix. The RTL change
gives a new layout in the frozen outline, and this record's run replaces
that one.

Release 2.1 stays as released
-----------------------------

``make release-2.1`` checked out cc95842 as a worktree, wrote the
``runs/signoff.csv`` of its record commit 42a38bc into it and ran its own
``make signoff`` in the session of the first release run (5,762 s): SIGNOFF
PASS for ``wrc-eco2`` (30 passed; the lock check does not apply in a
release's tree, ``record`` passed), every own check, ``check-metal-only``
and the equivalence of the change's netlist with the RTL (431 s), and both
final DEFs byte for byte:

.. code-block:: text

   SIGNOFF PASS wrc-eco2: 30 passed; not applicable: lock, antenna, levels, faults
   PASS metal only: cells, places, pins, special nets and outline unchanged
   equiv: the netlist equals the RTL (431 s)
   SAME eco/flow/wrc_final.def sha256 aa95ddb8ccf947d9d326399ef29dc8cdb2e7ded46d10b4cf1fbd5f6179db285c
   SAME release-2.0/src/build/flow/wrc_final.def sha256 93587c12e8641c8f2b8dec8639139708b475423eff41dec0001e16a5e2257368

That target builds release 2.1 from its own commit, so the later changes of
the main sources do not reach it, and it was not run again. The shared RTL
changed twice for wrc20: the TAP's part-number parameter and the padded
reads of the preemption controller, which equal the views at 16 CUs. ``make
equiv-release-2.1`` proves the 16-CU synthesis of aa10be2 equal to release
2.1's RTL (38 s in CI on a clean clone of aa10be2), and CI repeats the proof
at every landing.

Not run
-------

``make release-1.0``, ``make release-1.1`` and ``make release-2.0`` were not
rerun; the sources of those releases did not change. Neither block has a
scan pattern set or an ATPG run. No second seed of the wrc20 layout was run.
