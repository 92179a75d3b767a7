Sign-off 03: paths from the BIST select flops
=============================================

Each BIST controller drives the input muxes of its macros from one flop,
``select_q``. Up to release 2.1 and wrc20 release 1.0, mode func held its
output ``QN`` at 1 by case analysis, with the reason that the macros sit on
their functional inputs, and mode bist held it at 0. Neither hold is true of
operation: the flop switches at the fabric clock at the start and end of the
bank clear after every reset, and of every BIST run, which software can
start while the chip runs in its functional setup. Between the two holds,
every arc from the three select flops was disabled in sign-off: the select
trees to the BIST muxes of every macro pin (read and write enables, both
addresses, the write data) and the compare enable. Only the flow's repair
constraints left them free, and those are judged by the layout tool's own
timer. No failing path was known. The gap was that no sign-off run timed
these paths.

Change
------

``constraints/wrc_base.sdc`` and ``constraints/wrc20_base.sdc`` (commit
named in ``runs/index.rst``):

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis before
     - case analysis now
   * - func
     - ``scan_en`` = 0, ``select_q/QN`` = 1
     - ``scan_en`` = 0
   * - bist
     - ``select_q/QN`` = 0
     - none
   * - shift
     - scan-enable pin of every scan flop = 1
     - unchanged

bist now equals the flow's repair constraints, so sign-off judges exactly
what the flow repaired. func and bist both time the BIST paths into the
macros beside the functional ones, which is what happens in functional
operation when a BIST run or the bank clear starts. The RTL comment at the
root clock gates, which gave the bist hold as the reason why the gates'
BIST term comes from the register block, now names the term only (same
lines, so the synthesis netlist is unchanged).

The new check
-------------

``make check-bist-selects`` runs ``flow/bist_select_paths.tcl`` in one
session for each of func, bist and shift at SS and FF, on the final database
with sign-off's parasitics (``signoff/parasitics/CORNER.spef`` of the
build's sign-off run; a missing or older SPEF stops it). For each controller
it finds every macro pin that the select flop reaches through any arc, case
analysis or not, and requires each to end a timed path from that flop in the
mode, with setup and hold slack of at least zero. The tables stand in
``checks/select_paths/MODE_CORNER.tsv``, the worst north paths in full in
the ``.rpt`` beside them. ``make check-bist-selects-bad`` runs the func
session at SS with ``tests/cases/bist_selects_held.sdc``, the functional
constraints with the old hold put back, and must see the check fail for
unconstrained pins. On the work builds it did:

.. code-block:: text

   select paths: func SS north setup: 632 of 632 macro pins unconstrained from the select flops
   select paths: func SS north hold: 632 of 632 macro pins unconstrained from the select flops
   select paths: func SS west setup: 468 of 468 macro pins unconstrained from the select flops
   check-bist-selects-bad: refused as expected

Results on the released layouts
-------------------------------

Both layouts were built in a work tree from the sources of this change and
are the released ones byte for byte: wrc20 release 1.0's final DEF
``7782d178...`` (netlist ``6d77424a...``) and release 2.1's ``aa95ddb8...``
on release 2.0's ``93587c12...``. Func and bist give the same figures,
since the one hold between them, ``scan_en``, touches no select path. Worst
slack per controller, in ps (every macro pin timed):

.. list-table::
   :header-rows: 1

   * - block
     - controller
     - macro pins
     - setup SS
     - hold FF
     - hold SS
   * - ``wrc`` 2.1
     - north
     - 632
     - +230.5
     - +26.9
     - +111.8
   * - ``wrc`` 2.1
     - west
     - 468
     - +151.5
     - +40.1
     - +138.6
   * - ``wrc`` 2.1
     - east
     - 468
     - +210.3
     - +26.8
     - +110.9
   * - ``wrc20`` 1.0
     - north
     - 640
     - +237.4
     - +40.9
     - +153.5
   * - ``wrc20`` 1.0
     - west
     - 550
     - +162.6
     - +28.9
     - +136.5
   * - ``wrc20`` 1.0
     - east
     - 550
     - +173.6
     - +22.5
     - +100.6

The worst hold path of all, +22.5 ps at FF in wrc20, runs from the east
select flop to ``wdata_in[32]`` of release bank 2. Shift times the same
paths at 10 ns, with the same hold figures.

Sign-off's timing checks (``signoff run ... --only timing``) on the same
builds passed every item in both blocks. The block's figures did not move,
since the selects' paths have more slack than the worst paths elsewhere:

.. list-table::
   :header-rows: 1

   * - figure
     - ``wrc`` 2.1 before
     - ``wrc`` 2.1 now
     - ``wrc20`` 1.0 before
     - ``wrc20`` 1.0 now
   * - setup slack (ps)
     - +47.6
     - +47.6
     - +42.2
     - +42.2
   * - hold slack (ps)
     - +14.8
     - +14.8
     - +11.8
     - +11.8
   * - timed endpoints
     - 70,354
     - 70,556
     - 77,854
     - 78,102
   * - exceptions
     - 10
     - 8
     - 10
     - 8

The two fewer exceptions are the two case analyses. No ECO or new layout was
needed.

Release 2.1's layout in this tree
---------------------------------

``make release-2.1-layout`` builds release 2.1 here, from release 2.0's
database and the metal-only change. On the first build for this run it gave
a final DEF of ``045a6a57...``, not the released ``aa95ddb8...``: since the
layout stages took the report sessions' timer setting (commit f507b08, tied
gate inputs timed one by one), the change's routing came out differently.
Release 2.1 was laid out with the layout tool's default, and with that
default for ``METAL_ECO=1`` (``tools/release_2.1_timer.tcl``, commit
cd269fa) the tree builds ``aa95ddb8...`` byte for byte. ``make
signoff-wrc-eco2`` had therefore signed off a layout other than the
released one since f507b08; ``make release-2.1``, which builds from release
2.1's own commit, was not affected.

Hand-off views
--------------

The views rebuilt from both layouts with the new constraints equal the
committed ones in the abstract and all eight timing models; the models'
port arcs do not pass the select flops. Only the copies of the base SDC in
``views/2.1/`` and ``views/wrc20-1.0/`` change.

Release runs
------------

The timing rows of ``runs/signoff.csv`` (exceptions, timed endpoints) were
recorded on the work builds with ``--only timing --record`` and committed
in 8e6b0ee. Both blocks were then signed off from a clean checkout of
8e6b0ee in an empty build, each with the release bars, so the ``record``
check compared every figure of the run with those rows:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--release SIGNOFF_JOBS=8
   SIGNOFF PASS wrc20: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS check-bist-selects: every macro pin behind the 3 select flops timed in 6 mode and corner sessions
        on sign-off's parasitics; worst hold FF +22.5 ps, hold SS +100.6 ps, setup FF +527.7 ps, setup SS +162.6 ps
   equiv: the netlist equals the RTL (20 s)
   make signoff: exit 0 after 1885 s

   make signoff-wrc-eco2 SIGNOFF_RECORD=--release SIGNOFF_JOBS=8
   SIGNOFF PASS wrc-eco2: 31 passed; not applicable: antenna, levels, faults
   PASS check-bist-selects: every macro pin behind the 3 select flops timed in 6 mode and corner sessions
        on sign-off's parasitics; worst hold FF +26.8 ps, hold SS +110.9 ps, setup FF +535.3 ps, setup SS +151.5 ps
   PASS metal only: cells, places, pins, special nets and outline unchanged
   equiv: the netlist equals the RTL (254 s)
   make signoff-wrc-eco2: exit 0 after 1636 s

Both final DEFs were the released ones byte for byte (wrc20 ``7782d178...``,
release 2.1 ``aa95ddb8...`` on release 2.0's ``93587c12...``), and sign-off's
``rebuilt`` check found the committed views equal to the ones built there.
Every own check of each block passed. ``make BLOCK=wrc20 handoff`` built
wrc20's package (58 files, 521.4 MB) and ``make METAL_ECO=1
FLOW_DIR=build/eco/flow handoff`` release 2.1's (58 files, 440.2 MB). The
sign-off command took 1,024 s for wrc20 and 916 s for release 2.1 with 8
jobs, one after the other; the memory in use on the machine peaked at
21.9 GB in the wrc20 run and at 20.3 GB in the release 2.1 run.

Not run here: ``make release-2.1``, which rebuilds release 2.1 from its own
commit with the constraints of that commit, and the releases before 2.1,
which were signed off with the selects held and were not signed off again.
