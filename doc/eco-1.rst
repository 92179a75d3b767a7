ECO 1: retire-event protocol errors
===================================

Release 1.1 reports retire and save-done events whose record is not resident,
as the interface specification describes under *Event protocol errors
(release 1.1)*. The change is made as an engineering change order (ECO) on the
routed release 1.0 database. Release 1.0 is the RTL at commit 98c8925 and its
layout as signed off in ``runs/release-1.0.rst``; its RTL, testbench, flow and
constraints stay as they are, so that ``make`` still rebuilds it exactly.

This plan gives the logic, where it connects to the 1.0 design, its clocks,
scan and reset, and how the layout is changed. The RTL change is the patch
``eco/release-1.1.patch``, which the build applies to a copy of the sources.

Logic
-----

Each lane hands its taken event to the tracker (``event_valid``,
``event_cu``, ``event_record``, the ``taken_*`` registers), and the tracker
clears the record's bit in its resident map (``u_tracker.resident``, 16 x 32
flops) at the edge that ends the cycle of the release. The check reads the
same map in that cycle, with the taken registers as the select:

.. code-block:: none

   lane_error[q] = check_duplicate[q]
                 | event_valid[q] & ~(OR over c in 4q..4q+3 of
                                      (event_cu[q] == c) & resident[c][event_record[q]])

Lane *q* serves CUs 4q to 4q+3, so each lane needs a 128-to-1 multiplexer on
the map, selected by the record straight from flops and by a compare of the
CU with each of the lane's four, so that a CU field outside the lane (4 to 7)
matches none and is an error. A first version selected the map through the
release port's multiplexer of the taken and held events, and missed the
clock by 278 ps in the first ECO layout (``runs/eco-1.rst``).

An event whose record is named by the save waiting for ``sv_ready`` is held
in the lane's ``parked_*`` registers and released when the save is taken. Its
record is the save's, which is resident, so a held event passes the check
when it is taken, and its release is not checked again. A second event for
that record while one is held would replace the held copy (if it is held
too) or be released first (if it is taken in the cycle after the save's
handshake). Either way it is a second event, and the lane reports it:

.. code-block:: none

   check_duplicate = taken_valid & parked_valid
                   & parked_cu == taken_cu & parked_record == taken_record

The context of a taken event comes from ``step_entry[0]``, the release-bank
entry (context and CU) that the lane loads at the same edge as ``taken_*``.

The result is registered per lane with the event's fields (CU, record
and context, 15 flops a lane), and one cycle later ``EVENT_ERROR`` takes the
first error after a clear, lowest lane first, and adds the number of lanes
with an error to an 8-bit count that stops at 255. Both stages are in a new
module, ``wrc_event_check`` (instance ``u_event_check``), 85 flops in all. A
clear comes from a write of 1 to bit 0 at 0x0024, decoded from the write
data phase registers of ``u_regs`` (``write_strobe_q``, ``write_address_q``,
``write_data_q[0]``). A clear and an error taken at the same edge give the
error as the first one after the clear.

The register block reads ``EVENT_ERROR`` at word 9, shows the flag in
``STATUS`` bit 7 and returns version 0x02 in ``ID``.

Cycle of the check
~~~~~~~~~~~~~~~~~~

The resident map changes only at a clock edge, for a release of the cycle
before it (bit cleared) and for a launch in the tracker's A stage (bit set).
The tracker clears a record with the lane's release of the same cycle, not
through the register that holds releases for the free counters. The check
is combinational on the map during the cycle in which the event is taken and
registered at the edge that ends that cycle. It therefore sees the map before
the event's own clear and before a launch's set at that edge:

* an event whose record is resident clears its bit at the same edge as the
  check passes, so a correct event never reports itself;
* a launch that allocates the record at that edge finds the bit clear (the
  A stage picks only free records), so the event is an error and the launch
  keeps the record, as in 1.0;
* a second event for a record needs one more cycle on the same lane (one
  event is taken a cycle), and then finds the bit cleared by the first.

With an empty lane, an event sent at edge *E* is taken in the cycle that ends
at *E* + 3, and ``EVENT_ERROR`` takes the error at *E* + 4. The A stage sets
a record's bit at the edge at which ``alloc_valid`` rises; ``lc_valid``
follows one edge later and is seen high by the CU array at the next edge, so
the bit is set 2 edges before the launch command's edge. The specification
gives both figures.

Clocks and enables
~~~~~~~~~~~~~~~~~~

Both stages are clocked by the tracker's gated clock (``u_gate_tracker``),
the clock of the resident map. Three terms are added to that gate's enable:
``taken_valid`` of any lane (a held event takes no release, which would
otherwise leave the clock off), a registered error of any lane (the second
stage), and the clear strobe. They follow ``rt_`` and AHB-Lite transfers,
which the specification already counts as activity, so the idle clocks do not
change.

Reset and scan
~~~~~~~~~~~~~~

The 85 new flops have the synchronous reset of the rest of the ``fclk``
domain (``reset_n`` from ``u_reset_sync``); the tracker gate's enable holds
the clock on during reset. They become scan flops (``SDFHx1``) like every
other flop and join the ``fclk`` scan chains in the layout.

Layout change
-------------

``make eco`` synthesizes the patched RTL with the release flow's synthesis
script and settings. ``eco/splice.py`` then compares the new netlist with the
1.0 final netlist:

1. Registers that 1.0 lacks (85) are copied with their fan-in cones. A cone
   ends at a 1.0 register or input port, whose net in the layout is used.
   Buffers of the new netlist are left out, and where 1.0 already has an
   inverter on a register output that a cone inverts, that inverter's output
   is used.
2. The edits of 1.0 logic are written out as gates: an OR in front of the D
   pin of each of the 25 ``u_regs.hrdata_q`` bits that ``EVENT_ERROR``,
   ``STATUS`` bit 7 or the version changes (the version's bit 8 also with an
   AND that clears the 1.0 term alone), the word decodes of ``address_q`` for
   words 0, 1 and 9 qualified by ``read_phase_q`` and ``reset_n``, and an OR4
   in front of the enable pin of ``u_gate_tracker.u_icg``.

``eco/layout.tcl`` makes the change on the routed 1.0 database
(``6_2_final.odb`` of the release flow):

1. The filler cells are recorded and taken out, and every 1.0 cell is
   locked.
2. The new cells and nets are created. Each new flop starts at the driver
   of the nearest leaf of its clock gate's tree, and each other new cell at
   the mean location of the pins that it connects to, repeated through the
   cone. A gate that drives an edited 1.0 pin sits at that pin's cell. The
   cells are then spread so that no 5 x 5 um bin takes more than 8 of them,
   keep two free sites on each side, and detailed placement puts them in the
   nearest free sites. No 1.0 cell moves.
3. A new load on a 1.0 net that repair has buffered (the reset, the read
   address registers, some register outputs) moves to the net of that buffer
   tree whose driver is nearest, so that no tree root gains a far load.
4. Each new flop is clocked from the leaf net of its clock gate's tree whose
   driver is nearest to it, among the leaves that drive no register file,
   takes ``scan_en`` from the nearest scan flop's enable net, and is stitched
   into the ``fclk`` scan chain of the nearest 1.0 scan flop, ahead of it,
   where the chain has fewer than 200 flops. The scan map is written again.
5. Slew, capacitance, fanout and setup (with 20 ps kept for routing) are
   repaired on placement estimates, on the new and touched nets, with the
   1.0 cells and untouched nets marked untouchable.
6. Global routing runs incrementally: the wires of every net whose pins
   changed are removed, those nets and the new ones are routed, and the
   detailed router completes them. Other nets keep their wires, except where
   the router must move a neighbour.
7. The recorded fillers that still fit are put back under their own names,
   and new fillers fill the rest.
8. Parasitics are extracted, the 1.0 nets that the router moved join the
   touched ones, and a round of limits, setup and hold (to the release's
   12 ps margin) is repaired on the extracted wires, as in the 1.0 ECO
   stage, with steps 1, 6 and 7 around it.

The 1.0 base has no spare cells, so this is an all-layer ECO. A metal-only
change would have needed about as many spare gates as the cones hold (over a
thousand, mostly AND-OR cells and inverters) and 85 spare flops near the
tracker and the lanes, placed before 1.0 was routed.

Bounds
~~~~~~

The logic alone gives the size. Each lane's 128-to-1 multiplexer takes about
130 AND-OR gates and, since the map's flops give their complement, up to 128
inverters, about 1,000 cells for the four lanes. The lane priority, the field
selection, the count and the clear come to about 150, the edits of 1.0 logic
to about 90, and there are 85 flops. That is about 1,300 cells, and repair
may add a buffer on one new net in five. The ECO sign-off configuration
(``signoff/wrc-eco1.toml``) therefore bounds the logic that the ECO adds at
1,600 cells.

The nets that the ECO must reroute are the 1.0 nets that gain or lose a pin
(about 730 tapped register outputs, 26 edited pins, the clock leaves and
scan links of the new flops) together with the new nets and those of the
cells that repair adds, about 2,000 in all. The router also moves 1.0 wires
that cross the crowded area to make room: in the layout trials it moved
about 2,200 of them. The bound is 5,000 rerouted nets, which covers both
with a fifth to spare and would catch a change that spread its wires over
the whole block (the block has about 70,600 nets). The plan's first bound,
2,500, left the neighbours out, and the first ECO layout that was signed
off failed it (``runs/eco-1.rst``).

The splice's own counts (``build/eco/splice.txt``) and the figures of the
sign-off run are in ``runs/eco-1.rst``.

The ECO touches none of the paths in the 1.0 worst-path tables of
``runs/release-1.0.rst``: those run from ``ld_valid`` into the intake port
register's enables, and the splice taps no net of them. The slowest new
logic is the resident-map multiplexer, about eight levels from flop to flop.

Verification
------------

* The bench runs of release 1.0, on the patched design, with ID version
  0x02 and a check that no error is flagged.
* New bench runs for every error kind on every lane, in mid-traffic, on
  several lanes in one cycle, at a clear, after each reset and during a
  preemption (listed in the patched ``tb/runs.txt``).
* Sign-off of the ECO database (``signoff/wrc-eco1.toml``): equivalence with
  the resynthesized patched RTL, the netlist against the patched RTL, the
  frozen check against the 1.0 final DEF, timing at every corner and mode,
  and the project's own checks.
