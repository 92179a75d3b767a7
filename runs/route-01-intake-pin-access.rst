R1 to R5: first routes and the intake pin columns
=================================================

The first routes ran the whole layout flow with the chains of
:doc:`scan-01-chains`. The clock tree of R1 met its limits in the tree
builder's own view (fclk first, tck second):

.. code-block:: text

   [INFO CTS-0901]  Latency 218.9 - 238.2 ps, skew 19.2 ps, largest slew at a register 60.9 ps, wire 18880 um
   [INFO CTS-0901]  Latency 97.6 - 100.6 ps, skew 3.0 ps, largest slew at a register 27.3 ps, wire 242 um

After the tree the flow SDC is read again, so the port budgets count from the
mean arrival, and setup and hold are repaired at SS and FF. Global routing on
M2 to M7 ended without overflow, with setup and hold met on its wires:

.. code-block:: text

   [INFO GRT-9011] Tightest area (83.2, 25.1) (85.5, 27.4) um: 121% of what detailed routing can fill; 6.6% of the die is above 100%.
   worst slack max 15.7
   worst slack min 10.2

Detailed routing did not come clean. It fell to 224 markers by the seventh
iteration and ended at 647, all on M4 and the vias next to it, in the pin
columns of ``u_intake.u_ram_low0`` and ``u_intake.u_ram_low1``. These are the
two mirrored 128x64 register files:

.. code-block:: text

   Violations left: 210 Lef58SpacingEndOfLine on M4, 210 Metal Spacing on M4, 106 Corner Spacing on M4, 102 Lef58EolKeepOut on M4, ...
   violation type: Corner Spacing
       srcs: net:_009834_ net:VDD
       bbox = (23.0540, 64.1040) - (23.0770, 64.1280) on Layer M4

The 128x64 register file brings VDD and VSS up as M4 bars that stop 0.024 um
short of its pin column, and several pins lie level with a bar's end. The
routed DEF shows how the router reaches such a pin: a V4 via on the M5 track
at x = 23.100 um, inside the pin's 24 nm, whose M4 end then runs along the
bar's end. In the upright copy the nearest M5 track lies 18 nm outside the
pin, so the router comes in on M4 from the channel and stays clear of the
bars. The mirrored 64x64 files have other pin rows and routed clean at the
same offset.

R2 and R3 changed the wrong thing (pin spacing on the west edge, then a pin
column between M3 tracks) and were taken back. R5 places every mirrored
macro so that its pin column stands against the M5 tracks as the mirror image
of its upright partner's, within a few sites (``flow/floorplan.tcl``). That
widens each pin channel by three sites (0.162 um), and the route came clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6185.
   [INFO DRT-0199]   Number of violations = 276.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 markers left

.. list-table::
   :header-rows: 1

   * - run
     - change
     - markers left
     - where
   * - R1
     - none (stopped at iteration 9, 647 and rising)
     - 647
     - intake pin columns
   * - R2
     - pins four tracks apart instead of two (taken back)
     - 698
     - intake pin columns
   * - R3
     - mirrored macros one site east (taken back)
     - 912
     - intake pin columns
   * - R4
     - none, the layout of the first sign-off run
     - 753
     - intake pin columns
   * - R5
     - mirrored pin columns on the mirrored track offset
     - 0
     -

The same run gave each register file a clock buffer of its own, which
:doc:`clock-01-register-file-clocks` describes.
