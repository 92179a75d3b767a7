Plan of wrc20, the 20-CU block
==============================

``wrc20`` is the wave residency controller for the shader engines of the
chip family's larger part, which have 20 compute units. It is the design of
``wrc`` release 2.1 at ``NUM_CU`` = 20, laid out anew as a block of its own
around its own memories and outline, at the 1.0 GHz fabric clock. It is also
the first base layout that places the port registers at their edge, as
``doc/plan-2.0.rst`` (Port registers in the next base layout) lays down.
What the ports and registers do is specified in ``doc/interface.rst``, whose
section The 20-CU block wrc20 gives the figures that change with the size.
This plan gives what differs from ``doc/plan.rst`` and ``doc/plan-2.0.rst``;
everything else there holds for both blocks.

What stays shared
-----------------

The RTL is one design. ``rtl/wrc20.sv`` holds the block's top: it sets
``NUM_CU`` to 20 on the core (``wrc``, instance ``u_core``) and carries the
block's own scan ports, since the chains are stitched in the layout from the
top's ports. The core was already written for 12, 16 or 20 CUs. The one change to the
shared RTL is a parameter for the part number of the TAP's IDCODE, whose
default keeps the 16-CU block's value. Every cell name of ``wrc20`` therefore starts
with ``u_core.``, and the constraints, the sign-off configuration and the
flow's settings take that prefix. The 16-CU block keeps release 2.1's RTL
byte for byte; ``make equiv-release-2.1`` proves the 16-CU synthesis of the
current tree equal to the RTL of release 2.1 (commit cc95842), and ``make
release-2.1`` rebuilds release 2.1 from its commit.

Both blocks share the bench and the model (the bench takes the size from
the define ``WRC20``), the flow's stage scripts, the constraints' structure
and the project's checks. Each block has its own settings, floorplan and
pins (``flow/settings.tcl``, ``flow/floorplan.tcl`` and release 1.0's pins
for ``wrc``; ``flow/wrc20/`` for ``wrc20``), its own constraints by mode
(``constraints/wrc20_*.sdc``), its own design description
(``designs/wrc20.json``) and sign-off configuration (``signoff/wrc20.toml``),
and its build folder (``build/wrc20/flow``). ``make BLOCK=wrc20 TARGET``
builds the derivative.

Size
----

The first synthesis of the 20-CU top (commit e87ff52, the flow's synthesis
settings at 1.000 ns) gives 63,728 cells, 10,275 of them registers, and
14,003.0 um2 with the macros at their Liberty area. ``doc/plan.rst``
recorded 63,686 cells for the core at 20 CUs, so the top adds almost
nothing. We plan for 64,000 cells from synthesis and about 83,000
instances in the layout, with scan flops, the clock tree, repair buffers,
taps and 564 spare cells. The limit is 128,000 cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - rows used
     - why
   * - intake banks
     - 4 x ``fakeregfile_128x64``
     - 128 of 128
     - the low and high words of 8 contexts x 16 descriptors each, as in
       ``wrc``
   * - charge banks
     - 4 x ``fakeregfile_128x64``
     - 80 of 128
     - 16 contexts x 5 CUs of a lane
   * - release banks
     - 4 x ``fakeregfile_128x64``
     - 80 of 128
     - 16 contexts x 5 CUs of a lane, one bank per retire lane
   * - wave table banks
     - 10 x ``fakeregfile_64x64``
     - 64 of 64
     - two CUs of 32 records each

A charge or release entry is addressed by the context and the CU's place in
its lane, so the entry of context *c* and lane CU *k* is at row ``8c + k``.
With five CUs a lane, rows ``8c + 5`` to ``8c + 7`` are read by no register
window: 48 rows of each of these eight macros. Only a retire event with a CU
field of 5 to 7, a protocol error, can write them. We keep the power-of-two layout because it
makes the address a concatenation, with no multiply by five in the launch
and retire paths. Memory BIST tests all 128 rows of every 128-entry macro,
the unused ones included, since a fault there is still a fault of the part,
and the bank clear after reset writes zeros to them as well.

The south BIST controllers step through 128 addresses, as their banks
now have, and the wave table banks, which have 64, take part at the first
64 only (``wrc_sram_1r1w`` drops the rest). A run keeps the north
controller's length, at most 1,500 cycles against the limit of 6,000. The
pass bits are ``BIST_PASS[21:0]`` and bits 21:0 of the TAP's 26-bit
``BIST_STATUS``.

Floorplan
---------

The floorplan is in ``flow/wrc20/``, and ``runs/wrc20-floorplan-01.rst``
gives its figures and the trial layouts that shaped it.

Outline
~~~~~~~

The outline is a 2:1 rectangle at 52% starting utilization, counted with
the macros. Until the RTL freeze the floorplan stage computed it from the
synthesized netlist, as for release 1.0; at the freeze (below) its figures
for the frozen RTL went into the settings, and the stage now reports the
utilization of each netlist in that fixed outline. The macros count with
their LEF outlines.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - standard cells from synthesis (63,728 cells before scan and repair)
     - 8,407.5 um2
   * - 12 x 128x64 macros, 12 x 8.36 x 33.6
     - 3,370.8 um2
   * - 10 x 64x64 macros, 10 x 8.36 x 28.0
     - 2,340.8 um2
   * - core at 52%, height snapped to four rows
     - 233.28 x 115.56 um (52.4%)
   * - die, with a 1.08 um margin
     - 235.44 x 117.72 um, 27,716.0 um2

Sign-off holds the die to 27,716.0 um2 within 5 um2 and the aspect ratio to
1.99 to 2.01. The outline is 17.3 um wider and 8.6 um taller than that of
``wrc``.

Macro rows
~~~~~~~~~~

We kept the two-row structure of ``wrc`` because the data flow is the same:
descriptors enter from the north into the intake and leave as launch
commands to the south, while retire events enter from the south into the
lanes. Two rows along the long edges leave the middle band free for the
tracker, which must reach every CU's counters. What the 22 macros change
is the south row, which now serves four lanes of five CUs each.

The north row holds the four intake banks under the ``ld_`` pins and the
four charge banks under the ``pq_`` pins, in four mirrored pairs at eighths
of the core width. The south row holds seven pairs at fourteenths: the ten
wave table banks and the four release banks. A lane serves five CUs and a
wave table bank two, so two banks must straddle lane borders. Banks 2
(CUs 4 and 5) and 7 (CUs 14 and 15) stand there, and the middle pair holds
bank 4 of lane 1 and bank 5 of lane 2. Each release bank sits inside its
lane's quarter.

.. code-block:: text

   north:  [ld_desc ........ ld_valid] [fclk rst_n] [pq_ ............]
    +------------------------------------------------------------------------+
    |  ld_ port fences                                pq_ port fences        |
    |   [IQ][IQ]      [IQ][IQ]   root gates   [CB][CB]      [CB][CB]         |
    W  intake                tracker: fit, pick, charge counters             |
    A  AHB regs, TAP                 launch assembly      preemption         |
    |  lane 0           lane 1       victim lists      lane 2        lane 3  |
    | [W0][W1][R0][W2][R1][W3][W4][W5][W6][R2][W7][R3][W8][W9]               |
    |  rt_ lane 0 fences  rt_ lane 1  lc_ sv_ fences  rt_ lane 2  rt_ lane 3 |
    +------------------------------------------------------------------------+

   IQ intake bank, CB charge bank, W wave table bank, R release bank

Channels
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - width
     - use
   * - pin channel inside each pair
     - 9.7 to 10.2 um
     - the register files' M4 pins, their hold buffers
   * - between north pairs
     - 31.4 um
     - the root clock gates in the middle, tracker and intake wires
   * - between south pairs
     - 6.4 to 6.8 um
     - lane and victim wires
   * - north band (edge to row)
     - 11.7 um
     - ``ld_`` and ``pq_`` port registers
   * - south band (edge to row)
     - 11.9 um
     - ``lc_``, ``sv_`` and ``rt_`` port registers
   * - middle band between the rows
     - 26.9 um (32.5 over the wave table)
     - tracker, launch, preemption, registers

Every pair places its east macro upright (R0) with its pin column 18 nm
past an M5 track and mirrors its west partner (MY) on it. At other offsets
the router's way into the 128x64 pins runs against the macro's own M4
supply bars (``runs/route-01-intake-pin-access.rst``). Both macro types are
8.36 um wide with the pin column at the same place, so the mirrored macro of
a mixed pair, such as release bank 0 beside wave table bank 2, lands on the
mirror phase as a 128x64 partner would, and every one of the 12 128x64
macros keeps it. Sign-off's DRC and routing checks on the final layout
judge the result.

Units
~~~~~

The intake sits under the ``ld_`` pins in the north-west, the tracker in
the middle of the north half between the intake and the charge banks, each
lane over its own quarter of the south edge, the victim scanners beside
their wave table banks, and the launch and save assembly in the middle of
the south edge. The AHB-Lite register block and the TAP face their pins on
the west edge. The root clock gates sit in one row at the north centre next
to ``fclk``, as in ``wrc``.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - edge
     - interfaces, west to east or south to north
     - pins
     - layer
   * - north
     - ``ld_desc[127:0]``, ``ld_ready``, ``ld_valid``; ``fclk``, ``rst_n`` at
       the centre; ``pq_valid``, ``pq_ready``, ``pq_req[0:31]``
     - 166
     - M5
   * - south
     - lane 0, lane 1 events (each lane's ``rt_valid`` and ``rt_credit`` amid
       its 24 event bits); ``lc_``; ``sv_`` (``sv_ready`` amid the command);
       lane 2, lane 3 events
     - 309
     - M5
   * - west
     - ``scan_en`` and chains 0 to 25; AHB-Lite (the transfer controls amid
       the address bits); ``tck`` and the TAP with chain 51; chains 26 to 50
     - 207
     - M4

Pins that load the same registers stand together, so that one fence can
hold those registers within the bar of each pin. ``ld_valid`` and the
context and priority bits load the block flags and stored priorities, so
they stand at the east end of the ``ld_`` span, towards the pick.

Port registers at their edge
----------------------------

A stage after the scan swap and before global placement
(``flow/wrc20/port_regions.tcl``) traces each ``ld_``, ``pq_``, ``lc_``,
``sv_``, ``rt_``, ``ahb_`` and ``tap_`` pin through at most four gates to
its first registers and fences them in the rows next to their pins. Each
interface, and each lane on the south edge, is cut into equal runs with a
fence of at least 3.24 um depth over each run. Runs are shortened until every
fence keeps its registers within 17 um of every pin of its run, 1 um inside
the 18 um bar that ``doc/plan-2.0.rst`` derives from the north inputs'
budget. The placer keeps the members inside their fences, and the
legalizer keeps them there, so the fence step needs no placement at the
pin. ``make BLOCK=wrc20 check-port-distance`` holds the placed DEF to the
bar, and ``check-port-distance-final`` the final one, with the exceptions
and longer traces of ``flow/wrc20/port_distance.toml``, each with its
reason: clock roots, asynchronous resets, scan, ports read by no register,
the save command's CU and record fields (eight gates, since the register
also feeds the save tracking), and the inputs (six gates, for the hold
buffers that a register at its pin needs).

The north inputs that pass several gates before a flop keep that logic,
which the specification ties to the taking edge (a descriptor blocks its
context in the cycle it is taken). ``ld_valid`` reaches the per-context
block flags through seven gates, and ``ld_desc[0]`` reaches ``ld_ready``
through nine. The fence step traces four gates on the netlist before
repair, the check traces six on the placed and final layouts, which count
the input and hold buffers. The block flags and ``ld_ready`` are found by
both, sit in the intake's context fence, and the check holds them to the
bar on the final layout as well. The save command's CU and record
registers are found within four gates before repair; the check follows
them through eight, because the register also feeds the save tracking and
repair buffers its net. Every output is still driven by its register
through buffers only.

Scan
----

The layout has 10,271 scan flops: 10,173 on ``fclk`` and 98 on ``tck``
(the four reset-synchronizer flops are not scanned). 10,173 fabric flops
need 51 chains of at most 200 (51 x 200 = 10,200, 27 to spare), and the
test-clock chain stays one chain of its own, as in ``wrc``. ``wrc20`` has
52 chains, and ``scan_in`` and ``scan_out`` are 52 bits wide, which
``doc/interface.rst`` and the integration notes state. The chains are
ordered by placement, every clock gate is transparent in shift, and no chain
ends on a synchronizer's first stage. The specification asks for the fewest
chains, so only 27 fabric flops are left: an RTL change that adds more
needs a 53rd chain and wider scan ports, and must be weighed before it is
made.

Spare cells
-----------

``wrc`` release 2.0 carries 470 spare cells, ten clusters of 47 (43 gates,
4 flops), 0.68% of its 69,606 placed instances. We keep that share:
``wrc20`` places about 83,000 instances, so it gets 12 clusters, 564 cells.
The two added clusters go where the 20-CU part grows most: a fifth at the
tracker, whose counters and pick grow by a quarter, and one at the victim
lists and the preemption choice, which had none in ``wrc`` and whose path
into the wave table write is the longest in the trials. Each lane and the
register block keep their clusters. The spares are placed after global
placement, outside the chains, as in release 2.0 (``doc/plan-2.0.rst``,
Spare cells).

Clocks, modes and targets
-------------------------

The targets are those of ``signoff/wrc20.limits.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - ``fclk``
     - 1.000 ns, 32 ps setup and 8 ps hold uncertainty, SS 0.63 V 100 C
       with 5% OCV for setup
   * - ``tck``, scan shift
     - 50 MHz asynchronous to ``fclk``; shift at 100 MHz
   * - hold
     - FF, SS and TT; project goal ``hold_slack_ns`` >= 0.010
   * - port budgets
     - north 580 ps, south 430 ps, AHB-Lite 530 ps, TAP and scan 40% of
       their clock
   * - port registers
     - within 50 ps of their mean clock arrival; within 18 um of their pins
   * - clock
     - skew aim 30 ps, clock pin slew at most 60 ps at TT
   * - cells
     - at most 128,000; SLVT at most 32%
   * - power
     - idle standard-cell power at most 15% of full load at SS; static IR
       drop at most 3% per rail, 2 mW per macro
   * - layers
     - M1 to M7 for signals, M8 and M9 for power; DRC and LVS clean
   * - bench
     - one launch and four retires a cycle, launch latency at most 8
       cycles, first save command at most 6, BIST under 6,000 cycles

Timing expectations
-------------------

``doc/plan.rst`` expects the pick to gain a level and its fan-out to grow
from 416 to 520 counter bits at 20 CUs, some 50 ps, while release 2.1 keeps
47.6 ps at 1.000 ns. The trials read the placed paths at SS first. The
F-stage loop read +33.7 ps at placement with ideal clocks and was not among
the path classes within 80 ps of the limit after the clock tree. The
closest classes at placement were the wave table write offering each new
record to its CU's kept victim (from the tracker in the north to the victim
lists in the south, -30.2 ps with 41.7 ps of wire), the AHB-Lite read
(-8.3 ps) and the victim lists into the preemption choice (-3.5 ps). After
the clock tree and its repair all met, with +43.4 ps at global route and
+60.8 ps on the final layout in the flow's own timing. ``doc/plan.rst``
had estimated the F-stage loop at 660 ps with 370 ps in hand at 16 CUs, so
the 50 ps of the larger pick leave it far from the limit, as measured; the
47.6 ps of release 2.1 belong to another path (the pick enable into the
intake's read pointer). So the 20-CU build needs no RTL change for
1.000 ns in this floorplan, which sign-off on the final layout decides. A
cycle added on the offer path would not do as a fallback: the first save
command after a launch would take 7 cycles against the limit of 6
(``doc/plan-2.0.rst``), so such a change would need a bypass of the
registered offer into the choice.

RTL freeze
----------

The RTL of ``wrc20`` is frozen at commit 62ecfd0, whose RTL is that of
e87ff52: the 20-CU top on the unchanged core. That commit fixes the
outline above in ``flow/wrc20/settings.tcl``, in the floorplan check and
in the sign-off goal on ``die_area_um2``, before the first full sign-off run
of ``wrc20``. A later RTL change needs a reason from a report, a review or
a failing test, and keeps the outline.

One change followed the freeze, from the design review (row W3 of
``doc/design_review.rst``): the TAP's IDCODE carries the part number 0xA771
in ``wrc20`` (0x0A771001), so that a test program can tell the blocks apart
before it shifts ``BIST_STATUS``, whose length and bit places differ. It
changes a constant of the TAP and adds no flop.

A second change followed from a report. The equivalence run of the final
netlist against the RTL gave no answer for ``wrc20``, and the reference
writer's findings named its cause: at 20 CUs the preemption controller reads
its per-CU views (``victim``, ``victim_key``, ``outstanding``,
``chosen_here``, ``resident``) through indices that can name CU 20 to 31,
a lane's pick (its base plus three bits) and the 5-bit CU of a lane winner or
of the choice. Such an index is never reached, since a lane picks among its
own five CUs, but past the end of a 20-entry array the RTL reads an undefined
value, which each synthesis fills in its own way and which the equivalence
proof can't match. At 16 CUs every such index is in range. The reads now go
through copies of the views padded with zeros to the index's range
(``rtl/wrc_preempt.sv``), which equal the views at 16 CUs; ``make
equiv-release-2.1`` proves the 16-CU synthesis unchanged against release
2.1's RTL. The runs that found and closed it are in
``runs/wrc20-equivalence-01.rst``. The outline stays as frozen.

Risks
-----

* The south row is full. Seven pairs leave 6.4 to 6.8 um between them, and
  a wider macro or a sixth lane CU would not fit.
* Placement changes as a whole with any change of the macros: near-equal
  trials moved by 40 ps at placement (``runs/wrc20-floorplan-01.rst``), so
  figures are judged after the clock tree.
* The cause of the routing markers in one trial with the same north row
  (T4) was not found; the committed layout routed clean.
