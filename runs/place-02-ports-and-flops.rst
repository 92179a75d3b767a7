P3 and P4: the AHB-Lite address and the flop count
==================================================

The ten worst paths of the placement before P3 all started at an AHB-Lite
address pin and ended in the read data register, through the whole read
decode:

.. code-block:: text

   ahb_haddr[12]   u_regs.hrdata_q[8]    32.84
   ahb_haddr[8]    u_regs.hrdata_q[18]   34.99
   ahb_haddr[12]   u_regs.hrdata_q[3]    35.99

They met, but the port had no register of its own, against the rule that
every port is registered near its pin and budgeted by the distance to its
flop. The address phase is now registered, and a read takes one wait state
(doc/interface.rst). In P3 the worst path moved inside the design
(``u_preempt.lane_cu`` to ``u_preempt.choice_entry``, +58.9 ps).

Synthesis of P3 kept 9,516 registers. Scan allows 48 chains of at most 200
flops, and the test clock's flops need a chain of their own, which left room
for 9,400 fabric flops in 47 chains: too few. The lanes and the tracker kept a
64-bit copy of every register read of their banks. They now hand the word
over in the cycle it is ready, and the register file's read data register
holds it. P4 has 9,191 registers, 320 fewer, and the same timing picture.

.. list-table::
   :header-rows: 1

   * - run
     - registers
     - WNS (ps)
     - worst path
   * - P3
     - 9,516
     - +58.9
     - ``u_preempt.lane_cu[10]`` to ``u_preempt.choice_entry[12]``
   * - P4
     - 9,191
     - +65.4
     - in ``u_preempt``

Both runs carry 10,535 tie cells on the scan flops' data inputs, which go
when the chains are stitched, and about 10,000 inverters behind flops that
have only an inverted output. Not run: clock tree, hold, routing, the fast
corner.
