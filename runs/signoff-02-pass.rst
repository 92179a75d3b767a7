SO3: the signed-off run
=======================

SO3 is ``make signoff SIGNOFF_RECORD=--record`` on the frozen RTL (98c8925)
with the flow of 7027ecf, run R7. The flow rebuilt the layout from the new
RTL and gave the same layout figures as R6. The three items that SO2 left
open were answered in the configuration, not in the layout: ``ahb_hresp``
is constant and 33 inputs are unread because the interface specification
ignores them (``[[allow]]`` entries with reasons), and the test reset that
holds the TAP's BIST request low reaches the fabric's request synchronizer
(a ``[[crossing]]`` entry of the reset scheme). The crossing into the TAP's
status synchronizers no longer joins two fabric flops, because the TAP now
takes the run flop itself.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 409 s
   PASS  gatesim      24 of 24 items passed, 1675 s
   PASS  mutants      2 of 2 items passed, 1914 s
   PASS  clocks       24 of 24 items passed, 2254 s
   SIGNOFF PASS wrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran in the same ``make signoff``:

.. code-block:: text

   PASS check-scan-shift: ... build/flow/wrc_final.v: PASS 48 of 48 chains shift their length, longest 194 flops
   PASS check-x-reset: ... build/flow/wrc_final.v(fabric_first): PASS no control output unknown in 400 cycles after reset
   PASS check-slvt: 5213 SLVT of 65586 standard cells, 7.9% (limit 32%; LVT 21731, RVT 38642) in build/flow/wrc_final.v
   PASS check-idle-power: idle 1.314 mW against full load 19.240 mW of standard-cell power, 6.8% (limit 15%), typical corner, final netlist with extracted parasitics

.. list-table::
   :header-rows: 1

   * - figure
     - SO2 (R6)
     - SO3 (R7)
   * - verdict
     - FAIL (structure, crossings)
     - PASS
   * - setup slack, worst mode, SS
     - 15.7 ps
     - 15.7 ps
   * - hold slack, worst mode, FF
     - 3.9 ps
     - 3.9 ps
   * - clock skew, port register skew
     - 27.3 ps, 15.4 ps
     - 27.3 ps, 15.4 ps
   * - static IR drop
     - 1.55%
     - 1.55%
   * - workload power, of it macros
     - 69.6 mW, 63.5 mW
     - 69.6 mW, 63.5 mW

Antenna is not judged, because the kit has no antenna rules. The macro
figures rest on a typical-only view and are estimates. The run took 45
minutes with four jobs, the own checks included. The hold margin at FF is
thin: 3.9 ps in the worst mode.
