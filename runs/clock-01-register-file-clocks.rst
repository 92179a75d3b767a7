R4 to R6: register file clocks
==============================

The register files' clock pins (``rclk`` and ``wclk``) are taken off before
the tree is built and joined to their own gated branch afterwards, so that
the tree builder does not put them on a macro tree of their own. In R4 each
file was hung on the nearest leaf net of its branch. The first sign-off run
(SO1, on R4) failed the clock checks on the tracker's flops:

.. code-block:: text

   fail slew/func/TT: 250.58 ps (at most 60), u_tracker.bank_read_address[14]$_SDFF_PP0_/CLK; 321 of 9191 pins over
   fail port_skew/bist/SS/fclk: 0.13999 ns (at most 0.053334), u_tracker.bank_read_address[14]$_SDFF_PP0_/CLK at 0.3612, mean 0.2212
   fail slew/func/SS: 21 pins over; worst u_tracker.bank_read_address[14]$_SDFF_PP0_/CLK 0.3739 ns (at most 0.32)

Each clock pin of a register file loads 25 fF, against about 0.5 fF for a
flop, and one tracker leaf carried both charge banks 2 and 3 (100 fF). Its
edge slowed down, and its 20 flops arrived 140 ps after the mean.

R5 gives every register file a buffer of its own beside its clock pins. The
buffer is driven from the net ahead of the nearest leaf, so the file sees
about the leaf's arrival, and the leaves keep only flops. Sized like the
leaf's driver, the buffer still left the slowest file at 81.2 ps at TT
(``g_bank[2]`` behind a BUFx4). R6 uses a BUFx12f for all twenty.

.. list-table::
   :header-rows: 1

   * - figure (flow's report, extracted)
     - R4
     - R5
     - R6
   * - clock pin slew at TT, worst
     - 250.2 ps
     - 81.2 ps
     - 38.8 ps
   * - clock pin slew at SS, worst
     - 373.5 ps
     - 122.5 ps
     - 52.9 ps
   * - port registers from the mean arrival, SS
     - 44.5 ps
     - 10.9 ps
     - 12.9 ps
   * - fclk tree (tree builder): latency, skew
     - 231.8 to 248.0 ps, 16.2 ps
     - 220.3 to 236.4 ps, 16.1 ps
     - 222.3 to 243.4 ps, 21.1 ps

The flow's port register figure counts the registers found from each port by
the timer, against the mean over all rising-edge fclk registers at the same
corner. The sign-off figures of R6 are in :doc:`signoff-01-first-runs`.
