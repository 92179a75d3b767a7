P1 and P2: the reset bound
==========================

P1 was the first placement of the full RTL (53,598 cells from synthesis, die
218.16 x 109.08 um). The repair stopped early and left fclk at -19.8 ps,
because one bound dominated the report:

.. code-block:: text

   worst slack max -7011.6
   tns max -14076

The set_max_delay of 1,000 ps on the reset inputs was measured from their
input delay, and ``tap_trst_n`` had picked up the TAP ports' 40% of 20 ns
(8,000 ps). A bound on an asynchronous input should measure the path inside
the block only, so both reset ports now arrive at the clock edge (input delay
0) and keep the 1,000 ps bound and the false hold path. P2, on the same
netlist, met the clock with +37.6 ps and no negative endpoint.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - P1
     - -7,011.6
     - -14,076
   * - P2
     - +37.6
     - 0

Not run: clock tree, hold, routing, the fast corner.
