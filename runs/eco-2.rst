ECO 2: launch pause and ID version 0x03 in metal on release 2.0
=================================================================

ECO 2 makes release 2.1 from release 2.0's routed database in metal only,
as planned in ``doc/eco-2.rst``. Release 2.0 is rebuilt from its release
commit 62963a8 (``make release-2.0-layout``); its final DEF matched the
released sha256 ``93587c12...`` in every run below
(``make check-release-2.0-base``). The trials ran ``eco/layout.tcl`` and
``flow/final.tcl`` on a copy of its ``6_2_final.odb``; the figures are the
flow's own (flow constraints, SS, FF and TT in one session, gates with tied
inputs timed jointly, which reads a few picoseconds below sign-off) unless a
row names sign-off. Nets rerouted are counted by ``scripts/def_changes.py``
on the final DEF against release 2.0's, new nets apart.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 10 26

   * - trial
     - patch
     - setup (ps)
     - hold (ps)
     - nets (pins / new / neighbours)
   * - T1
     - read terms behind the last OR gate of each ``hrdata_q`` bit, in
       ``regs_1``, 25 um from the flops; one AND4 in ``regs_0`` for all five
       valid bits; the ``CU_CAP`` write decode tapped directly
     - -56.7 (``hrdata_q[17]``)
     - +15.1
     - 30 / 12 / 213
   * - T2
     - read terms at the earliest input of each OR tree, in ``tracker_2``
       next to the flops; a buffer on the write decode; the intake's valid
       bits ANDed in ``tracker_0`` near the intake
     - +36.1 (``read_pointer[36]``)
     - +15.1
     - 34 / 13 / 156
   * - T3
     - T2 with the pick enable as NAND2 and INVx2 in place of AND2x2
     - +34.2
     - +15.1
     - 34 / 14 / 175
   * - T4
     - T2 with the ID term's gate in ``tracker_1`` near the word-0 decode
     - +6.2 (``hrdata_q[8]``)
     - +15.1
     - 34 / 13 / 199
   * - T5
     - T2 with a buffer on the word-0 decode in ``tracker_1`` and the ID
       term's gate in ``tracker_2``
     - +36.1
     - +15.1
     - 35 / 14 / 192
   * - T6
     - T5 with the pause flop's reset term gated by ``scan_en`` (review row
       M2); the bound of 293 rerouted nets set from this trial
     - +36.2
     - +15.1
     - 36 / 16 / 192
   * - T7
     - T6 with the reset tap of the read terms replaced (see below); the
       release's patch
     - +36.1
     - +15.1
     - 36 / 16 / 155

In T1 the AO221 and OR2 behind the last OR gate added about 100 ps each way
to paths that had 97 to 108 ps of slack, and the decode net that also feeds
the ``CU_CAP`` write lost 46 ps to its 54 um stub. T2 put the new terms where
the OR trees have slack and kept long wires off shared decode nets. T3's
NAND2 and INVx2 were no faster than the AND2x2 (66.6 against 65.6 ps), and
T4 moved a long wire onto the ID bit's own OR input, which had less slack
than the flow's net report had suggested; both were dropped. Every trial
routed in about 6 s with no router marker, and moved no cell.

Equivalence found a wrong tap
-----------------------------

The first sign-off run of the change (``--only equiv,rtl`` on T6's layout)
failed ``equiv``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 367 s
           fail registers: 2 of 9291 registers' next states differ from the
           synthesised netlist: u_regs.hrdata_q[17], u_regs.hrdata_q[8]

The flow's own equivalence run on the same netlist failed too, at
``ahb_hrdata[8]`` after 70 frames. Both read terms took their reset from
``net2799``, which random simulation of the release 2.0 netlist had taken for
a buffered reset_n. It is an OA21 of reset_n and "no ``CU_CAP`` write to one
CU", a case that no random pattern hit. T7 takes ``net5061``, a chain of
buffers and inverters from the reset synchronizer, as the other reset taps
of the patch are; the plan now asks for a traced source for every tap. With
T7, ``equiv``, ``rtl`` and ``frozen`` passed (``--only equiv,rtl,frozen``,
``nets_rerouted`` 206).

Sign-off
--------

The release run (``runs/release-2.1.rst``) built T7's layout again from a
clean checkout of cc95842: release 2.0 rebuilt from 62963a8 (final DEF
``93587c12...`` as released) and the change on it gave the final DEF of the
working build byte for byte (sha256 ``aa95ddb8...``). Sign-off of
``signoff/wrc-eco2.toml`` passed every check; the figures of the change:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS, func and bist (ps)
     - +49.5
     - +47.6
   * - worst setup path
     - ``u_preempt.lane_entry[14]``
     - ``u_intake.read_pointer[36]`` through the pick enable's AND2 and
       ``rebuffer2474``
   * - hold at FF, every mode (ps)
     - +14.8
     - +14.8
   * - clock skew, port registers' spread (ps)
     - 22.6, 13.7
     - 22.6, 13.7
   * - cells added, removed, moved, resized
     - (new layout)
     - 0, 0, 0, 0
   * - nets rerouted (bound 293)
     - (new layout)
     - 206
   * - router markers, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - IR drop
     - 1.58%
     - 1.58%
   * - idle power at SS (own check)
     - 9.9%
     - 9.9%

Sign-off's setup on the pick path (+47.6 ps) is 11.5 ps above the flow's
own +36.1 ps, most of it from the gates with tied inputs that the flow's
final reports still time jointly (``runs/timing-01-own-and-signoff.rst``).
The next paths are ``ld_ready`` (+51.4 ps), ``u_intake.blocked[7]``
(+53.7 ps) and release 2.0's worst path, ``u_preempt.lane_entry[14]``.

``scripts/def_changes.py`` on the same DEFs gives 36 nets with changed pins,
155 rerouted with their pins unchanged and 16 new, on M1 to M7 and V1 to V6
(``make check-metal-only``, which prints the first two as 191 rerouted
nets and the new ones beside them), 207 in all. Sign-off's count of rerouted
nets is 206. The one net between the two is ``net7294``: its wiring has the
same wire and via pieces in both DEFs, written in another order, so its
shapes are unchanged. Sign-off does not count it, while
``scripts/def_changes.py`` compares each net's wiring text and counts it as
rerouted. The other 190 rerouted nets and the 16 new ones have pieces that
differ. The flow's own equivalence run proved the change's netlist
equal to the RTL (478 s in the release run). ``make
check-metal-only-bad`` and ``make check-scan-pause-bad`` refused their bad
copies of the working build's final DEF and netlist, which is the
release's layout.
