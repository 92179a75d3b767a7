Release 2.1
===========

Release 2.1 is release 2.0's layout with the launch pause (``CTRL`` and
``STATUS`` bit 17) and ID version 0x03, made in metal only from release
2.0's spare cells by ECO 2 (``doc/eco-2.rst``, ``runs/eco-2.rst``). The
release run is a clean clone of cc95842 in an empty build folder.
``make signoff SIGNOFF_RECORD=--record`` rebuilt release 2.0 from its commit
62963a8 (synthesis and every layout stage, 8 layout threads), checked its
final DEF against the released sha256, made the change on its routed
database, built the release views, ran the sign-off command for
``signoff/wrc-eco2.toml`` with 4 jobs, then the project's own checks,
``make check-metal-only`` and the flow's own equivalence run, and recorded
the figures in ``runs/signoff.csv``, which this release commits.

The rebuilt release 2.0 final DEF was the released one byte for byte
(sha256 ``93587c12...``), and the change gave the final DEF of the working
build byte for byte (DEF sha256 ``aa95ddb8...``, netlist ``1c9210ff...``),
so the committed
``views/2.1`` and the trials of ``runs/eco-2.rst`` describe the released
layout.

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record (signoff/wrc-eco2.toml)
   release 2.0 base: final DEF sha256 93587c12e8641c8f2b8dec8639139708b475423eff41dec0001e16a5e2257368 as released
   PASS  rebuilt      13 of 13 items passed
   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        63 of 63 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wrc-eco2: 30 passed; not applicable: antenna, levels, faults, record
   (every other check passed too; the whole list is in runs/signoff.csv's run
   and in the release bars below)

   make checks (same run)
   PASS check-scan-shift: four-state shift of all 48 chains at 100 MHz, scan_en high ...; build/eco/flow/wrc_final.v: PASS 48 of 48 chains shift their length, longest 196 flops
     (its log: "pause: the launch pause flop holds 0 after the shift")
   PASS check-x-reset: four-state run from all-X ... no control output unknown in 400 cycles after reset (synthesized and final netlists, both orders)
   PASS check-slvt: 4115 SLVT of 69136 standard cells, 6.0% (limit 32%; LVT 22365, RVT 42656) ...; 470 spare cells apart (LVT 40, RVT 430, SLVT 0)
   PASS check-idle-power: idle 2.099 mW against full load 21.110 mW of standard-cell power, 9.9% (limit 15%), SS corner ...
   PASS check-views: abstract pins and supplies, 8 timing models within 2 ps of flat timing, 3 mode SDCs matched on build/eco/flow/wrc_final.v, scan and BIST maps traced

   make check-metal-only (same run)
   cells: 332753 at the start, 0 added, 0 removed, 0 moved or resized
   nets: 71616 at the start, 16 new, 0 gone, 36 with changed pins, 155 rerouted with the same pins
   masks that differ, with the number of nets: M1 56, M2 65, M3 78, M4 104, M5 154, M6 163, M7 113,
     via VIA12 55, via VIA23 62, via VIA34 60, via VIA45 95, via VIA56 139, via VIA67 113
   PASS metal only: cells, places, pins, special nets and outline unchanged

   make equiv on the change's netlist (same run)
   equiv: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...
   equiv: the netlist equals the RTL (478 s)

   make signoff: exit 0 after 6733 s

The ``frozen`` check kept ``base_layers`` (every cell, filler and tap in its
place), the ports, pins, pin order and outline of release 2.0's final DEF,
and the masks M8, M9, V7 and V8 unchanged; it counted 206 rerouted nets
against the bound of 293 and no cell added, removed, moved or resized. The
masks that change are M1 to M7 and the vias V1 to V6.

Release bars and package
------------------------

A second run, ``signoff run signoff/wrc-eco2.toml -D flow=build/eco/flow -D
base=build/release-2.0/src/build/flow/ --release`` with 4 jobs on the same
build and the recorded file, judged the release bars (3,518 s):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 16 s
   PASS  frozen       9 of 9 items passed, 539 s
   PASS  lvs          7 of 7 items passed, 688 s
   PASS  slack        63 of 63 items passed, 1817 s
   PASS  equiv        6 of 6 items passed, 2282 s
   PASS  bench        16 of 16 items passed, 2421 s
   PASS  ir           2 of 2 items passed, 2479 s
   PASS  rtl          6 of 6 items passed, 2591 s
   PASS  gatesim      24 of 24 items passed, 3088 s
   PASS  drc          3 of 3 items passed, 3100 s
   PASS  mutants      2 of 2 items passed, 3330 s
   PASS  clocks       24 of 24 items passed, 3503 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wrc-eco2: 31 passed; not applicable: antenna, levels, faults

``make handoff METAL_ECO=1 FLOW_DIR=build/eco/flow``, run beside it, built
the release 2.1 package (58 files, 440.2 MB,
``build/eco/flow/handoff/MANIFEST.txt``): the GDS, the netlist with and
without physical cells, the abstract, the timing models of every mode and
corner, the SPEF of each corner, the SDC of each mode, the scan and BIST
maps, the timing and power reports, and the IR, DRC and LVS summary of the
sign-off report (verdict PASS). The manifest calls the commit dirty, since
the checkout then held the recorded ``runs/signoff.csv``, which 42a38bc
commits. The committed ``views/2.1/`` equal the ones that this run rebuilt
(``rebuilt``, 13 of 13).

The CI script (``.ci/run``) passed on another clean clone of cc95842 with an
empty HOME: 6 passed, 0 failed, 985 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
   * - setup at SS (func, bist, shift)
     - +47.6, +47.6, +334.8 ps; worst path into
       ``u_intake.read_pointer[36]`` through the pick enable
   * - hold (FF, SS, TT, every mode)
     - +14.8, +37.9, +23.7 ps
   * - clock skew, port registers' spread, clock pin slew
     - 22.6 ps, 13.7 ps, 30.1 ps
   * - cells from synthesis of the 2.1 RTL, placed
     - 55,221; 69,606 (release 2.0's, 470 spares in)
   * - registers (synthesis)
     - 9,277
   * - coverage, mutants
     - 99.1% of lines, 94.7% of branches; 29 of 30, 18 of 20
   * - IR drop, idle power at SS
     - 1.58%; 9.9% of full load (6.5% at TT)
   * - bench figures
     - 7-cycle launch latency, 6-cycle save latency, 1 launch and 4 events
       a cycle, BIST 1,293 cycles

``doc/test_maps-2.1.rst`` is the map that this run generated. Its header
calls the commit dirty, because the checkout then held the
``runs/signoff.csv`` that the run had just recorded, and names
``build/eco/flow/scan_chains.tsv`` as its chain map; the map was read from
release 2.0's build, whose chains the change keeps.

Release 1.1 was rebuilt from its commit in another clone with
``make release-1.1``, which now takes ``runs/signoff.csv`` from its record
commit 36cba7b: SIGNOFF PASS for ``wrc`` (29 passed) and ``wrc-eco1`` (30
passed, ``record`` included), its own checks and equivalence passed, and
both final DEFs were the released ones byte for byte (13,051 s). ``make release-2.0`` in that clone
gave SIGNOFF PASS (30 passed, ``record`` included) and the released final
DEFs (4,762 s, ``runs/release-2.0.rst``). Not run in this release: the
whole sign-off rebuild of release 1.0 (``make release-1.0``).
