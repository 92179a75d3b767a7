SO1 and SO2: the first whole sign-off runs
==========================================

``make signoff`` builds the flow to the GDS and runs every check of
``signoff/wrc.toml`` on ``wrc_final.def`` and ``wrc_final.gds``. SO1 ran on
the layout of R4 and took 39 minutes, SO2 on that of R6 and took 36 (four
jobs, with other work on the machine).

SO1 failed twelve checks. The layout's own were routing (769 router markers
in the intake pin columns, see :doc:`route-01-intake-pin-access`), lvs (41
shorts among those markers), drc (4 markers), clocks and electrical (the
register file clocks, see :doc:`clock-01-register-file-clocks`). The bench
then still required ``scan_out`` to stay 0, which a stitched netlist cannot
give, so power, ir and every gate-level run of the final netlist failed too.

SO2 ended as follows:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 67 s
   FAIL  crossings    7 of 9 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  routing      6 of 6 items passed, 987 s
   PASS  slack        63 of 63 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 1602 s
   PASS  clocks       24 of 24 items passed, 2114 s
   SIGNOFF FAIL wrc (not signed off): 26 passed; failed: structure, crossings; ...

Both failing checks concern the RTL and its crossing list, not the layout,
and stand in ``signoff/pending``:

.. code-block:: text

   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
   fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_hburst[0], ...
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tap_reset_sync.reset_n (tck) to u_regs.u_tap_request_sync.first_stage (fclk)
   fail unlisted/bist: (the same crossing in bist mode)

.. list-table::
   :header-rows: 1

   * - figure
     - SO1 (R4)
     - SO2 (R6)
   * - setup slack, worst mode, SS
     - 25.0 ps
     - 15.7 ps
   * - hold slack, worst mode, FF
     - 6.9 ps
     - 3.9 ps
   * - clock latency (mean), skew
     - 221.2 ps, 152.3 ps
     - 214.8 ps, 27.3 ps
   * - port register skew (limit 53.3 ps)
     - 140.0 ps
     - 15.4 ps
   * - clock pin slew at TT (limit 60 ps)
     - 250.6 ps
     - 37.8 ps
   * - router markers, DRC markers
     - 769, 4
     - 0, 0
   * - placed cells, cell area
     - 68,538, 9,001 um2
     - 65,586, 8,766 um2
   * - utilization
     -
     - 59.8%
   * - static IR drop (limit 3%)
     - not run
     - 1.55%
   * - power of the workload
     - not run
     - 69.6 mW, 63.5 mW of it in the macros

Setup is met with 15.7 ps at SS and hold with 3.9 ps at FF, both in every
mode. That hold margin is thin, and the flow's own extraction read 5.2 ps
(``reports/final_timing.rpt``). ``runs/signoff.csv`` holds the figures of
SO2, from ``--record``.
