Release 1.1
===========

Release 1.1 is release 1.0 with the report of retire-event protocol errors
(``EVENT_ERROR`` at 0x0024, ``STATUS`` bit 7, ID version 0x02), made as
ECO 1 on the routed release 1.0 layout (``doc/eco-1.rst``,
:doc:`eco-1`). The release run is a clean checkout of f4ea638 in an empty
build folder. ``make signoff SIGNOFF_RECORD=--record`` rebuilt the release
1.0 layout from the RTL with 8 layout threads, ran the sign-off command on
it with 4 jobs and then the project's own checks, and then applied the ECO:
the patched sources, their synthesis, the splice, the ECO layout, the
release 1.1 views, the sign-off command on the ECO configuration
(``signoff/wrc-eco1.toml``) and the project's own checks on the ECO layout.
The run recorded the figures of both configurations in ``runs/signoff.csv``,
which this release commits.

How the run went
----------------

The run started at f4ea638. While its release 1.0 part ran, the checkout
was moved to 272d2b9, which differs from f4ea638 only in ``eco/layout.tcl``
(the new flops placed at their clock leaves, trial T7 of :doc:`eco-1`), the
ECO picture rules, and the release 1.1 views and maps that T7 gives. None of
these is an input of release 1.0, and the ECO part, which reads ``eco/``
when it starts, ran on 272d2b9. The release 1.0 layout of this run is the
one of ``runs/release-1.0.rst`` byte for byte (final DEF sha256
``daece4a8...``), and the ECO layout is the one that the working build gave
from the same commit (final DEF sha256 ``a44ae4a1...``).

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record, release 1.0 part (signoff/wrc.toml)
   PASS  slack        63 of 63 items passed, 1211 s
   PASS  mutants      2 of 2 items passed, 2037 s
   PASS  clocks       24 of 24 items passed, 2550 s
   SIGNOFF PASS wrc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   make checks (same run)
   PASS check-scan-shift: four-state shift of all 48 chains at 100 MHz, scan_en high, lengths from build/flow/scan_chains.tsv; build/flow/3_2_scan_chains.v: PASS 48 of 48 chains shift their length, longe
   PASS check-x-reset: four-state run from all-X, rst_n low at least 8 fclk cycles and tap_trst_n low 4 tck cycles, outputs watched for 400 cycles; build/flow/synth/wrc.v(tap_first): PASS no control outp
   PASS check-slvt: 7710 SLVT of 66968 standard cells, 11.5% (limit 32%; LVT 20729, RVT 38529) in build/flow/wrc_final.v
   PASS check-idle-power: idle 2.325 mW against full load 19.790 mW of standard-cell power, 11.8% (limit 15%), SS corner (0.63 V, 100 C), final netlist with extracted parasitics (sign-off SPEF build/flow
   PASS check-views: abstract pins and supplies, 5 timing models within 2 ps of flat timing, 3 mode SDCs matched on build/flow/wrc_final.v, scan and BIST maps traced

   make eco-signoff SIGNOFF_RECORD=--record, ECO part (signoff/wrc-eco1.toml)
   PASS  frozen       5 of 5 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  rtl          6 of 6 items passed, 515 s
   PASS  slack        63 of 63 items passed, 724 s
   PASS  clocks       24 of 24 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2105 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS wrc-eco1: 30 passed; not applicable: antenna, levels, faults, record

   make eco-checks and make eco-equiv (same run)
   PASS check-scan-shift: four-state shift of all 48 chains at 100 MHz, scan_en high, lengths from build/eco/flow/scan_chains.tsv; build/eco/flow/wrc_final.v: PASS 48 of 48 chains shift their length, lon
   PASS check-x-reset: four-state run from all-X, rst_n low at least 8 fclk cycles and tap_trst_n low 4 tck cycles, outputs watched for 400 cycles; build/eco/synth/wrc.v(tap_first): PASS no control outpu
   PASS check-slvt: 7764 SLVT of 68275 standard cells, 11.4% (limit 32%; LVT 20853, RVT 39658) in build/eco/flow/wrc_final.v
   PASS check-idle-power: idle 2.338 mW against full load 20.080 mW of standard-cell power, 11.6% (limit 15%), SS corner (0.63 V, 100 C), final netlist with extracted parasitics (sign-off SPEF build/eco/
   PASS check-views: abstract pins and supplies, 5 timing models within 2 ps of flat timing, 3 mode SDCs matched on build/eco/flow/wrc_final.v, scan and BIST maps traced
   PASS check-floorplan: 21 items on build/eco/flow/wrc_final.def
   equiv: the netlist equals the RTL (13 s)

Release bars and package
------------------------

A second run, ``signoff run signoff/wrc-eco1.toml --release`` with 4 jobs on
the same build and the recorded file, judged the release bars of the ECO
configuration:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 5 s
   PASS  frozen       5 of 5 items passed, 254 s
   PASS  slack        63 of 63 items passed, 1061 s
   PASS  mutants      2 of 2 items passed, 2018 s
   PASS  clocks       24 of 24 items passed, 2197 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wrc-eco1: 31 passed; not applicable: antenna, levels, faults

``make eco-handoff``, run beside it, built the release 1.1 package from the ECO
database (55 files, 441.3 MB, ``build/eco/flow/handoff/MANIFEST.txt``): the
GDS, the netlist with and without physical cells, the abstract, the func
models at SS, TT and FF and the shift models at SS and FF, the SPEF of each
corner, the SDC of each mode, the scan and BIST maps, the timing and power
reports, and the IR, DRC and LVS summary of the sign-off report, which names
the GDS and DEF that it judged (sha256 ``6367be46...`` and ``a44ae4a1...``).
The manifest calls the commit dirty because the checkout then held the
``runs/signoff.csv`` that the run had just recorded.

The committed ``views/1.1/`` equal the ones that this run rebuilt
(``rebuilt``, 10 of 10), and ``doc/test_maps-1.1.rst`` is the map that it
generated, the same as the committed one but for its header line. The
rows of ``runs/signoff.csv`` that this run recorded are committed: those of
``wrc`` are the values of release 1.0 again, and those of ``wrc-eco1`` are
new.

Figures
-------

The timing of every mode and corner, the clocks, size, power and IR drop of
release 1.1 against release 1.0 are in :doc:`eco-1` (section Sign-off of
T7), with the worst paths through the new logic. In short: setup +37.1 ps
at SS (+39.4 ps in release 1.0), hold +12.4 ps at FF in every mode (the
same), clock skew 40.7 ps (26.0 ps), worst clock pin slew at TT 42.5 ps
(26.9 ps), 68,275 placed cells (66,968), utilization 61.1% (60.5%), IR drop
1.56% (1.55%), idle power 11.6% of full load at SS (11.8%). Coverage of the
patched RTL is 99.0% of lines and 94.4% of branches, and 29 of 30 mutants
are caught, 18 of 20 in control logic, the same three surviving as in
release 1.0.

What is open
------------

* Clock skew rose from 26.0 to 40.7 ps, above the plan's aim of 30 ps
  (not a limit of the specification). The 85 new flops hang on existing
  leaves of the tracker's gated clock; their leaf buffers carry more load,
  and the latest of them arrive later than the flops that the tree was
  balanced for. A later change could give them a leaf buffer of their own.
* ``nets_rerouted`` is 4,911 against the plan's bound of 5,000: the router
  moved 2,321 1.0 nets as neighbours, more than in the trials.
* The other open items of release 1.0 stand (README).

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of 97da852 with an empty ``HOME``: 7
passed, 0 failed, in about 9 minutes, the lock, design and bench checks of
the ECO configuration on the patched sources among them (45 s). The commits
after it change documents only.
