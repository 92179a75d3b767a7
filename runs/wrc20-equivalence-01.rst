Equivalence of wrc20 with its RTL
=================================

The project's own equivalence run of ``wrc20`` (the ``equiv`` rule of the
flow, the last step of ``make signoff``) gave no answer on the release build
of c96119c: the final netlist stopped inconclusive after 633 s and 669 s, the
stitched netlist of global placement after 522 s, and a run with the reset
named spent its whole budget of 1,500 s (``runs/wrc20-release-1.0.rst`` of
record commit 0b6d8ee). The same job proves the 16-CU block in about 450 s.
This record finds the cause and the fix.

Runs on the release build of c96119c
------------------------------------

Each run is the job that the ``equiv`` rule writes (mode replace, registers
free, ``golden_x: free``, ``scan_en`` held at 0, the synthesis stages as
hints), by hand in a folder of its own, on that build's netlists, with the
one change named.

.. list-table::
   :header-rows: 1
   :widths: 8 40 24 28

   * - run
     - compared
     - result
     - what it shows
   * - E1
     - synthesis netlist against the RTL (the rule's job, 7 threads)
     - no answer, 273 s; no relation between the registers found, no
       difference at a port
     - the layout is not the cause
   * - E2
     - final netlist against the synthesis netlist (mode strict, register
       by register)
     - equivalent, 7 s
     - scan stitching, repair and ECO changed no function
   * - E3
     - as E1 with ``golden_x: dont_care``
     - equivalent, 27 s
     - an undefined value of the reference stops the proof

The reference writer's findings of E1 (``findings.txt``) name five reads in
``rtl/wrc_preempt.sv`` that can pass the end of a 20-entry array, which the
16-CU reference does not have: ``victim`` and ``victim_key`` indexed by a
lane's base plus its three-bit pick, and ``outstanding``, ``chosen_here``
and ``resident`` indexed by the 5-bit CU of a lane winner. At 20 CUs a lane
has five CUs, so the pick has eight codes for five CUs and the CU field 32
codes for 20. The codes past the last CU never occur, since a lane picks
only among its own CUs and resets its winner to CU 0, but the RTL reads an
undefined value there. The proof compares from any power-up state, where
such a code can stand in a register, and under ``golden_x: free`` the
netlist must agree with every value of the undefined read, which no netlist
does.

The fix and its runs
--------------------

The reads go through copies of the per-CU views padded with zeros to the
index's range, 32 entries at 20 CUs and 16 at 16 CUs, where the copies equal
the views (``rtl/wrc_preempt.sv``). The runs below are in the main build
with the RTL of the commit that carries this record.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - run
     - result
   * - E4
     - ``make BLOCK=wrc20 equiv`` on the synthesis netlist, the lane reads
       padded
     - no answer, 188 s; the findings name one more read past the end,
       ``resident`` by the choice's CU (``choice_live``), which the first
       findings had not listed
   * - E5
     - the same, the choice's read padded too (``make BLOCK=wrc20
       equiv-synth``)
     - equivalent, 24 s; no read past the end in the findings
   * - E6
     - ``make equiv-release-2.1``: this tree's 16-CU synthesis against
       release 2.1's RTL
     - equivalent, 17 s; the 16-CU synthesis has 55,241 cells as before

Synthesis of the fixed RTL gives 62,908 cells (10,275 registers), where
c96119c gave 64,051: with the undefined reads gone, the lane winners' checks
need less logic. The E4 and E5 results and the cell counts are the
``equiv-synth`` logs and the synthesis log of that build.

CI now runs ``make BLOCK=wrc20 equiv-synth``, which proves the wrc20
synthesis against the RTL in under a minute and fails on such a read, as E1
and E4 show.
