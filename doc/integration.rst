Integration notes
=================

The chip carries six ``wrc`` blocks, one for each shader engine of 16
compute units. Each is a flat hard block with 20 register-file macros. It
sits between the command processor, which faces its north edge, and the CU
array, which faces its south edge. The register bus, the TAP and scan enter
on its west edge. The ports, packets, registers and reset behaviour are
specified in the interface specification (*Interface of the wave residency
controller*). This note covers what the chip needs beyond that.

Figures marked as measured were read from one layout, the hand-off layout.
It is the layout of release 2.0 (``runs/release-2.0.rst``): release 1.1's
function at a fabric clock of 1,000 MHz, laid out anew from its RTL
(``doc/plan-2.0.rst``). It is named by its final DEF and netlist, whose
hashes stand at the head of ``doc/test_maps-2.0.rst``, and the manifest of
the package built from it carries the same netlist hash. Release 2.0 keeps
release 1.0's outline, every pin and the pin order, so a chip that was
planned with release 1.0 or 1.1 takes it in the same slot; its placement,
timing models and maps are new. Other figures are the specification's
budgets.

Outline and pins
----------------

The outline is 218.16 x 109.08 um and was fixed at RTL freeze. The chip
must reserve exactly this slot. The abstract obstructs the whole outline on
M1 to M9, so no chip wire may cross the block. Signals connect only at the
pins below, and the supplies at the M9 straps (see Power).

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 16 16

   * - edge
     - ports
     - pins
     - layer
     - chip's share
     - block's share
   * - north
     - ``ld_``, ``pq_``, ``fclk``, ``rst_n``
     - 166
     - M5
     - 580 ps
     - 388.0 ps
   * - south
     - ``lc_``, ``sv_``, ``rt_``
     - 309
     - M5
     - 430 ps
     - 538.0 ps
   * - west
     - ``ahb_``
     - 97
     - M4
     - 530 ps
     - 438.0 ps
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 97
     - M4
     - 40% of the period
     - the rest, less 32 ps
   * - west
     - ``tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n``
     - 5
     - M4
     - 8 ns (40%)
     - 11.97 ns

The pin counts are those of the hand-off layout's abstract. ``fclk`` and
``rst_n`` are placed at the centre of the north edge. The chip's shares are
those of release 1.x, so at 1.000 ns the block's share of each ``fclk`` port
is 66.7 ps smaller than there.

Every output comes from a register through buffers, and every input that
the block reads is sampled by registers at the first ``fclk`` edge (``tck``
for the TAP), some after a few gates of logic. Placement did not keep these
registers near their pins, though. In release 2.0 the AHB-Lite registers
sit 85 to 174 um from their west-edge pins and the farthest ``lc_`` register
121 um from its pin (Port registers, below). Budgets count
from the mean clock arrival at the block's port registers. An input delay is
the chip's share from that clock edge to the pin, and an output delay is the
chip's share from the pin to the next edge. The block's share is the period
less the chip's share and 32 ps of setup uncertainty. Hold is budgeted at
zero on both sides: an input may change at the mean clock arrival, and an
output does not change before it. ``scan_in[47]``, ``scan_out[47]`` and the
TAP pins are timed on ``tck``, the other scan pins on ``fclk``. ``rst_n``
and ``tap_trst_n`` are asynchronous and carry no budget.

The block is signed off with every input driven by a ``BUFx2_ASAP7_75t_R``,
the clock ports by a ``BUFx4_ASAP7_75t_R``, and 10 fF on every output. A
weaker driver or a larger load needs a buffer at the chip level.

Port registers
--------------

We trace each signal pin of the final DEF forward (an output backward)
through at most four gates to its first registers, and measure the
Manhattan distance from the pin to each register's centre.
``make port-distance PORT_DEF=<DEF> PORT_NAME=<name>`` prints the table for
any DEF (``scripts/port_distance.py``). The gates counted include hold
buffers, load-enable muxes and the inverter that follows a flop with only
an inverted output. The release 2.0 figures come from the final DEF of the
release run (commit 62963a8, clean clone, ``runs/release-2.0.rst``, DEF
sha256 ``93587c12...``), the release 1.0 figures from its final DEF
(``make release-1.0-layout``, sha256 ``daece4a8...``). Both were measured
with the script of commit a12884e.

.. list-table:: First registers within four gates, distance from the pin in um
   :header-rows: 1
   :widths: 10 8 12 14 30 14 12

   * - ports
     - dir
     - registered (of all)
     - 2.0 min to max
     - 2.0 farthest pair
     - 1.0 min to max
     - 2.1 min to max
   * - ``ld_``
     - in
     - 65 of 129
     - 5.3 to 53.8
     - ``ld_desc[4]``, ``u_intake.port_desc[4]``
     - 3.1 to 54.6
     - 5.3 to 53.8
   * - ``ld_``
     - out
     - 1 of 1
     - 16.1
     - ``ld_ready``
     - 18.1
     - 16.1
   * - ``pq_``
     - in
     - 25 of 33
     - 5.2 to 77.7
     - ``pq_req[18]``, ``u_preempt.taken_mask[6]``
     - 3.7 to 59.0
     - 5.2 to 77.7
   * - ``pq_``
     - out
     - 1 of 1
     - 14.6
     - ``pq_ready``
     - 54.4
     - 14.6
   * - ``lc_``
     - out
     - 139 of 139
     - 2.7 to 120.9
     - ``lc_desc[45]``, ``u_launch.lc_desc[45]``
     - 1.6 to 96.6
     - 2.7 to 120.9
   * - ``sv_``
     - in
     - 1 of 1
     - 2.7 to 35.9
     - ``sv_ready``, ``u_preempt.save_taken``
     - none within four gates
     - 2.7 to 35.9
   * - ``sv_``
     - out
     - 64 of 65
     - 1.8 to 56.1
     - ``sv_cmd[5]``, ``u_preempt.sv_cmd[5]``
     - 2.2 to 94.5
     - 1.8 to 56.1
   * - ``rt_``
     - in
     - 96 of 100
     - 29.2 to 85.2
     - ``rt_valid[2]``, ``g_lane[2].u_lane.arrived``
     - 37.0 to 100.9
     - 29.2 to 85.2
   * - ``rt_``
     - out
     - 4 of 4
     - 53.5 to 66.4
     - ``rt_credit[3]``
     - 59.0 to 68.8
     - 53.5 to 66.4
   * - ``ahb_``
     - in
     - 39 of 63
     - 84.6 to 136.3
     - ``ahb_haddr[2]``, ``u_regs.address_q[0]``
     - 83.1 to 160.4
     - 84.6 to 136.3
   * - ``ahb_``
     - out
     - 33 of 34
     - 91.0 to 174.3
     - ``ahb_hrdata[26]``, ``u_regs.hrdata_q[26]``
     - 30.2 to 183.7
     - 91.0 to 174.3
   * - ``tap_``
     - in
     - 2 of 2
     - 130.1 to 134.0
     - ``tap_tms``, ``u_tap.state_q[1]``
     - 41.1 to 53.4
     - 130.1 to 134.0
   * - ``tap_``
     - out
     - 1 of 1
     - 4.3 to 84.5
     - ``tap_tdo``, ``u_tap.tdo_q``
     - 32.5
     - 4.3 to 84.5
   * - ``scan_``
     - in
     - 36 of 49
     - 30.5 to 154.7
     - ``scan_en``, ``u_tap.u_status_sync.sync_out[17]`` (scan enable)
     - 14.8 to 100.0
     - 30.5 to 154.7
   * - ``scan_``
     - out
     - 47 of 48
     - 4.3 to 138.1
     - ``scan_out[47]``, ``u_tap.u_status_sync.sync_out[1]``
     - 5.2 to 84.4
     - 4.3 to 138.1
   * - ``rst_n``, ``tap_trst_n``
     - in
     - 2 of 2
     - 2.8 to 73.6
     - ``rst_n``, ``u_reset_sync.reset_n``
     - 2.8 to 103.1
     - 2.8 to 73.6

Release 2.1 changes metal only and moves no cell, so its column equals
release 2.0's: ``make port-distance PORT_DEF=build/eco/flow/wrc_final.def
PORT_NAME=release-2.1`` on the working build of the change (the patch of
commit 452a3a3, which is the release's) printed the same table, line for
line, as on release 2.0's final DEF.
The clock ports are left out, since their first gates are the clock tree.

Thirty-three inputs and ``ahb_hresp`` reach no register in either release.
The interface ignores them or the block does not read them:
``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize``,
``ahb_htrans[0]``, ``ahb_hwdata[15]`` and ``ahb_hwdata[31:22]``,
``pq_req[7]`` and ``pq_req[31:28]``, and bit 0 of each lane's
``rt_event``. ``ahb_hresp`` is tied to 0. The other ports with fewer
registers than ports have their first registers behind more than four
gates in the final DEF. In release 2.0 these are 63 ``ld_desc`` bits,
``ld_valid``, three ``pq_req`` bits, ``sv_cmd[6]`` and 14 scan ports,
mostly behind hold buffers that the flow adds after routing. In the placed
DEF of the same run every ``ld_`` and ``pq_`` port has its registers within
four gates.

Delays of the farthest pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths of the farthest pair of each interface were timed at SS (0.63 V,
100 C, 5% OCV) in mode func on the release 2.0 final database with the SS
SPEF of the release run's sign-off, by ``make port-paths`` (the session
``flow/port_paths.tcl``, commit a12884e, four threads). The gates are the
cells between the pin and the register, the register's own clock-to-output
apart, and the wire delay is the sum of the steps into each pin. The timer takes the worst path between the pair, which can pass more
gates than the shortest one that the trace counts (``tap_tms``).

.. list-table:: Release 2.0, farthest port registers, setup at SS, ps
   :header-rows: 1
   :widths: 22 9 7 10 12 10 10

   * - port and register
     - um
     - gates
     - gate delay
     - clock to output
     - wire delay
     - slack
   * - ``ld_desc[4]``, ``u_intake.port_desc[4]``
     - 53.8
     - 4
     - 168.8
     -
     - 6.2
     - 150.9
   * - ``ld_ready``
     - 16.1
     - 2
     - 117.2
     - 66.4
     - 4.2
     - 168.8
   * - ``pq_req[18]``, ``u_preempt.taken_mask[6]``
     - 77.7
     - 3
     - 162.8
     -
     - 15.1
     - 140.1
   * - ``pq_ready``
     - 14.6
     - 2
     - 152.4
     - 70.3
     - 2.5
     - 132.4
   * - ``lc_desc[45]``
     - 120.9
     - 2
     - 171.2
     - 124.2
     - 20.8
     - 189.5
   * - ``sv_ready``, ``u_preempt.save_taken``
     - 35.9
     - 4
     - 154.0
     -
     - 3.5
     - 318.8
   * - ``sv_cmd[5]``
     - 56.1
     - 4
     - 219.5
     - 63.8
     - 8.0
     - 217.6
   * - ``rt_valid[2]``, ``g_lane[2].u_lane.arrived``
     - 85.2
     - 4
     - 162.4
     -
     - 7.0
     - 280.7
   * - ``rt_credit[3]``
     - 66.4
     - 2
     - 148.1
     - 89.6
     - 7.3
     - 261.7
   * - ``ahb_haddr[2]``, ``u_regs.address_q[0]``
     - 136.3
     - 4
     - 195.8
     -
     - 16.6
     - 162.7
   * - ``ahb_hrdata[26]``
     - 174.3
     - 3
     - 180.8
     - 61.9
     - 44.8
     - 122.0
   * - ``tap_tms``, ``u_tap.state_q[1]``
     - 134.0
     - 5
     - 334.9
     -
     - 19.6
     - 11,564.8
   * - ``tap_tdo``
     - 84.5
     - 2
     - 164.1
     - 109.3
     - 14.1
     - 1,657.4
   * - ``scan_out[47]``, ``u_tap.u_status_sync.sync_out[1]``
     - 138.1
     - 3
     - 200.6
     - 112.5
     - 15.1
     - 11,627.4

``scan_en`` is held at 0 in func, so its pair has no path there. Every pair
meets its budget, the far ones by more than 120 ps, so the distance costs
release 2.0 no timing. It costs delay all the same: over the 139 ``lc_``
outputs the delay from register clock to pin grows by 1.56 ps per um of
distance (least squares, 2.7 to 120.9 um, same run), and over the 64
``sv_`` outputs by 1.73 ps per um. Most of it is in the gates, because the
repair buffers the long wires; the wire itself takes 0.08 to 0.26 ps per
um on the paths above. The next base layout places these registers at their
edge (``doc/plan-2.0.rst``, Port registers in the next base layout).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - port
     - frequency
     - notes
   * - ``fclk``
     - 1,000 MHz (937.5 MHz in releases 1.0 and 1.1)
     - every port except the TAP and chain 47 is sampled and driven on its
       rising edge
   * - ``tck``
     - 50 MHz
     - asynchronous to ``fclk``, with ``tap_tdo`` changing on the falling
       edge
   * - both
     - 100 MHz
     - the scan shift clock, on both ports at once

The block's own trees start at the ``fclk`` and ``tck`` pins. The chip
balances its sender and receiver registers against the mean arrival at the
block's registers, which the hand-off layout's sign-off measured as follows
(release 1.1: 225, 168 and 136 ps for ``fclk``, 107, 78 and 62 ps for
``tck``).

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``fclk``
     - 224 ps
     - 165 ps
     - 132 ps
   * - ``tck``
     - 133 ps
     - 97 ps
     - 77 ps

Every crossing between ``fclk`` and ``tck`` is inside the block and ends in
a synchronizer.

Resets
------

``rst_n`` resets the ``fclk`` domain and must be held low for at least 4
``fclk`` cycles. Assertion is asynchronous. After ``rst_n`` rises the block
takes 2 cycles to leave reset and then clears its charge and release banks
through the BIST controllers, which takes 128 cycles. ``ld_ready``,
``pq_ready`` and the first credit rise together at most 140 cycles after
``rst_n`` rises. An AHB-Lite transfer may start in any cycle after
``rst_n`` rises. It is held with ``ahb_hreadyout`` low until the internal
reset ends.

The CU array's credit counters for the four retire lanes must start at 0
with every ``rst_n`` reset of the block, because the block returns all 8
credits of each lane after each reset.

``tap_trst_n`` resets the TAP alone, and traffic on the other ports goes on.
After it rises, the TAP stays in Test-Logic-Reset for the first two rising
edges of ``tck``. Either reset may be applied alone, at any time, and
neither can start a BIST run.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - mode
     - the chip drives
     - the block's SDC holds
   * - func
     - ``scan_en`` = 0, ``fclk`` at 1,000 MHz, ``tck`` at 50 MHz
     - ``scan_en`` at 0
   * - bist
     - as func, and the run is started over AHB-Lite or the TAP
     - nothing
   * - shift
     - ``scan_en`` = 1, the shift clock on ``fclk`` and ``tck``,
       ``rst_n`` and ``tap_trst_n`` high
     - the scan-enable pin of every scan flop at 1

No mode's SDC holds the select flops of the BIST controllers (``select_q``),
which drive the macros' input muxes. They switch at the fabric clock in
functional operation as well, at the start and end of the bank clear after
every ``rst_n`` and of every BIST run, so func and bist time the BIST paths
into the macros along with the functional paths. bist differs from func only
in leaving ``scan_en`` free. No mode's SDC holds a clock gate's enable or
test enable either, because the timer passes no edge through a gate whose
enable is held at 1. In shift every root gate is transparent through its
test enable, which is ``scan_en``. Chip-level timing should read the
block's SDC of the same mode.

Memory BIST
-----------

BIST runs March C- on all 20 macros at once, in three controllers. Which
macro sits on which controller, its position there and its pass bit are in
the BIST map in ``doc/test_maps-2.0.rst``. The north controller walks 128
addresses and is busy for 1,282 cycles, and the west and east controllers
walk 64 addresses in 642 cycles. The specification allows at most 1,500
``fclk`` cycles from the ``BIST_START`` write to the done bit, and the
testbench of the hand-off layout's sign-off measured 1,293.

A run starts only while the block is quiescent, as defined in the interface
specification, section "Where requests meet". The usual times are right
after a reset, once the ports accept, or after the CU array has drained. A
start at any other time is refused and sets the refused bit, and nothing
else changes. During a run ``ld_ready`` and ``pq_ready`` stay low and no
credits are returned. Afterwards every macro holds zeros, so the CHARGE and
RELEASE windows read 0.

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

Retire-event errors
-------------------

From release 1.1 the block reports retire and save-done events for records
that are not resident, events for a CU outside their lane and second events
for a record held behind a waiting save. Bring-up software reads the first
such error and a count in ``EVENT_ERROR`` (0x0024), sees its flag in
``STATUS`` bit 7, clears it by writing 1, and tells release 1.0 from the
later ones by the ID version (0x02 from release 1.1). Release 2.0 reads as
release 1.1, so software that turns times into ``fclk`` cycles (``TIME``,
deadlines) must take the clock rate from the chip. The check changes
nothing else, so a chip that drives the CU array's events correctly sees no
difference.

Scan
----

The block has 48 chains on ``scan_in[47:0]`` and ``scan_out[47:0]``. In
the hand-off layout chains 0 to 46 hold 195 or 196 ``fclk`` flops and chain
47 holds the 94 ``tck`` flops. The 40 spare flops (``spare_*``) are on no
chain. No chain mixes the two clocks, and no chain
ends on the first stage of a synchronizer. The chains are stitched in
placement order, so their contents come from the scan map of each hand-off
and not from the RTL. The scan map in ``doc/test_maps-2.0.rst`` lists every
chain's flops in shift order. Each flop feeds the next one from its
inverting output, so the map also says which flops hold the complement of
the bit shifted in.

To shift, hold ``scan_en`` at 1 and both resets high, and drive the
100 MHz shift clock on ``fclk`` and ``tck``. Every root clock gate is then
transparent. A load of the longest chain (196 flops) takes 1.96 us. In
functional mode ``scan_out`` is not specified: the RTL drives 0, and the
layout drives the last flop of each chain.

The macros are not on the chains. In a capture cycle their read registers
take whatever the macros return, so test generation must treat the macro
outputs as unknown. BIST covers the macros themselves.

Power
-----

The supply pins are the block's M9 straps, 20 for ``VDD`` and 20 for
``VSS``, running north to south across the outline. Inside the block M1 to
M7 carry signals and M8 and M9 the power mesh. The chip connects its grid
to these straps.

The block's static IR-drop limit is 3% per rail, judged from its M9 straps
with 2 mW for each macro. The hand-off layout's sign-off measured 1.55% on
``VDD`` (10.8 mV) and 1.58% on ``VSS`` (11.0 mV). The drop of the chip's
grid up to the straps adds to this, so the chip must budget its own share
on top of the block's.

The same sign-off put the block at 72.4 mW in the workload run at TT and
1.0 GHz, of which 64.8 mW is the macros. That is 3.2 mW a macro on average, more than
the 2 mW that the IR-drop limit assumes. The macro figure rests on a
typical-only register-file view and is an estimate.

An idle shader engine (no launches, every record resident, no preemption
request) must draw at most 15% of the block's full-load standard-cell
power. The block closes root clock gates on every unit that has nothing to
do, and only the port registers, the gates' enables, the timestamp counter,
the clock trunk and leakage keep drawing power. The hand-off layout draws
9.9% of full load in idle at SS (2.099 against 21.11 mW) and 6.5% at TT,
standard cells only and with the register files' typical view, so the
figures are estimates. They hold while the command processor keeps
``ld_desc`` steady with ``ld_valid`` low. With a new word there in every idle
cycle the port register follows it, and a layout run of release 2.0 drew
13.6% at SS instead of 9.8% (``runs/speed-2.0.rst``).

Spare cells
-----------

The block carries 470 spare cells in ten clusters, for changes in metal
only: four at the tracker and the event check, one at each lane and two at
the register block. Each holds 33 gates (inverters, buffers, NAND, NOR, AND,
OR, AND-OR, OR-AND and XOR cells), 4 flops without scan and 10 tie cells
that hold their inputs low. They are named ``spare_<cluster>_<kind>_<n>``,
have no fan-out and are kept from repair. The flops are clocked with their
nearest register and hold 0. The chip sees them only in the cell count.

Hand-off package
----------------

``make handoff`` builds one folder, ``$(FLOW_DIR)/handoff``, from the final
layout. Its ``MANIFEST.txt`` lists every file with its size and sha256, the
commit of the checkout (marked dirty when the tree had changes), the flow
folder and the time it was written. The manifest is written last, so a
folder without one is incomplete.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - file
     - models
     - leaves out
   * - ``gds/wrc.gds``
     - the routed block merged with the cells' layouts
     - the register files, which have no layout in the kit and stay empty
       cells on their LEF pins
   * - ``netlist/wrc.v``
     - the routed block with its scan chains, for simulation and timing
     - taps, fillers and supply connections
   * - ``netlist/wrc_physical.v``
     - the same with every tap and filler and the ``VDD`` and ``VSS``
       connections, for physical verification
     -
   * - ``lef/wrc.lef``
     - outline, signal pins, supply straps, obstruction of the outline
     - the block's inner wires
   * - ``lib/wrc_<mode>_<corner>.lib``
     - timing at the ports (below)
     - power, and the reset bound
   * - ``spef/wrc_<corner>.spef``
     - parasitics of every net of the routed block at SS, TT and FF
     -
   * - ``sdc/wrc_<mode>.sdc``
     - the sign-off constraints of func, shift and bist, and the base file
       that each of them reads
     -
   * - ``maps/``
     - scan map and BIST map, as tables and as ``test_maps.rst``
     -
   * - ``reports/timing``, ``reports/power``
     - timing per mode and corner, idle and workload power
     -
   * - ``signoff/ir_drc_lvs.txt``
     - the verdict, figures and items of the IR-drop, DRC and LVS checks,
       copied from the sign-off report of the same layout
     - nothing is rerun or judged again

The GDS and DEF in the package must be the files that the sign-off report
judged, or the build stops. DRC in that report ran the deck on 49 of the
die's 242 windows, and LVS traced the metal to the cells' pins without
extracting devices, because the kit has no LVS deck.

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - corners
   * - ``wrc_func_SS.lib``, ``wrc_func_TT.lib``, ``wrc_func_FF.lib``
     - func
     - SS, TT, FF
   * - ``wrc_shift_SS.lib``, ``wrc_shift_FF.lib``
     - shift
     - SS, FF
   * - ``wrc_bist_SS.lib``, ``wrc_bist_TT.lib``, ``wrc_bist_FF.lib``
     - bist
     - SS, TT, FF

Each model was written from the final layout with the same corner's SPEF,
one session a corner, from the mode's SDC with ``set_driving_cell`` left
out. The first line of each file names its mode, corner, netlist and
parasitics. The models hold setup and hold at every input that the block
reads, clock-to-output at every output, and the clocks' own checks. The
inputs that the interface ignores and the constant ``ahb_hresp`` have no
arc. Release 2.0 adds the bist models, written from the bist SDC, in which
``scan_en`` is free; releases 1.0 and 1.1 had none.

The models carry no derate on their clock-to-output arcs, while their setup
and hold already include the block's 5% derate. The chip must derate the
``wrc`` instance like any other cell (0.95 early and 1.05 late), and the
driving cell of each input is the chip's own. Read that way, every port's
setup and hold slack in the hand-off layout's models lay within 0.8 ps of
flat timing of the same layout (``make check-liberty``). Without the derate
the outputs read up to 30 ps better than flat timing. The paths from
``rst_n`` and ``tap_trst_n`` are bounded to 1 ns inside the block by an
exception, which a model can't hold. The block's sign-off covers them, so
the models' arcs from these two pins are no budget for the chip. The same
holds for the crossing bound between ``fclk`` and ``tck`` (1 ns with the
capture clock's latency left out): in the bist models, ``scan_en`` reaches
the scan-enable pins of the test-clock chain under that bound, and the
model's setup arc to ``tck`` credits the block's ``tck`` insertion delay,
which the bound leaves out. In wrc20's layout that arc reads 46 ps better
than flat timing, and the worst ``scan_en`` slack in mode bist at SS is
that crossing, 409.9 ps in flat timing against 418.4 ps in the model
(the working build of commit ad70419). ``scan_en`` is 0 in memory BIST by
the interface specification, and the block's sign-off times the bound.

Constraints
~~~~~~~~~~~

Each mode's file sets ``wrc_mode`` and reads ``wrc_base.sdc`` from its own
folder. The base file begins with ``source /opt/signoff/sdc.tcl``, the SDC
helper of the sign-off command. It defines ``at_mean_arrival``, which gives
the port delays the options ``-clock CLOCK -reference_pin PIN`` for the
register nearest the mean clock arrival once the tree is built
(``clock_tree_built`` set to 1), and ``-clock CLOCK`` before. A user needs
that file at that path, or a file there that defines ``at_mean_arrival``
and ``mean_clock_arrival`` the same way. The SDCs name leaf pins inside the
block, so they apply to the netlist (flat timing), not to the models.

Checks of the views
-------------------

``make check-views`` runs the checks below, and ``make check-views-bad``
shows that each one refuses a bad input. All passed on the hand-off
layout.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - check
     - holds
     - bad input
   * - ``check-lef``
     - outline, every port of the netlist as a pin, each pin on the edge and
       layer of its prefix, ``VDD`` and ``VSS`` with M9 straps, and a read
       of the abstract by the layout tool
     - ``ld_valid`` moved to M3 and the ``VSS`` pin removed
   * - ``check-liberty``
     - each model reads into the timer, and the worst setup and hold slack
       of every port agrees with flat timing of the layout and its SPEF at
       the model's corner within 2 ps, with the resets left out and the
       clocks' path groups alone (the bounds across the block have no form
       in a model)
     - the FF model against the layout at SS, and a model cut short
   * - ``check-sdc``
     - each mode's SDC reads on the final netlist with no unmatched object
     - the func SDC with a misspelt port and a pin that does not exist
   * - ``test-maps``
     - every chain traced in the netlist equals the scan stage's table, and
       every macro has one controller and one pass bit
     - the SI pins of two flops of chains 5 and 6 swapped

The 2 ps tolerance covers the interpolation of the models' output tables at
the 10 fF load, which falls between two characterized loads. It is 0.2% of
the fabric period and a quarter of the hold uncertainty.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make views``
     - GDS, abstract, functional models and SPEF per corner, netlist and
       SDC in ``$(FLOW_DIR)/views``
   * - ``make views-release``
     - the release views with their header lines in
       ``$(FLOW_DIR)/views/release``, shift models included
   * - ``make test-maps``
     - scan and BIST maps in ``$(FLOW_DIR)/views/maps``
   * - ``make handoff``
     - the whole package, after ``timing-reports`` and ``power-reports``
   * - ``make views-commit``
     - copies the release 2.0 views to ``views/2.0/`` and the maps to
       ``doc/test_maps-2.0.rst``
   * - ``make release-1.0``, ``make release-1.1``, ``make release-2.0``
     - rebuild a release, its views included, from its own commit
   * - ``make release-2.0-layout``
     - release 2.0's final database and DEF alone, for a metal-only change

The committed views under ``views/2.0/`` are the abstract, the timing models
and the SDCs of the hand-off layout; ``views/1.0/`` and ``views/1.1/`` hold
those of the earlier releases. Their header lines hold no date, path or
commit, so a rebuild of the same layout gives the same files.

Known limitations and open items
--------------------------------

* Hold at FF has 14.8 ps in the worst mode of the hand-off layout's
  sign-off, and inside a larger chip the flat timing of the block may read
  a few ps worse than the block alone.
* The fclk register clock arrivals spread over 22.6 ps in release 2.0
  (40.7 ps in release 1.1, 26.0 ps in release 1.0).
* In release 2.0, ``ID`` reads as in release 1.1, so software cannot tell
  release 2.0 from 1.1 by the block alone. Release 2.1 and ``wrc20`` read
  version 0x03.
* A descriptor that waits in the port register keeps the intake's
  register file clocked, so the chip's command processor should not hold
  ``ld_valid`` high against a full queue while the engine is meant to idle.
* The register files have a typical-only view. Their timing carries a 10%
  derate, and their power is an estimate that exceeds the 2 mW per macro of
  the IR-drop limit.
* The register files have no layout, so DRC and LVS treat them as black
  boxes on their LEF pins.
* The models leave out the reset bound and the crossing bound between
  ``fclk`` and ``tck``.
* The chip's own IR-drop share and its clock balancing to the arrivals above
  are the chip's to close.
* The port registers of release 2.0 sit up to 174 um from their pins (Port
  registers). Their paths meet the budgets, but the block's share that they
  use grows with the distance.

The 20-CU block wrc20
---------------------

``wrc20`` is the same design for shader engines of 20 CUs, a block of its
own (cell ``wrc20``) that a chip library can hold beside ``wrc``. Everything
above holds for it except what follows; the figures come from the layout of
its release 1.0 (``runs/wrc20-release-1.0.rst``), whose final DEF is named
at the head of ``doc/test_maps-wrc20-1.0.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - ``wrc`` release 2.1
     - ``wrc20`` release 1.0
   * - outline
     - 218.16 x 109.08 um
     - 235.44 x 117.72 um, fixed at its RTL freeze
   * - pins (north, south, west)
     - 166, 309, 199
     - 166, 309, 207, in their own places (``doc/plan-wrc20.rst``, Pins)
   * - scan chains, ``scan_in`` and ``scan_out``
     - 48 (chain 47 on ``tck``)
     - 52 (chain 51 on ``tck``)
   * - register-file macros
     - 20
     - 22
   * - TAP IDCODE
     - 0x0A770001
     - 0x0A771001
   * - views
     - ``views/2.1/``
     - ``views/wrc20-1.0/``, the files named ``wrc20_*``

The chip's scan controller must drive 52 chains; the tester reads the
chain order from ``doc/test_maps-wrc20-1.0.rst``, whose BIST map lists the
22 macros with their pass bits.

Port registers of wrc20
~~~~~~~~~~~~~~~~~~~~~~~

``wrc20`` is the first layout whose port registers are fenced at their
pins before global placement (``doc/plan-wrc20.rst``). ``make BLOCK=wrc20
check-port-distance`` and ``check-port-distance-final`` hold them to 18 um
on the placed and the final DEF, with the exceptions of
``flow/wrc20/port_distance.toml``. The table gives the farthest first
register within four gates on the final DEF (``make BLOCK=wrc20
port-distance``) beside release 2.1's.

.. list-table:: Farthest first register, distance from the pin in um
   :header-rows: 1
   :widths: 12 8 16 40 12

   * - ports
     - dir
     - wrc20 min to max
     - wrc20 farthest pair
     - 2.1 min to max
   * - ``ld_``
     - in
     - 1.5 to 12.9
     - ``ld_desc[3]``, ``u_core.u_intake.port_select[5]``
     - 5.3 to 53.8
   * - ``ld_``
     - out
     - 8.2
     - ``ld_ready``
     - 16.1
   * - ``pq_``
     - in
     - 3.9 to 9.5
     - ``pq_req[11]``, ``u_core.u_preempt.taken_saves[3]``
     - 5.2 to 77.7
   * - ``pq_``
     - out
     - 5.7
     - ``pq_ready``
     - 14.6
   * - ``lc_``
     - out
     - 1.7 to 11.4
     - ``lc_cu[0]``, ``u_core.u_launch.lc_cu[0]``
     - 2.7 to 120.9
   * - ``sv_``
     - in
     - 4.4 to 6.8
     - ``sv_ready``, ``u_core.u_preempt.save_taken``
     - 2.7 to 35.9
   * - ``sv_``
     - out
     - 2.3 to 12.3
     - ``sv_cmd[2]``, ``u_core.u_preempt.sv_cmd[2]``
     - 1.8 to 56.1
   * - ``rt_``
     - in
     - 2.3 to 15.2
     - ``rt_valid[2]``, ``u_core.g_lane[2].u_lane.arrived_event[20]``
     - 29.2 to 85.2
   * - ``rt_``
     - out
     - 3.0 to 4.8
     - ``rt_credit[0]``
     - 53.5 to 66.4
   * - ``ahb_``
     - in
     - 2.1 to 10.1
     - ``ahb_hwdata[6]``, ``u_core.u_regs.write_data_q[6]``
     - 84.6 to 136.3
   * - ``ahb_``
     - out
     - 2.0 to 13.7
     - ``ahb_hrdata[3]``, ``u_core.u_regs.hrdata_q[3]``
     - 91.0 to 174.3
   * - ``tap_``
     - in
     - 3.9 to 6.4
     - ``tap_tdi``, ``u_core.u_tap.data_shift_q[25]``
     - 130.1 to 134.0
   * - ``tap_``
     - out
     - 4.5 to 4.9
     - ``tap_tdo``
     - 4.3 to 84.5

Scan, clocks and resets have no bar: the scan ports reach registers up to
87.0 um away (``scan_en`` fans out to every scan flop), and ``rst_n`` its
synchronizer at up to 103.4 um, bounded to 1 ns by the constraints.

The farthest pair of each interface, timed at SS (0.63 V, 100 C, 5% OCV) in
mode func on the final database with the SS SPEF of sign-off (``make
BLOCK=wrc20 port-paths``, four threads), and the tightest path of each
interface:

.. list-table:: wrc20, setup at SS, ps
   :header-rows: 1
   :widths: 34 8 7 10 11 10 10

   * - port and register
     - um
     - gates
     - gate delay
     - clock to output
     - wire delay
     - slack
   * - ``ld_desc[3]``, ``port_select[5]`` (farthest)
     - 12.9
     - 4
     - 129.3
     -
     - 2.2
     - 183.5
   * - ``ld_desc[3]``, ``stored_priority[20]`` (tightest)
     - 2.2
     - 8
     - 280.8
     -
     - 1.9
     - 42.2
   * - ``pq_req[11]``, ``taken_saves[3]`` (farthest)
     - 9.5
     - 4
     - 159.2
     -
     - 0.3
     - 164.9
   * - ``lc_cu[0]`` (farthest)
     - 11.4
     - 2
     - 94.2
     - 69.5
     - 2.3
     - 344.7
   * - ``sv_cmd[2]`` (farthest)
     - 12.3
     - 3
     - 136.9
     - 63.3
     - 2.9
     - 305.6
   * - ``rt_valid[2]``, ``arrived_event[20]`` (farthest)
     - 15.2
     - 4
     - 207.0
     -
     - 2.8
     - 264.3
   * - ``rt_valid[3]``, ``arrived_event[1]`` (tightest)
     - 6.0
     - 7
     - 333.7
     -
     - 2.4
     - 142.0
   * - ``ahb_hrdata[3]`` (farthest)
     - 13.7
     - 2
     - 83.3
     - 76.2
     - 2.7
     - 248.4
   * - ``ahb_hsel``, ``address_q[1]`` (tightest)
     - 6.9
     - 10
     - 302.0
     -
     - 2.2
     - 64.2

The wire to the farthest register costs at most 2.2 ps on the north inputs
and 2.9 ps on the south outputs; in release 2.0 the farthest north inputs
took 6.2 ps (``ld_desc[4]``, 53.8 um) and 15.1 ps (``pq_req[18]``,
77.7 um) of wire. The tightest input paths are set by
their gates, not by distance: ``ld_desc[3]`` loads the stored priority
through eight gates with 42.2 ps to spare, the block's worst setup path, and
``ahb_hsel`` reaches the address register through ten with 64.2 ps.

