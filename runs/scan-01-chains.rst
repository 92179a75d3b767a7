S1: scan chains by placement
============================

The scan flops are stitched right after global placement
(``flow/scan_chains.tcl``), on the netlist of the RTL at be85274. The 9,093
fabric flops are cut into 47 horizontal bands of equal count. Each chain runs
east along the lower half of its band and back west along the upper half, so
it starts and ends near the west scan pins. The 94 tck flops form chain 47 on
their own, with the falling-edge ``u_tap.tdo_q`` first, and its ports are
timed on tck in ``constraints/wrc_base.sdc``. A synchronizer's first stage is
always followed by its own second stage, so no chain ends on one. The
asynchronous-reset flops of ``wrc_reset_sync`` are not scan flops and stay out.

.. code-block:: text

   scan: 9093 scan flops on fclk
   scan: 94 scan flops on tck
   scan: scan_en had 499 buffers and 9205 loads
   scan: scan_en tree of 329 buffers
   scan: 48 chains, 94 to 194 flops, chain 47 on tck

Placement had buffered ``scan_en`` through inverter pairs for its own
estimate. The stage takes that network out and builds a tree by location
instead (leaves of at most 40 pins, branches of at most eight), which
repair then sizes.

The floorplan check now traces every chain in the DEF from ``scan_in[i]``
through SI, QN and repeaters to ``scan_out[i]``. ``make check-scan-bad`` joins
chains 0 and 1 in a copy of the stitched design, and the check refuses it:

.. code-block:: text

   FAIL scan chains: 47 chains from scan_in to scan_out (want 48); chain 0 ends at scan_out[1]
   FAIL scan chain length: chain 0 has 387 flops (at most 200)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - S1
   * - chains
     - none (SI tied low)
     - 48
   * - flops a chain
     - none
     - 193 to 194 on fclk, 94 on tck
   * - tie cells after placement
     - 10,535
     - 1,300

Not run: a shift simulation through the chains. The chain map for it is
written to ``scan_chains.tsv`` in the flow folder.
