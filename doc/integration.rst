Integration notes
=================

The chip carries six ``wrc`` blocks, one for each shader engine of 16
compute units. Each is a flat hard block with 20 register-file macros,
placed between the command processor on its north edge and the CU array on
its south edge, with the register bus, the TAP and scan on its west edge.
The outline is a 2:1 rectangle, planned at about 222 x 111 um, and it will
be fixed from the measured cell area at RTL freeze. The ports, packets,
registers and reset behaviour are specified in the interface specification
(*Interface of the wave residency controller*). This note covers what the
chip needs beyond that: clocks, resets, modes, port timing, power, the
hand-off views, and how to run BIST and scan.

The figures here are the specification's budgets or the plan's estimates.
Measured figures, and the list of checks that have run, are in the README
and the run records under ``runs/``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 48

   * - port
     - frequency
     - pin
     - notes
   * - ``fclk``
     - 937.5 MHz
     - north edge, centre
     - every port except the TAP is sampled and driven on its rising edge
   * - ``tck``
     - 50 MHz
     - west edge
     - asynchronous to ``fclk``, with ``tap_tdo`` changing on the falling
       edge
   * - both
     - 100 MHz
     - as above
     - the scan shift clock, on both ports at once

The block's own tree starts at the ``fclk`` pin. Its latency to the port
registers is in the hand-off Liberty, and the chip balances its sender and
receiver registers against that latency. Every crossing between ``fclk``
and ``tck`` is inside the block and ends in a synchronizer.

Resets
------

``rst_n`` resets the ``fclk`` domain and must be held low for at least 4
``fclk`` cycles. Assertion is asynchronous. After ``rst_n`` rises the block
takes 2 cycles to leave reset and then clears its charge and release banks,
and ``ld_ready``, ``pq_ready`` and the first credit rise together at most
140 cycles after ``rst_n`` rises. An AHB-Lite transfer may start in any
cycle after ``rst_n`` rises. It is held with ``ahb_hreadyout`` low until the
internal reset ends.

The CU array's credit counters for the four retire lanes must start at 0
with every ``rst_n`` reset of the block, because the block returns all 8
credits of each lane after each reset.

``tap_trst_n`` resets the TAP alone, and traffic on the other ports goes on.
Either reset may be applied alone, at any time. Neither can start a BIST
run.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - mode
     - the chip drives
     - the block's sign-off SDC holds
   * - func
     - ``scan_en`` = 0, ``fclk`` at 937.5 MHz, ``tck`` at 50 MHz
     - ``scan_en`` at 0 and the BIST mux selects on the functional inputs
   * - bist
     - as func, with the run started over AHB-Lite or the TAP
     - the select flop of each BIST controller (``select_q``) on the BIST
       inputs, and nothing else
   * - shift
     - ``scan_en`` = 1, the shift clock on ``fclk`` and ``tck``,
       ``rst_n`` and ``tap_trst_n`` high
     - the scan-enable pin of every scan flop at 1

No mode's SDC holds a clock gate's enable or test enable, because the timer
passes no edge through a gate whose enable is held at 1. In shift every
root gate is transparent through its test enable, which is ``scan_en``.
Chip-level timing should read the block's SDC of the same mode.

Port timing
-----------

Every port is registered inside the block close to its pin. Budgets count
from the mean clock arrival at the block's port registers. An input delay
is the chip's share from that clock edge to the pin, and an output delay is
the chip's share from the pin to the next edge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - chip's share
     - block's share
     - clock
     - notes
   * - north: ``ld_``, ``pq_``
     - 580 ps
     - 454.7 ps
     - ``fclk``
     - from and to the command processor
   * - south: ``lc_``, ``sv_``, ``rt_``
     - 430 ps
     - 604.7 ps
     - ``fclk``
     - from and to the CU array
   * - west: ``ahb_``
     - 530 ps
     - 504.7 ps
     - ``fclk``
     -
   * - west: ``scan_``
     - 40% of the period
     - the rest, less 32 ps
     - ``fclk``, or the shift clock
     - in shift every port is at 40%
   * - west: ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 8 ns (40%)
     - 11.97 ns
     - ``tck``
     -

The block's share is the period less the chip's share and 32 ps of setup
uncertainty. Hold is budgeted at zero on both sides: an input may change
at the mean clock arrival, and an output does not change before it. The
block is timed with every input driven by a ``BUFx2_ASAP7_75t_R``, the clock
ports by a ``BUFx4_ASAP7_75t_R``, and 10 fF on every output. A weaker driver
or a larger load needs a buffer at the chip level. ``rst_n`` and
``tap_trst_n`` are asynchronous and carry no budget.

Power
-----

The block's supply pins are its M9 straps. Inside the block, M1 to M7 carry
signals and M8 and M9 the power mesh. The block's static IR-drop limit is
3% per rail, judged from its M9 straps with 2 mW for each macro. The drop
of the chip's grid up to those straps adds to it, so the chip must budget
its own share on top of the block's.

An idle shader engine (no launches, every record resident, no preemption
request) must draw at most 15% of the block's full-load standard-cell power.
The block closes root clock gates on every unit that has nothing to do, and
only the port registers, the gates' enables, the timestamp counter, the
clock trunk and leakage keep drawing power.

Hand-off views
--------------

The views are built by make from a clean checkout, and none is kept in
the repository. Until the flow reaches a routed layout, the README says
which of them exist.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the routed block merged with the macros' layouts
   * - LEF
     - outline, pins (north and south on M5, west on M4), obstructions on
       M1 to M7, supply straps on M9
   * - Liberty
     - timing model of the block at SS and FF, whose arcs through the
       macros rest on their typical-only view and are estimates
   * - netlist
     - Verilog of the routed block, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - one file per mode: func, shift and bist
   * - scan and BIST map
     - every chain's flops in shift order with its clock, and the
       assignment of macros to BIST controllers
   * - reports
     - setup and hold per mode and corner, idle and workload power

The flow also uses a repair SDC that leaves ``scan_en`` and the BIST selects
free. It is not a sign-off view and the chip should not time with it. Until
the block is signed off, the views come from the best routed layout, and
the README says so.

Memory BIST
-----------

BIST runs March C- on all 20 macros at once. A run starts only while the
block is quiescent, as defined in the interface specification, section
"Where requests meet". The usual times are right after a reset, once the
ports accept, or after the CU array has drained. A start at any other time
is refused and sets the refused bit, and nothing else changes. A run takes
at most 1,500 ``fclk`` cycles (1.6 us), and during it ``ld_ready`` and
``pq_ready`` stay low and no credits are returned. Afterwards every macro
holds zeros, so the CHARGE and RELEASE windows read 0.

Over AHB-Lite:

#. Write 1 to ``BIST_START`` (0x0008).
#. Read ``STATUS`` (0x0004) until bit 1 (done) or bit 2 (refused) is 1.
   Bit 2 means that the block was not quiescent and no run took place.
#. Check bit 3 (failed).
#. Read ``BIST_PASS`` (0x000C). 0x000FFFFF means that all 20 macros passed.

Over the TAP:

#. Load the instruction ``BIST_START`` (1000), shift a 1 into the 1-bit
   data register and pass Update-DR.
#. Wait at least 1,500 ``fclk`` cycles and 4 ``tck`` cycles, which is 84
   ``tck`` cycles at 50 MHz. The status reaches the TAP through
   synchronizers and is up to 4 ``tck`` cycles old.
#. Load ``BIST_STATUS`` (1001), pass Capture-DR and shift out 24 bits,
   least significant first.
#. Bit 22 (refused) at 1 means that no run took place. Otherwise bit 20
   (done) must be 1, and bits 19:0 are the pass bits, all 1 when every
   macro passed. Capture again if bit 21 (running) is still 1.

Bit *m* of the pass bits stands for macro *m*, numbered as in the interface
specification, section "Memory BIST", which also gives each macro's
instance and controller.

Scan
----

The block has 48 chains on ``scan_in[47:0]`` and ``scan_out[47:0]``, of at
most 200 flops each. The chains are stitched in placement order in the
layout, so their contents come from the scan map of each hand-off and not
from the RTL. The ``tck`` flops are on a chain of their own, no chain mixes
the two clocks, and no chain ends on the first stage of a synchronizer.
In functional mode ``scan_out`` is not specified: the RTL drives 0, and the
layout drives the last flop of each chain.

To shift, hold ``scan_en`` at 1 and both resets high, and drive the
100 MHz shift clock on ``fclk`` and ``tck``. Every root clock gate is then
transparent. A load of 200 flops takes 2.0 us.

The macros are not on the chains. In a capture cycle their read registers
take whatever the macros return, so test generation must treat the macro
outputs as unknown. BIST covers the macros themselves.
