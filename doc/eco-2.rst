ECO 2: launch pause and ID version 0x03 in metal
================================================

Release 2.1 is release 2.0 with a launch pause (``CTRL`` bit 0 and
``STATUS`` bit 17) and ID version 0x03, as the interface specification
describes under *Launch pause*. The chip keeps release 2.0's base layers, so
the change is made in metal only: spare cells that release 2.0 carries take
the new logic, and only wires and vias change. No cell is added, removed,
moved or resized, fillers, taps and ties included.

The change starts from release 2.0's routed database rebuilt from its
release commit 62963a8 (``make release-2.0-layout``, final DEF sha256
93587c12...). The RTL of release 2.1 is in ``rtl/``. Its synthesized netlist
is what equivalence compares the changed netlist with, and the patch is
written so that the two are equal register by register.

What changes in the RTL
-----------------------

* ``u_regs`` gets ``launch_pause_q``, written by a ``CTRL`` write (word 10)
  from the write data phase registers (``write_strobe_q``,
  ``write_address_q``, ``write_data_q[0]``) and cleared by reset. It runs on
  the register block's gated clock.
* ``u_intake``: a context is eligible for a pick only while
  ``launch_pause`` is low, and the intake's clock enable no longer counts
  runnable contexts while the pause is up, so a paused block goes idle.
* ``STATUS`` bit 17 is ``launch_pause_q`` and no pick in the five registers
  between the pick and the launch command (``u_intake.address_valid``,
  ``macro_valid``, ``read_valid``, ``u_tracker.placed_valid``,
  ``alloc_valid``).
* ``CTRL`` reads ``launch_pause_q`` in bit 0, and ``ID`` bits 15:8 read 0x03.

``ld_ready`` keeps its term ``!launch_hold`` alone, so descriptors are still
taken while the pause is up.

Patch
-----

Each cone is mapped onto spare cells of a cluster near the release 2.0
logic it joins (``eco/release-2.1.tcl``). The release 2.0 nets that the
patch reads were found in its final netlist by function: each decode was
simulated against the RTL signal that it stands for, over every value of
its register inputs with the other registers random, and each reset,
``scan_en`` and register tap was traced through buffers and inverters to
its source. The proof of the whole change is the equivalence run of
sign-off. Random simulation alone is not enough for a tap: a first form of
the patch took as reset a net that is reset_n and not a ``CU_CAP`` write,
which no random pattern hit, and sign-off's equivalence refused
``hrdata_q[8]`` and ``hrdata_q[17]`` (``runs/eco-2.rst``).

.. list-table:: Cones and the spares that carry them
   :header-rows: 1
   :widths: 26 44 30

   * - cone
     - function
     - cells (cluster)
   * - ``CTRL`` write
     - ``write_strobe_q`` and ``write_address_q`` = 10, from three release
       2.0 decode nets of the address bits (13:8, 7:4, 3:0) and the strobe.
       The 3:0 decode also feeds the ``CU_CAP`` write path, so a buffer
       next to it takes the long wire.
     - BUFx2 (``tracker_2``), AND4x1 (``regs_0``)
   * - ``LAUNCH_PAUSE``
     - next = keep and (write ? ``write_data_q[0]`` : pause), with
       keep = reset_n and not ``scan_en``, stored true in the flop, whose QN
       gives the inverted pause. ``scan_en`` is 0 in functional mode, so
       the function is the RTL's (see Spare flop for the reason of the term)
     - 3 INVx1, AND2x2, AO332x1, DFFHQNx1 (``regs_0``)
   * - pick enable
     - ``!launch_hold and !launch_pause`` in place of ``!launch_hold`` at
       the input of the buffer ``rebuffer2474``, which drives the 16
       eligibility terms of the pick and the intake clock enable.
       ``ld_ready``'s gate moves to the unbuffered ``!launch_hold``.
     - AND2x2 (``regs_0``)
   * - ``STATUS`` bit 17
     - no pick in flight: an AND of the three intake valid flops near the
       intake, then of ``placed_valid``, ``alloc_valid`` and the pause, then
       with the read decode of word 1 and reset_n into input C of the OR3 in
       front of ``hrdata_q[17]``
     - AND4x1 (``tracker_0``), AND4x1 (``tracker_1``), AO32x1
       (``tracker_2``)
   * - ``CTRL`` read
     - read decode of word 10 (two release 2.0 decode nets), the pause and
       reset_n, into input A of the OR3 in front of ``hrdata_q[0]``
     - AND4x1 (``tracker_1``), OR2x2 (``tracker_2``)
   * - ID version
     - read decode of word 0 and reset_n into input A of the OR5 in front
       of ``hrdata_q[8]``, which turns version 0x02 into 0x03. The decode
       net also feeds other read data bits, so a buffer next to it takes
       the long wire.
     - BUFx2 (``tracker_1``), AO221x1 (``tracker_2``)

That is 15 gates and one flop: 3 INVx1, 2 BUFx2, 2 AND2x2, 4 AND4x1,
1 AO332x1, 1 AO221x1, 1 AO32x1, 1 OR2x2 and 1 DFFHQNx1. The ties are
TIELO cells, so an input that a cone does not need may stay on its tie net
only where a 0 there leaves the function alone: the C1 and C2 inputs of the
AO332 and B1 and B2 of the AO221 (a product term that is then 0). Elsewhere
the unused input takes a net that another input of the cell already has:
input D of the ``tracker_0`` AND4 repeats ``read_valid``'s QN on input C,
and B1 and B2 of the AO32 both take the OR3 input that the cell takes over,
so that its term (B1 and B2) passes that input unchanged. The valid flops'
QN outputs are the inverted valids, which is what the AND of "no pick in
flight" needs. 454 spares are left (315 gates, 39 flops, 100 ties), all
without fan-out as before.

The new terms of the read data enter the OR tree in front of each
``hrdata_q`` flop at its earliest input, not behind its last gate, and the
gates that do so sit in ``tracker_2``, next to those flops. A first trial
put them behind the last gate in the ``regs_1`` cluster, 25 um away, and
missed the clock by 57 ps at ``hrdata_q[17]``.

Spare flop
~~~~~~~~~~

``LAUNCH_PAUSE`` is ``spare_regs_0_flop_0``. It keeps the clock that it was
given at insertion, the leaf net ``clknet_leaf_1__010565_`` of the register
block's gated clock (gate ``u_gate_regs.u_icg``). That gate's enable
includes ``write_strobe_q`` and ``!reset_n``. ``write_strobe_q`` is high in
the cycle after a write's data phase, so the gate passes the edge at cycle 2
after the write's address phase, which is the edge at which a ``CTRL`` write
takes effect, and it passes every edge during reset. The flop has no reset
pin, so reset_n is a term of the gate in front of D, and the RTL's register
runs on the same gated clock.

The flop is no scan flop and is not in a chain, so scan can neither load nor
observe ``LAUNCH_PAUSE``. In shift the gate is transparent, so the flop is
clocked with every shift cycle. Without the ``scan_en`` term it would take a
value from the shifting write registers and hold it into capture, where an
unknown pause would reach all 16 eligibility terms and the intake's clock
enable and cost the pick logic its scan coverage. With the term the flop
takes 0 at every shift edge, so the pause is 0 in every capture and the
intake is tested by scan as in release 2.0. What scan does not test are the
flop itself, the six gates of its D cone (the ``CTRL`` write decode, the
inverters, the AND and the AO332) and the pause inputs of the pick enable,
of ``STATUS`` bit 17 and of the ``CTRL`` read. A pause stuck at 1 would stop
every launch of that shader engine, so release 2.1 needs a functional
production pattern: write ``CTRL`` = 1, read ``CTRL`` and ``STATUS``
bit 17, write ``CTRL`` = 0, read both again and launch one descriptor.
Release 2.1 also needs scan patterns of its own, since the spares that now
carry logic change what release 2.0's patterns expect at the read data and
intake registers.

Hold at the flop's D pin was never repaired, since D was tied in release 2.0.
The path from ``write_data_q[0]`` runs through the AO332 only, on a ungated
clock into a gated one. In the routing trial it has +57.4 ps of hold at FF
and +123.9 ps at SS, and +111.1 ps of setup at SS (flow constraints, one
corner a session). Sign-off times it in every mode.

Layout change
-------------

``make release-2.1-layout`` first checks that the rebuilt release 2.0 final
DEF has the released sha256 (``make check-release-2.0-base``) and stops if
not. ``eco/layout.tcl`` then runs on a copy of release 2.0's
``6_2_final.odb``:

1. It checks that each cell of the patch is a spare whose inputs are all on
   tie nets and whose output drives nothing.
2. It moves the pins that the patch names, releasing the dont_touch of
   spares, ties and tie nets for the edit and setting it again after.
3. The wires of every net that gained or lost a pin are destroyed, and
   incremental global routing and the detailed router route those nets and
   the new ones. Other nets keep their wires unless the router must move a
   neighbour.

``flow/final.tcl`` then writes the final database, DEF and netlist and the
reports, and ``make check-metal-only`` (``scripts/def_changes.py``) compares
the final DEF with release 2.0's: the same cells in the same places, the
same pins, supply wiring and outline, and the list of rerouted nets and of
the masks that changed.

Nets and masks
~~~~~~~~~~~~~~

The patch adds 16 nets and changes the pins of 36: 23 release 2.0 signal
nets and 13 tie nets of the spare clusters. The signal nets are the taps
(``_017386_``, ``_017397_``, ``_026452_``, ``_043874_``, ``net104``,
``net4418``, ``net13165``, ``_008991_``, ``_008990_``, ``_008931_``,
``_008932_``, ``_008927_``, ``_027908_``, ``_026581_``, ``_036086_``,
``net14231``, ``net9238``, ``net5061``), the three OR-tree inputs that the
read terms take over (``_047647_``, ``_047692_``, ``_049422_``) and the two
nets of the pick enable (``_026594_``, ``net2474``). Every one of them is
routed again, with the new nets and the neighbours that the router moves. The table gives each new net in
the routing trial below, with the worst setup slack through it at SS on
extracted wires at 1.000 ns. The figures come from the flow's own timing
session (``eco/report.tcl`` on the trial's final database, flow
constraints, SS alone), which times gates with tied inputs more slowly than
sign-off does (``runs/timing-01-own-and-signoff.rst``), so they lean to the
safe side.

.. list-table:: New nets in the routing trial
   :header-rows: 1
   :widths: 28 12 12 48

   * - net
     - length (um)
     - slack (ps)
     - worst endpoint
   * - ``eco_pick_enable``
     - 41.9
     - 36.1
     - ``u_intake.read_pointer[36]/D``
   * - ``eco_status_bit_17``
     - 1.8
     - 78.2
     - ``u_regs.hrdata_q[17]/D``
   * - ``eco_read_bit_0``
     - 11.2
     - 99.3
     - ``u_regs.hrdata_q[0]/D``
   * - ``eco_scan_en_n``
     - 0.8
     - 111.2
     - ``spare_regs_0_flop_0/D``
   * - ``eco_pause_keep``
     - 2.6
     - 111.2
     - ``spare_regs_0_flop_0/D``
   * - ``eco_pause_next``
     - 2.5
     - 111.2
     - ``spare_regs_0_flop_0/D``
   * - ``eco_pause_n``
     - 2.1
     - 116.6
     - ``u_intake.read_pointer[36]/D``
   * - ``eco_id_version``
     - 8.0
     - 177.5
     - ``u_regs.hrdata_q[8]/D``
   * - ``eco_ctrl_read``
     - 43.4
     - 208.2
     - ``u_regs.hrdata_q[0]/D``
   * - ``eco_read_word_0``
     - 45.0
     - 337.7
     - ``u_regs.hrdata_q[8]/D``
   * - ``eco_intake_idle``
     - 67.9
     - 343.0
     - ``u_regs.hrdata_q[17]/D``
   * - ``eco_stopped``
     - 47.4
     - 343.0
     - ``u_regs.hrdata_q[17]/D``
   * - ``eco_write_word_low``
     - 74.3
     - 397.9
     - ``spare_regs_0_flop_0/D``
   * - ``eco_ctrl_write``
     - 5.8
     - 397.9
     - ``spare_regs_0_flop_0/D``
   * - ``eco_ctrl_write_n``
     - 3.8
     - 397.9
     - ``spare_regs_0_flop_0/D``
   * - ``eco_pause``
     - 28.6
     - 559.0
     - ``u_regs.hrdata_q[0]/D``

The worst new path is the pick enable. In release 2.0 the worst path into
``u_intake.read_pointer[36]`` had +55.0 ps and came through another branch;
the path through ``rebuffer2474`` had about 104 ps. The AND gate and its
wire move the arrival at ``rebuffer2474``'s output from 421.9 to 489.9 ps,
so that path becomes the worst one at +36.2 ps. ``ld_ready``'s input keeps
+51.6 ps (+51.5 ps in release 2.0) now that it hangs on the unbuffered
``!launch_hold`` net, and the intake clock gate's enable +128.8 ps (+129.0).
Of the release 2.0 nets that gain a load, the ``CU_CAP`` write decode keeps
62.8 ps (``u_tracker.held_capacity_slots[5]``, +69.7 ps before) and the
read decodes 76 ps or more. The worst hold of the whole block stays +15.1 ps
at FF. All these come from the same session, one corner at a time, on the
release 2.0 database and on the trial's. The sign-off run, one corner and
mode a session, gives the figures of the release.

The router draws the change on M1 to M7 with the vias V1 to V6. M8 and M9,
which hold only the power grid, and the vias V7 and V8 between them and M7,
do not change, nor does any base layer. The signal routing stops at M7 in
every stage, so no neighbour moves above it.

Bound on rerouted nets
~~~~~~~~~~~~~~~~~~~~~~

The bound follows the rule of the release 2.0 plan: the nets whose pins
change, and the new ones, plus the neighbours that the router moves in a
routing trial on a copy of the routed database, plus a fifth. The trial ran
``eco/layout.tcl`` and ``flow/final.tcl`` with this patch on a copy of
release 2.0's ``6_2_final.odb`` (``build/eco-trial``). The nets were then
counted as sign-off counts them, from the trial's final DEF against release
2.0's (``scripts/def_changes.py``): a net is rerouted when its pins or its
wiring differ.

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - pins changed (23 signal, 13 tie)
     - 36
   * - new
     - 16
   * - neighbours with their pins unchanged and their wiring changed
     - 192
   * - total
     - 244
   * - bound (a fifth more, rounded up)
     - 293
   * - final patch, after sign-off's equivalence changed one reset tap:
       36 changed, 16 new, 155 neighbours
     - 207

The routing took 6 s and left no marker. Trials of earlier forms of the
patch (12 to 16 new nets, 30 to 36 changed ones) moved 156 to 213
neighbours, a spread of about 30% between similar patches, which the bound
still covers up to 241 neighbours. ``signoff/wrc-eco2.toml`` sets
``nets_rerouted`` to at most 293 before the first sign-off run of the
change, and the bound is not moved after it. The first sign-off run found
the wrong reset tap; the final patch differs from the counted one in that
tap alone, and its trial gives 207.

If the spares cannot carry it
-----------------------------

The change needs one flop on a clock that runs for every register write and
15 gates from four clusters. The longest new nets are the write decode to
the flop (74 um, from the buffer next to the ``CU_CAP`` decode) and the
intake's valid bits to ``tracker_1`` (85 um), both with over 300 ps of
slack, so distance is not what limits the change. Should a later finding need more than
the four clusters near the register block, the intake and the tracker hold
(an AND-OR tree for a wider ``STATUS`` term, or a second flop on that
clock), or should timing not close in metal, three different attempts are
made, each on its own analysis of the failing paths: another choice of
spares and insertion points, a restructured cone that uses the release's
own decode nets, and a change of what the RTL computes within what the
specification allows. If all three fail, this plan records the figures and
the cause, the item stays open in ``signoff/pending``, and the README says
that release 2.1 is not a metal-only release. An all-layer 2.1 is not
started in its place.

Verification
------------

* The bench runs of release 2.0 with the ID check at 0x03, and new runs for
  a pause under full load with a pick in flight at the write, a resume,
  a pause with a preemption request active and with a BIST start,
  ``STATUS`` bit 17, ``CTRL`` read, write and reset, ``ID``, the exact
  same-edge case of a BIST start and an ``ld_`` handshake, ``ld_``
  handshakes at each edge around a pause write with ``STATUS`` reads at
  cycles 6 and 7 after it, a ``CTRL`` read in the bus transfer after the
  write, and an idle block with descriptors held by a pause, whose macro
  clocks stop and which launches after the resume (``tb/runs.txt``).
  Sign-off runs them on the RTL and on both netlists (gate-level
  simulation of the synthesized and the changed netlist).
* Sign-off of ``signoff/wrc-eco2.toml``: equivalence of the changed netlist
  with the resynthesized 2.1 netlist and with the RTL, the frozen check
  against release 2.0's final DEF (base layers, ports, pins, pin order,
  outline, the masks M8, M9, V7 and V8, and the bound on rerouted nets),
  timing at every corner and mode, and the project's own checks.
* ``make check-release-2.0-base``, ``make check-metal-only`` and its bad
  input, and the flow's own equivalence run of the changed netlist against
  the RTL.
