Plan of the wave residency controller
=====================================

The wave residency controller (``wrc``) sits in each shader engine between
the command processor and the compute-unit (CU) array. It takes wave-launch
descriptors, queues them per context, picks a CU with room, charges that CU
and records the wave in a wave table. Retire and save-done events from the
CU array give the room back. A preemption request blocks the lower-priority
contexts, and the block then sends save commands for the cheapest eligible
waves, which a set of scanners keeps ready by sweeping the wave table all
the time. The block is flat, one level named ``wrc``, built in ASAP7 at
937.5 MHz with 20 register-file macros, memory BIST and scan. The chip holds
six of them.

What is seen at the ports and registers is specified in the interface
specification (*Interface of the wave residency controller*). This plan
explains how the design meets it and derives the sizes and margins. Unless a
figure names the run that made it, it is an estimate from the kit's Liberty
and LEF, and figures that rest on the macros are estimates in any case,
because the macros have a typical view only.

This plan is that of release 1.0. Release 1.1 adds the check of retire
events (``wrc_event_check``) as an ECO on the release 1.0 layout; its logic,
clocking and layout are in the ECO plan (``doc/eco-1.rst``).

The sizing parameter is ``NUM_CU``. It is 16 as built, and 12, 16 or 20 are
accepted, because the retire lanes split the CUs in quarters and each wave
table bank holds two CUs. The figures below are for 16 CUs.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - module
     - job
     - macros
   * - ``wrc_intake``
     - ``ld_`` port registers, the 16 x 16 context queues with their
       pointers, counts and priorities in flops, context pick (priority, then
       round robin), head read
     - 4 x 128x64
   * - ``wrc_tracker``
     - free counters and record bitmaps per CU in flops, the one-cycle fit,
       pick and charge, record allocation, charge banks
     - 4 x 64x64
   * - ``wrc_lane`` (4)
     - one retire lane per CU quarter: 8-entry credited event buffer, release
       bank, releases into the free counters
     - 1 x 64x64 each
   * - ``wrc_wave_table``
     - wave table write at launch, two CUs per bank
     - 8 x 64x64
   * - ``wrc_victim``
     - one scanner per bank, the kept victim and runner-up of each CU
     -
   * - ``wrc_preempt``
     - ``pq_`` port, block level, ``sv_`` save commands, save tracking
     -
   * - ``wrc_launch``
     - launch command and ``lc_`` port registers
     -
   * - ``wrc_regs``
     - AHB-Lite subordinate and register file
     -
   * - ``wrc_mbist`` (3)
     - March C- controllers, one per floorplan region (north, west, east),
       pass and fail per macro, the bank clear after reset
     -
   * - ``wrc_tap``
     - TAP on ``tck`` with BIST start and status
     -
   * - wrappers
     - ``wrc_sram_1r1w`` (BIST input mux, macro, read register and BIST
       compare), ``wrc_clock_gate``, ``wrc_sync``, ``wrc_reset_sync``
     -

Launch pipeline
---------------

A descriptor reaches the launch bus in 7 cycles, one less than the 8 that
the specification allows.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - 0
     - I
     - descriptor at the pins, taken into the ``ld_`` port register
       (``ld_ready`` is registered)
   * - 1
     - Q, P
     - both words written to the context's queue, and a context picked
       (not blocked, not empty, not waiting for room) by priority, then
       round robin; the descriptor being written counts
   * - 2
     - R1
     - head address of the picked context to both macros of its half
   * - 3
     - R2
     - read data into the wrappers' read registers
   * - 4
     - F
     - fit compare over all CUs, round-robin CU pick, charge
   * - 5
     - A
     - first free record of the CU allocated, charge-bank update started
   * - 6
     - W
     - wave table write, launch command into the ``lc_`` output register
   * - 7
     -
     - ``lc_valid`` at the pins

A context's priority is the priority field of its latest accepted
descriptor, so the pick needs no descriptor read, and P may pick the same
context every cycle. One context alone therefore sustains one launch a
cycle. Each descriptor takes 1 to 4 wave slots and one record, and
there are 32 of each per CU, so a free record always exists when the slot
counter fits.

A descriptor that fits no CU stays at the head of its queue. At that moment
three younger picks of the same context can be in flight (in R2, in R1 and
the one leaving P), and all three are squashed. The read pointer goes back
to the failed entry, and that rollback wins over the same cycle's advance.
The context then waits with its failed need kept in flops. A registered
checker outside the F loop visits the waiting contexts in turn, highest
priority first, and wakes one only when some CU's free counters cover its
need. A release alone wakes nobody, because at full load four arrive each
cycle and a context woken by each of them would fill P with picks that fail
again.

F-stage loop
~~~~~~~~~~~~

The CU choice must take one cycle, because back-to-back launches must see
each other's charges. The loop runs from the free counters through the fit
compare of all CUs, the round-robin pick and the pick's fan-out to 416
counter bits (16 CUs of 26 bits), back into the counters. We keep
everything that does not depend on the pick beside the compare. The counter
less the need is the compare itself (the fit is its sign), and releases,
held in a register for a cycle, are added to both the kept and the charged
value while the pick is made. After the pick only a select per counter bit
remains.

.. list-table:: F loop at SS, RVT cells at nominal loads (estimate)
   :header-rows: 1
   :widths: 70 30

   * - step
     - ps
   * - clock to output of a counter flop (scan flop)
     - 90
   * - free count less need, up to 11 bits, three fields in parallel
     - 150
   * - fit: AND of the three fields and the descriptor's valid
     - 25
   * - round-robin pick of 16 (masked and unmasked priority encode, select)
     - 170
   * - fan-out of the pick, two buffer levels and the wire across the tracker
     - 130
   * - select of the precomputed counter value
     - 30
   * - setup of the counter flop
     - 35
   * - total, and with the 5% late derate
     - 630, 660
   * - available: 1,066.7 ps less 32 ps uncertainty
     - 1,034.7

That leaves about 370 ps for wire and placement. At 20 CUs the pick gains
a level and the fan-out grows to 520 bits, which costs some 50 ps. The
tracker is placed at the centre of the block so that the fan-out wire is as
short as it can be.

Retire lanes and occupancy banks
--------------------------------

``rt_valid[q]`` and ``rt_event[24q+23:24q]`` carry one event per lane per
cycle for the CUs of quarter *q*. The sender starts with no credits. After
the bank clear that follows reset, the lane returns its 8 credits one a
cycle, and then one for each event it takes from its buffer. A lane adds the
amounts back to the CU's free counters, clears the record bit, counts the
release in its release bank and invalidates any kept victim, runner-up or
sweep candidate of that CU that names the record. It pauses for one cycle
when a register read takes its release bank's read port, or when it applies
a release that was parked for a save (see below).

Each charge or release bank holds one 64-bit entry per (context, CU of the
quarter), so it needs 4 x ``NUM_CU`` entries. At 20 CUs these eight banks
become ``fakeregfile_128x64``.

Read-add-write and its bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Macro inputs come from flops and reads land in flops, so an
update of one entry takes three edges after the read address is set up:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - work
   * - 0
     - the macro samples the read address
   * - 1
     - the read register takes the entry
   * - 2
     - the write register takes the entry plus the event's amounts
   * - 3
     - the macro takes the write

A second event on the same entry whose read is sampled at edge 1 or 2 reads
the old value, and one sampled at edge 3 reads the entry on the edge it is
written, which the macro does not define. The adder therefore takes its
operand from the newest of the last three sums on that entry, and from the
read register only when none of them matches. Events 1, 2 and 3 cycles
apart are all bypassed. The simulation models return an unknown word for a
read and a write of one entry on the same edge, so a missing bypass shows
in the testbench as X in the occupancy readout.

Victim selection and preemption
-------------------------------

Each wave table bank has a scanner, which reads one record a cycle, so
a sweep of both CUs of the bank takes 64 cycles. The order is the wave's
priority first (lowest wins), then the weight, the save cost less four
times the deadline (lowest wins). The slack is the deadline less ``TIME``,
and ``TIME`` is common to all records, so the order does not change with
time alone. A scanner whose bank has seen no write or clear since its last
complete sweep stops with its macro read disabled, and its kept victims stay
exact because nothing that orders them has changed. It restarts on the next
write or clear. A stopped scanner counts as a complete sweep.

A record that is allocated but not yet written, written in the cycle it is
read, or freed since it was read is ignored for that sweep. The W stage
also offers each new record to its CU's compare, so a CU with an eligible
resident wave always has a kept victim. When a kept victim is freed, the
runner-up takes its place, which is why a freed record must also clear a
runner-up or sweep candidate that names it. Otherwise a stale entry could
point at the record's next wave, which may have a high priority.

A request raises the block level in the cycle after the handshake. Every
context below the request priority is blocked, except the requesting
context itself. Descriptors already past P still launch. The controller
sends at most one save command a cycle and keeps at most one outstanding per
CU. The first save command reaches the pins 3 cycles after the request (6
are allowed): port register, choice among the kept victims of the masked
CUs, ``sv_`` output register.

While a save waits in the ``sv_`` register, its record stays allocated. A
lane that takes that record's retire parks the release (at most one per CU)
and applies it when the save is taken, so the record cannot go to a new
wave that the late save would then hit. No save is formed for a record
whose event is being taken in that cycle.

A request completes when all its saves are answered, or when a complete
sweep of the masked CUs finds no eligible victim left, which sets the
shortfall bit. Because a stopped scanner counts as a complete sweep, a
request with no eligible victim ends with a shortfall on an idle block too.
The block lifts when the request is complete and the requesting context's
queue is empty, or when ``PREEMPT_CLEAR`` is written.

Memories
--------

All 20 memories are the kit's 1R1W register-file macros. Their read and
write clocks are both on ``fclk``, from the register tree. The shipped
behavioural models have the wrong ports, so the project has models written
from the LEF pins.

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 46

   * - group
     - macro
     - count
     - entries
   * - intake, low and high word
     - ``fakeregfile_128x64``
     - 4
     - 128: 8 contexts x 16 descriptors, one half of the contexts each
   * - charge banks
     - ``fakeregfile_64x64``
     - 4
     - 64: 16 contexts x 4 CUs of a quarter
   * - release banks
     - ``fakeregfile_64x64``
     - 4
     - 64, one bank per retire lane
   * - wave table
     - ``fakeregfile_64x64``
     - 8
     - 64: 2 CUs x 32 records

.. list-table:: Macro data from the kit (typical view only)
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 64x64
     - 128x64
   * - size (LEF), um
     - 8.36 x 28.0
     - 8.36 x 33.6
   * - driven inputs (``wmask_in`` tied high)
     - 78
     - 80
   * - read access from ``rclk``
     - 218 ps
     - 218 ps
   * - setup and hold, all inputs
     - 50 ps, 50 ps
     - 50 ps, 50 ps
   * - clock pin capacitance
     - 25 fF
     - 25 fF
   * - leakage
     - 129 uW
     - 129 uW

Each macro sits in a ``wrc_sram_1r1w`` wrapper with its BIST input mux and
its functional read register. The BIST compare reads that register, so it
adds no load between the macro and the functional path, and all wrappers
can be tested at once.

Sign-off derates the macros by 10% instead of 5%, since they have a typical
view only, so the access time counts as 240 ps late and the setup and hold
as 55 ps.

.. list-table:: Macro paths at SS (estimate)
   :header-rows: 1
   :widths: 70 30

   * - read: macro to read register
     - ps
   * - access time, derated
     - 240
   * - pin wire across the channel
     - 15
   * - read-register enable select
     - 25
   * - setup
     - 35
   * - total, against 1,034.7
     - 315
   * - **write and address: flop to macro**
     -
   * - clock to output
     - 95
   * - a few gates (the tail-pointer select of the queue write address)
     - 100
   * - BIST mux
     - 30
   * - hold buffers, four at about 25 ps
     - 100
   * - macro setup, derated
     - 55
   * - total, against 1,034.7
     - 380

Both paths keep more than 600 ps, so the design still closes with a macro
twice as slow as its typical view. The hard side of the macros is hold. At
FF a flop's clock-to-output is about 35 ps and the BIST mux about 10 ps,
against 55 ps of derated hold and 8 ps of uncertainty. Allowing 30 ps for
the macro's clock pin to arrive after the launching flop's, each input needs
about 50 ps more, which is four buffers of about 13 ps at FF. There are
16 x 78 + 4 x 80 = 1,568 driven inputs, so hold repair adds about 6,300
buffers (7,800 at five per input). These buffers are in the cell estimate
below, and each macro channel leaves room for them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 50

   * - clock
     - port
     - period
     - use
   * - ``fclk``
     - ``fclk``, north centre
     - 1,066.7 ps
     - all functional logic, AHB-Lite, memory BIST
   * - ``tck``
     - ``tck``, west
     - 20 ns
     - TAP only, asynchronous to ``fclk``
   * - shift
     - both clock ports
     - 10 ns
     - scan shift at 100 MHz

``rst_n`` resets the ``fclk`` domain. It is asserted asynchronously at the
reset synchronizer and released through two flops, and the rest of the
domain is reset synchronously, so all other flops can be scan flops.
After the internal reset ends, the BIST controllers clear all macros with
one w0 sweep of 128 cycles, so the charge and release banks start at zero.
Two cycles of synchronizer and 128 of sweep, with a few to start and
finish, stay inside the 140 cycles after which the specification has the
ports accept. An AHB-Lite address phase that arrives while the internal
reset is still active is captured and served when the reset ends, with
``ahb_hreadyout`` low until then. ``tap_trst_n`` resets the ``tck`` domain
alone.

A BIST start from either side is a request that both resets clear. The
``fclk`` side takes a start only as a change seen after its own reset, and
only while the block is quiescent, and otherwise refuses it and sets a
status bit. So a reset of one domain alone cannot start BIST over live
traffic.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - case analysis in the sign-off SDC
     - clocks
   * - func
     - ``scan_en`` = 0
     - ``fclk`` 937.5 MHz, ``tck`` 50 MHz
   * - shift
     - the scan-enable pin of every scan flop held at 1
     - both at 100 MHz
   * - bist
     - none
     - as func

No mode holds the select flop of a BIST controller (``select_q``). It
switches the macro muxes at the fabric clock in functional operation too,
at the start and end of the bank clear after each reset and of each BIST
run, so func and bist both time the BIST paths into the macros along with
the functional ones. The two modes differ only in ``scan_en``, which bist
leaves free.

No mode holds a clock gate's enable or test enable. The timer passes no
clock edge through an ASAP7 clock gate whose enable is held at 1, so holding
``scan_en`` at the port in shift would leave the flops behind the root gates
without a clock, and their shift hold unchecked. Holding the scan flops'
own scan-enable pins keeps a propagated clock at each of them. The
flow repairs with the constraints of bist, so shift hold and the BIST paths
into the macros are repaired along with the functional paths, and sign-off
judges each mode separately.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The outline is a 2:1 rectangle at 52% starting utilization, counted with the
macros. The floorplan stage computes it from the synthesized cell area, so
it follows the RTL, and on the frozen RTL it no longer moves. On the frozen
RTL (commit 98c8925) synthesis gives 7,154.5 um2 of cells:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - standard cells from synthesis (54,000 cells before scan and repair)
     - 7,154.5 um2
   * - 4 x 128x64 macros, 4 x 8.36 x 33.6
     - 1,123.6 um2
   * - 16 x 64x64 macros, 16 x 8.36 x 28.0
     - 3,745.3 um2
   * - total placed area
     - 12,023.4 um2
   * - core at 52%, on the row and site grid
     - 216.00 x 106.92 um
   * - die, with a 1.08 um margin
     - 218.16 x 109.08 um, 23,796.9 um2

The plan estimated 8,000 um2 of cells and a 222 x 111 um outline. Scan
flops, the clock tree and hold buffers then take the placed utilization to
about 60% (runs/signoff-01-first-runs.rst).

As an example of how the outline moves, 1,000 um2 more of cells adds
1,920 um2 of core, or about 9 um of width and 4 um of height.

Macro and unit placement
~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand upright in two rows set in from the north and south edges,
in mirrored pairs whose pin edges (M4, on the macro's left side) face a
shared channel of about 10 um for pin access and hold buffers. The north
row holds the 4 intake macros and the 4 charge banks, 4 pairs of about
27 um each, 107 um in all. The south row holds the 8 wave table banks and
the 4 release banks, 6 pairs and 160 um in all, and leaves about 60 um of
the 222 um width for the ``lc_`` and ``sv_`` logic in the middle. Between
the rows, 111 - 33.6 - 28 leaves about 50 um, less the port rows, for the
tracker, the launch assembly and the preemption logic.

The tracker sits at the centre, because its pick fans out to all counters.
Each CU quarter's lane, its two wave table banks and their scanners share a
tile above that lane's south pins. The north BIST controller sits in the
west of the middle band near the AHB-Lite logic, the west and east ones
between the south tiles.

.. code-block:: text

   north:      [ld_ pins]  [fclk rst_n]  [pq_ pins]
    +-----------------------------------------------------------------+
    | port flops                                                      |
    | [IQ][IQ] [IQ][IQ]  intake, pick      [CB][CB] [CB][CB]          |
    W  AHB regs        tracker: fit, pick, charge      preempt        E
    |  TAP, MBIST-N     launch assembly                               |
    | [WT][WT][RB] [WT][WT][RB] | [WT][WT][RB] [WT][WT][RB]           |
    |  lane 0 + victims  lane 1 | lane 2         lane 3               |
    | port flops   MBIST-W      lc_ sv_      MBIST-E                  |
    +-----------------------------------------------------------------+
   south:  [rt_ lane 0] [rt_ lane 1] [lc_ sv_] [rt_ lane 2] [rt_ lane 3]

   IQ intake queue, CB charge bank, WT wave table bank, RB release bank

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 12 16

   * - edge
     - ports
     - pins
     - layer
     - pitch used
   * - north
     - ``ld_``, ``pq_``, ``fclk`` and ``rst_n`` at the centre
     - 166
     - M5
     - 1.3 um
   * - south
     - ``lc_``, ``sv_``, ``rt_``
     - 309
     - M5
     - 0.7 um
   * - west
     - ``ahb_``, ``tap_`` with ``tck``, ``scan_``
     - 199
     - M4
     - 0.56 um

Each edge is far from its layer's track limit. Signal routing stops at M7,
and M8 and M9 carry power only.

Port budgets
------------

We follow the practice of registering every port and budgeting each one by
the distance from its pin to its flop (*Challenges of Giant Silicons in
Advanced Process Technology Node*, section "Wire Sampling"), and of keeping
the path at a boundary to a register, a buffer and the wire
(*Hierarchical physical design of a large graphics chip*, section
"Partitioning"). Each port has its register within a short wire of its pin,
and no port register is behind a root clock gate. Budgets count from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - outside delay
     - inside budget
     - clock
   * - north: ``ld_``, ``pq_``
     - 580 ps
     - 454.7 ps
     - ``fclk``
   * - south: ``lc_``, ``sv_``, ``rt_``
     - 430 ps
     - 604.7 ps
     - ``fclk``
   * - west: ``ahb_``
     - 530 ps
     - 504.7 ps
     - ``fclk``
   * - west: ``tap_``
     - 8 ns (40%)
     - 11.97 ns
     - ``tck``
   * - west: ``scan_``, in func and bist
     - 426.7 ps (40%)
     - 608 ps
     - ``fclk``
   * - every port in shift
     - 4 ns (40%)
     - 5.97 ns
     - shift

The inside budget is the period less the outside delay and the 32 ps
uncertainty. The north edge is the tightest. An input there has 454.7 ps
for a buffer, the wire and the flop's setup of about 35 ps, and an output
has it for the clock-to-output of about 95 ps, the wire and a buffer. We
keep each port register within about 15 um of its pin, which puts the
wire at a few tens of picoseconds and leaves the rest for skew. Sign-off
also wants the port registers within 5% of the period (53 ps) of their mean
clock arrival, across a 222 um wide block. The port registers therefore
share one clock branch, balanced along the three edges.

Power, clock tree and idle power
--------------------------------

The grid has M1 and M2 rails, M5 and M6 straps as in the kit's stock grid,
sparse M7 straps under a dense M8 and M9 mesh, and M5 straps over each
macro's M4 supply pins. The block's supply pins are its M9 straps. Static IR
drop is judged from them at 3% per rail, with 2 mW added to each macro.

The ``fclk`` tree starts at the north-centre pin. Root clock gates, each a
``wrc_clock_gate``, sit near the root, 18 in all: intake, tracker, each lane
(4), each wave table bank with its write and scanner (8), preemption,
launch, registers and BIST. A gate's enable is its unit's activity computed from
registered inputs, or the synchronized reset, so that all flops see edges
during reset, or BIST running. Its test enable is ``scan_en``, so all gates
are transparent in shift. The macros' clock pins join the register tree of
their unit.

The tree builder may not spend skew on data paths beyond 15 ps, and the
clock nets are routed on M5 to M7 only. With 40 ps allowed and the clock on
M2 to M7, the register clock arrivals spread over 27.3 ps (SO3), and with
both changes over 26.0 ps (R14). Hold is repaired on the routed and
extracted layout to 12 ps, which leaves the 10 ps that the settings name
after the difference between the flow's extraction and sign-off's.

Idle budget
~~~~~~~~~~~

Idle means no launch, every record resident and no request. The
specification allows 15% of the full-load standard-cell power. In idle only
the following draw standard-cell power, and all root gates are closed.

.. list-table:: Idle shares of full-load standard-cell power (estimate)
   :header-rows: 1
   :widths: 34 30 18 18

   * - what runs
     - why
     - size
     - share
   * - port registers and their clock branch
     - they start each unit's wake-up
     - about 540 of 7,400 flops
     - 5 to 6%
   * - clock trunk to the root gates, and the gates
     - ungated by construction
     - a few buffers, 18 gates
     - about 1%
   * - root-gate enables and the reset synchronizer
     - they decide the wake-up
     - about 50 flops
     - under 0.5%
   * - timestamp counter (``TIME``)
     - counts each cycle
     - 16 flops
     - under 0.5%
   * - leakage
     - all cells
     - 53,000 cells
     - 0.5% typical, about 2% SS
   * - total
     -
     -
     - about 8% typical, 10% SS

The shares assume that clock power scales with the number of sinks and
that the clock network is about 60% of the full-load standard-cell power.
At about 2 fJ per flop per cycle at typical (the kit's Liberty), 7,400
flops and their tree take some 15 mW of a full load near 25 mW. Leakage rests on the SLVT share. At SS and 100 C an
SLVT scan flop leaks about 81 nW against 1.9 nW for RVT, so 16,000 SLVT
cells, the 32% cap, at a third of a flop's leakage each, make about 0.4 mW.
We therefore use SLVT only where a path needs it. The scanners stop after a
complete sweep with no write, so they draw nothing in idle, and the TAP on
``tck`` runs at 1/19 of the rate and is left out.

``check-idle-power`` holds the limit at the slow corner (SS, which the kit's
Liberty gives as 0.63 V and 100 C) and reports the typical corner (TT,
0.7 V and 25 C) beside it. Both take the final netlist with the sign-off
extraction of their corner, the idle window of ``test=idle`` and the
full-load window of ``test=workload``, where about one launch and one retire
arrive each cycle. The macros' own power is left out of both windows, and
rests on a typical-only view.

.. list-table:: Idle power on the routed layout of release 1.0 (run R14, ``check-idle-power``)
   :header-rows: 1

   * - corner
     - idle
     - full load
     - idle share
   * - SS (judged)
     - 2.325 mW
     - 19.79 mW
     - 11.8%
   * - TT
     - 1.588 mW
     - 23.30 mW
     - 6.8%

The slow corner has the larger share because leakage at 100 C reaches
1.17 mW of the idle figure (0.16 mW at TT), while the lower supply cuts the
switching power of full load. Leakage is 5% of full load at SS, more than
the 2% of the estimate above.

Test
----

Scan
~~~~

Scan uses 48 chains of at most 200 flops, stitched by placement after global
placement. The ``tck`` flops (about 100, in the TAP) take a separate
chain, no chain mixes clocks, and no chain ends on a synchronizer's first
stage.

.. list-table:: Scan budget (estimate)
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - scan flops planned
     - 7,400 (bound 9,000)
   * - ``fclk`` chains, flops each
     - 47, about 156
   * - room before a chain reaches 200
     - about 2,000 flops
   * - shift of one load at 100 MHz, planned
     - 160 x 10 ns = 1.6 us
   * - shift of one load at the 200 limit
     - 2.0 us

For example, 1,000 patterns take about 1.6 ms of shift. Shift setup is easy
at 10 ns. Hold between neighbours under different root gates is the concern,
and the shift mode's SDC keeps a propagated clock behind each gate for it.

Memory BIST
~~~~~~~~~~~

Three controllers run March C- on all 20 macros at once. The north one
tests the 4 intake macros and the 4 charge banks, the west one the release
banks of lanes 0 and 1 and wave table banks 0 to 3, and the east one the
rest. March C- has 10 operations per word, and a controller does one a
cycle on all its macros, with the addresses past a smaller macro's depth
disabled.

.. list-table:: BIST cycle budget (estimate)
   :header-rows: 1
   :widths: 60 40

   * - item
     - cycles
   * - 10 operations x 128 words, the deepest macro
     - 1,280
   * - start, read latency at each of 6 elements, done and pass collection
     - about 30
   * - run, ``BIST_START`` write to done
     - under 1,500
   * - limit
     - 6,000

At 20 CUs the charge and release banks become 128 deep and the figure does
not change. The pass and fail bit of each macro and a done bit are readable
over AHB-Lite and through the TAP. The macro-to-controller map is in the
interface specification, section "Memory BIST".

Cell and flop budget
--------------------

The first syntheses of the full RTL measured the units below (``make
synth-counts``, units kept apart, commit 9c39331; flops from the flat
synthesis of run P4, commit c545c8d). Cells include the macros and exclude
the clock tree, taps and the repair of later stages.

.. list-table:: Measured at 16 CUs, slow-corner synthesis
   :header-rows: 1
   :widths: 50 15 15 20

   * - unit
     - flops
     - cells
     - plan estimate (cells)
   * - tracker with charge banks
     - 2,530
     - 14,206
     - 11,000
   * - victim scanners
     - 1,808
     - 15,024
     - 7,000 (with the wave table)
   * - wave table
     - 552
     - 2,159
     -
   * - lanes (4)
     - 2,460
     - 8,152
     - 6,000
   * - intake
     - 767
     - 4,370
     - 7,000
   * - preemption
     - 560
     - 7,103
     - 4,000 (with launch)
   * - launch
     - 171
     - 579
     -
   * - registers
     - 168
     - 1,583
     - 3,500
   * - BIST controllers, TAP, synchronizers, top
     - 175
     - 871
     - 6,500
   * - total
     - 9,191
     - 54,047
     - 53,000 with repair

The victim scanners and the tracker are larger than planned. Each CU keeps a
two-entry list (kept victim and runner-up) that merges four candidates a
cycle, and the tracker computes both candidate counter values beside the
fit compare so that the pick drives only a mux. The flop count sets the scan
budget: 9,187 scan flops (the four reset-synchronizer flops are not
scanned) fit 47 fabric chains and one test-clock chain of at most 200.

``NUM_CU`` stays at 16. With the flow's synthesis settings (``make
synth-sizes``, commit 9c39331 with the size parameter), 12 CUs give 44,323
cells with 18 macros, 16 give 54,001 and 20 give 63,686 with 22 macros. 16 is
the nearest to 50,000, and the only size with the 20 macros that the
specification names. The cell count at the first routed layout, with the
clock tree and hold buffers, replaces the totals above. The limit is 100,000
cells.

Targets and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - measured by
   * - setup and hold in func, shift and bist at SS and FF, 32 and 8 ps
       uncertainty, 5% OCV
     - sign-off timing
   * - port budgets, drivers and loads
     - sign-off SDC check, from the specification's limits
   * - IR drop 3% per rail, 2 mW per macro
     - sign-off IR drop
   * - signal layers M1 to M7
     - sign-off routing
   * - 1 launch and 4 retires per cycle
     - testbench workload run (``launches_per_cycle``,
       ``retires_per_cycle``)
   * - launch latency 8 and save latency 6 cycles
     - testbench latency run (``launch_latency_cycles``,
       ``save_latency_cycles``)
   * - BIST under 6,000 cycles, 20 macros pass
     - testbench BIST run (``bist_cycles``) and its checks
   * - SLVT at most 32% of cells
     - the project's script on the final netlist
   * - idle power at most 15% of full load
     - idle run against workload run, the project's power script
   * - 48 chains of at most 200 flops, placement order, gates transparent
     - the project's scan shift simulation and floorplan check
   * - 52% utilization, 2:1 outline, pin edges, layers
     - the project's floorplan check in CI

RTL freeze
----------

The RTL is frozen at commit 98c8925, the RTL of every file of ``rtl/`` that
the whole sign-off run SO3 used. The outline above is the one that 52%
gives on it. A later change to the RTL needs a reason from a report, a
review or a failing test, and is recorded with that reason.

Risks
-----

The F loop and the bank read-add-write loops are the functional paths with
the least room, and the estimate above leaves about a third of the cycle on
the F loop. The macro inputs need about 50 ps of hold at FF, which the
channels must have room to buffer. Idle power depends on keeping the port
branch of the clock small and SLVT well under its cap. The port registers
must stay within 53 ps of their mean clock arrival along three edges of a
222 um block.
