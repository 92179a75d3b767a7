Runs
====

Every run of the layout flow that decided something, with the commit of the
RTL and scripts it ran on. Slack is at the slow corner (SS, 0.63 V, 100 C)
with the flow's repair constraints, ideal clocks and placement-estimated
wires, so it is an estimate until the clock tree and extraction exist. Cells
count every placed instance except taps and tie cells; area is the standard
cells and macros. Hold, overflow and DRC need the clock tree and routing and
are not measured yet.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - P1
     - RTL before 3456ece
     - detailed placement
     - -7,011.6
     - -14,076
     - not run
     - not run
     - not run
     - 53,598 (synthesis)
     - 12,038
     - :doc:`place-01-reset-bound`
   * - P2
     - RTL before 3456ece
     - detailed placement
     - +37.6
     - 0
     - not run
     - not run
     - not run
     - 53,598 (synthesis)
     - 12,038
     - :doc:`place-01-reset-bound`
   * - P3
     - 3456ece
     - detailed placement
     - +58.9
     - 0
     - not run
     - not run
     - not run
     - 60,334
     - 13,967
     - :doc:`place-02-ports-and-flops`
   * - P4
     - c545c8d
     - detailed placement
     - +65.4
     - 0
     - not run
     - not run
     - not run
     - 58,761
     - 13,721
     - :doc:`place-02-ports-and-flops`
