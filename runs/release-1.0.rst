Release 1.0
===========

The release run is a clean checkout of 9ac6d70 (frozen RTL of 98c8925) in an
empty build folder. ``make signoff SIGNOFF_RECORD=--record`` rebuilt the
layout from the RTL with 8 layout threads, wrote the release views, ran the
sign-off command with 4 jobs and then the project's own checks. The run
recorded ``runs/signoff.csv``, which this release commits. A second run,
``signoff run signoff/wrc.toml --release`` with 4 jobs on the same build and
the recorded file, judged the release bars, and ``make handoff`` built the
package. The layout is run R14 of :doc:`closure-01-hold-and-skew`; the DEF
and netlist are the same files as R14's, byte for byte.

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record
   PASS  slack        63 of 63 items passed, 1020 s
   PASS  gatesim      24 of 24 items passed, 1977 s
   PASS  mutants      2 of 2 items passed, 2239 s
   PASS  clocks       24 of 24 items passed, 2485 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wrc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   make checks (same run)
   PASS check-scan-shift: ... build/flow/wrc_final.v: PASS 48 of 48 chains shift their length, longest 194 flops
   PASS check-x-reset: ... build/flow/wrc_final.v(fabric_first): PASS no control output unknown in 400 cycles after reset
   PASS check-slvt: 7710 SLVT of 66968 standard cells, 11.5% (limit 32%; LVT 20729, RVT 38529) in build/flow/wrc_final.v
   PASS check-idle-power: idle 2.325 mW against full load 19.790 mW of standard-cell power, 11.8% (limit 15%), SS corner (0.63 V, 100 C), ...
     also at the TT corner (0.7 V, 25 C): idle 1.588 mW against full load 23.300 mW, 6.8%, same netlist and windows
   PASS check-views: abstract pins and supplies, 5 timing models within 2 ps of flat timing, 3 mode SDCs matched on build/flow/wrc_final.v, scan and BIST maps traced

   signoff run signoff/wrc.toml --release
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  mutants      2 of 2 items passed, 1930 s
   PASS  clocks       24 of 24 items passed, 2447 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wrc: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the sign-off command also compares the figures with the
recorded ones, which ``--record`` leaves out, runs the faults marked for a
release and leaves extra testbenches out of coverage and mutants. This
project has neither such faults nor extra testbenches. Nothing failed under the release bars, the record held within 2%, and
``signoff/pending`` does not exist. Antenna is not judged because
the kit has no antenna rules, and no partition or planted fault is listed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SO3 (R7)
     - release (R14)
   * - setup slack at SS, func and bist
     - +15.7 ps
     - +39.4 ps
   * - setup slack at SS, shift
     - +618 ps
     - +613 ps
   * - hold slack at FF, every mode (SS, TT)
     - +3.9 ps (+20.2, +11.5)
     - +12.4 ps (+23.1, +19.6)
   * - clock skew, port register skew (SS)
     - 27.3 ps, 15.4 ps
     - 26.0 ps, 15.8 ps
   * - mean fclk latency at SS, worst clock pin slew at TT
     - 214.8 ps, 37.8 ps
     - 222.4 ps, 26.9 ps
   * - static IR drop, VDD and VSS
     - 1.50%, 1.55%
     - 1.50%, 1.55% (10.9 mV)
   * - workload power at TT, of it register files
     - 69.6 mW, 63.5 mW
     - 69.8 mW, 63.5 mW
   * - placed cells, cell area, utilization
     - 65,586, 8,765.6 um2, 59.8%
     - 66,968, 8,929.6 um2, 60.5%
   * - die, aspect
     - 23,796.9 um2, 2.000
     - 23,796.9 um2, 2.000
   * - router and DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 98.9%, 94.2%
     - 98.9%, 94.2%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - idle standard-cell power, share of full load at SS and TT
     - 6.8% at TT only, with no wire load
     - 11.8% and 6.8%

The register files' timing and power rest on their typical-only view, so
the figures that involve them are estimates.

Worst paths
-----------

The tables come from ``make timing-reports`` of the package, one session a
mode and corner on the final database with the sign-off parasitics of the
same corner, 5% OCV and 10% on the register files. They agree with the
sign-off command's worst slacks to within 0.4 ps in setup and exactly in
hold. Levels count the cells on the data path after the launching flop.

.. list-table:: setup, func, SS
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - levels
     - cell / wire (ps)
     - class
   * - 39.0
     - ``ld_valid``
     - ``u_intake.port_desc[24]/D``
     - 10
     - 341.7 / 16.7
     - input ld_valid to intake port register
   * - 45.5
     - ``ld_valid``
     - ``u_intake.port_desc[85]/D``
     - 10
     - 337.1 / 18.6
     - input ld_valid to intake port register
   * - 52.4
     - ``ld_valid``
     - ``u_intake.port_desc[13]/D``
     - 10
     - 327.9 / 17.1
     - input ld_valid to intake port register
   * - 52.9
     - ``ld_valid``
     - ``u_intake.port_desc[23]/D``
     - 10
     - 328.9 / 15.6
     - input ld_valid to intake port register
   * - 58.7
     - ``ld_valid``
     - ``u_intake.port_desc[79]/D``
     - 9
     - 317.9 / 18.8
     - input ld_valid to intake port register
   * - 59.6
     - ``ld_valid``
     - ``u_intake.port_desc[84]/D``
     - 10
     - 323.0 / 18.5
     - input ld_valid to intake port register
   * - 59.9
     - ``ld_valid``
     - ``u_intake.port_desc[40]/D``
     - 9
     - 320.8 / 15.6
     - input ld_valid to intake port register
   * - 65.7
     - ``ld_valid``
     - ``u_intake.port_desc[53]/D``
     - 9
     - 320.5 / 8.9
     - input ld_valid to intake port register
   * - 66.3
     - ``ld_valid``
     - ``u_intake.port_desc[16]/D``
     - 9
     - 314.0 / 17.1
     - input ld_valid to intake port register
   * - 67.3
     - ``ld_valid``
     - ``u_intake.port_desc[81]/D``
     - 9
     - 309.3 / 18.9
     - input ld_valid to intake port register

.. list-table:: setup, shift, SS
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - levels
     - cell / wire (ps)
     - class
   * - 613.3
     - ``rst_n``
     - ``u_reset_sync.first_stage$_DFF_PN0_/RESETN``
     - 4
     - 151.2 / 6.9
     - rst_n into the reset synchronizer (set_max_delay)
   * - 613.4
     - ``rst_n``
     - ``u_reset_sync.reset_n$_DFF_PN0_/RESETN``
     - 4
     - 151.2 / 6.9
     - rst_n into the reset synchronizer (set_max_delay)
   * - 649.8
     - ``u_mbist_east.fail[4]/QN``
     - ``u_tap.u_status_sync.first_stage[18]/D``
     - 3
     - 254.9 / 27.0
     - memory BIST into the TAP synchronizer (set_max_delay)
   * - 667.7
     - ``u_mbist_east.fail[5]/QN``
     - ``u_tap.u_status_sync.first_stage[19]/D``
     - 4
     - 271.1 / 29.1
     - memory BIST into the TAP synchronizer (set_max_delay)
   * - 703.5
     - ``u_mbist_north.fail[4]/QN``
     - ``u_tap.u_status_sync.first_stage[4]/D``
     - 2
     - 166.3 / 42.8
     - memory BIST into the TAP synchronizer (set_max_delay)
   * - 726.1
     - ``u_mbist_north.fail[6]/QN``
     - ``u_tap.u_status_sync.first_stage[6]/D``
     - 3
     - 210.6 / 31.9
     - memory BIST into the TAP synchronizer (set_max_delay)
   * - 740.9
     - ``u_tap.tdo_q$_DFF_N_/QN``
     - ``tap_tdo``
     - 2
     - 209.2 / 6.8
     - TAP to output tap_tdo
   * - 744.0
     - ``u_mbist_east.fail[1]/QN``
     - ``u_tap.u_status_sync.first_stage[11]/D``
     - 3
     - 214.8 / 30.0
     - memory BIST into the TAP synchronizer (set_max_delay)
   * - 748.4
     - ``u_mbist_north.fail[7]/QN``
     - ``u_tap.u_status_sync.first_stage[7]/D``
     - 2
     - 124.8 / 40.9
     - memory BIST into the TAP synchronizer (set_max_delay)
   * - 752.7
     - ``u_tap_reset_sync.reset_n$_DFF_PN0_/QN``
     - ``u_regs.u_tap_request_sync.first_stage/D``
     - 3
     - 193.9 / 29.9
     - TAP into the AHB-Lite registers synchronizer (set_max_delay)

.. list-table:: setup, bist, SS
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - levels
     - cell / wire (ps)
     - class
   * - 39.0
     - ``ld_valid``
     - ``u_intake.port_desc[24]/D``
     - 10
     - 341.7 / 16.7
     - input ld_valid to intake port register
   * - 45.5
     - ``ld_valid``
     - ``u_intake.port_desc[85]/D``
     - 10
     - 337.1 / 18.6
     - input ld_valid to intake port register
   * - 52.4
     - ``ld_valid``
     - ``u_intake.port_desc[13]/D``
     - 10
     - 327.9 / 17.1
     - input ld_valid to intake port register
   * - 52.9
     - ``ld_valid``
     - ``u_intake.port_desc[23]/D``
     - 10
     - 328.9 / 15.6
     - input ld_valid to intake port register
   * - 53.6
     - ``scan_en``
     - ``u_tap.u_status_sync.sync_out[5]/SE``
     - 15
     - 230.8 / 49.2
     - scan_en to the TAP scan enables
   * - 55.8
     - ``scan_en``
     - ``u_tap.u_status_sync.sync_out[21]/SE``
     - 15
     - 230.8 / 47.3
     - scan_en to the TAP scan enables
   * - 58.7
     - ``ld_valid``
     - ``u_intake.port_desc[79]/D``
     - 9
     - 317.9 / 18.8
     - input ld_valid to intake port register
   * - 58.7
     - ``scan_en``
     - ``u_tap.data_shift_q[15]/SE``
     - 15
     - 229.6 / 45.1
     - scan_en to the TAP scan enables
   * - 58.7
     - ``scan_en``
     - ``u_tap.data_shift_q[14]/SE``
     - 15
     - 229.6 / 45.1
     - scan_en to the TAP scan enables
   * - 58.8
     - ``scan_en``
     - ``u_tap.data_shift_q[10]/SE``
     - 15
     - 229.6 / 45.0
     - scan_en to the TAP scan enables

.. list-table:: hold, func, FF
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - levels
     - cell / wire (ps)
     - class
   * - 12.4
     - ``u_intake.port_desc[41]/QN``
     - ``u_intake.port_desc[118]/SI``
     - 0
     - 29.4 / 0.1
     - scan link (QN to SI)
   * - 13.7
     - ``u_tracker.g_charge[0].u_ram.bist_check[1]/QN``
     - ``u_tracker.launch_need[15]/SI``
     - 0
     - 31.2 / 0.2
     - scan link (QN to SI)
   * - 13.9
     - ``u_tracker.alloc_desc[58]/QN``
     - ``u_tracker.alloc_desc[44]/SI``
     - 0
     - 31.6 / 0.2
     - scan link (QN to SI)
   * - 13.9
     - ``g_lane[0].u_lane.step_need[14]/QN``
     - ``g_lane[0].u_lane.taken_record[0]/SI``
     - 0
     - 32.6 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[1].u_lane.buffer[151]/QN``
     - ``g_lane[1].u_lane.buffer[31]/SI``
     - 0
     - 30.8 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``u_intake.u_ram_high1.read_data[41]/QN``
     - ``u_intake.u_ram_high1.read_data[42]/SI``
     - 0
     - 31.1 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[2].u_lane.u_ram.read_data[44]/QN``
     - ``g_lane[2].u_lane.u_ram.read_data[46]/SI``
     - 0
     - 30.8 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[0].u_lane.result_sum[171]/QN``
     - ``g_lane[0].u_lane.result_sum[139]/SI``
     - 0
     - 31.4 / 0.1
     - scan link (QN to SI)
   * - 14.1
     - ``g_lane[2].u_lane.result_sum[143]/QN``
     - ``g_lane[2].u_lane.result_sum[141]/SI``
     - 0
     - 31.0 / 0.1
     - scan link (QN to SI)
   * - 14.1
     - ``u_intake.u_ram_high1.read_data[13]/QN``
     - ``u_intake.u_ram_high1.read_data[14]/SI``
     - 0
     - 30.7 / 0.1
     - scan link (QN to SI)

.. list-table:: hold, shift, FF
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - levels
     - cell / wire (ps)
     - class
   * - 12.4
     - ``u_intake.port_desc[41]/QN``
     - ``u_intake.port_desc[118]/SI``
     - 0
     - 29.4 / 0.1
     - scan link (QN to SI)
   * - 13.7
     - ``u_tracker.g_charge[0].u_ram.bist_check[1]/QN``
     - ``u_tracker.launch_need[15]/SI``
     - 0
     - 31.2 / 0.2
     - scan link (QN to SI)
   * - 13.9
     - ``u_tracker.alloc_desc[58]/QN``
     - ``u_tracker.alloc_desc[44]/SI``
     - 0
     - 31.6 / 0.2
     - scan link (QN to SI)
   * - 13.9
     - ``g_lane[0].u_lane.step_need[14]/QN``
     - ``g_lane[0].u_lane.taken_record[0]/SI``
     - 0
     - 32.6 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[1].u_lane.buffer[151]/QN``
     - ``g_lane[1].u_lane.buffer[31]/SI``
     - 0
     - 30.8 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``u_intake.u_ram_high1.read_data[41]/QN``
     - ``u_intake.u_ram_high1.read_data[42]/SI``
     - 0
     - 31.1 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[2].u_lane.u_ram.read_data[44]/QN``
     - ``g_lane[2].u_lane.u_ram.read_data[46]/SI``
     - 0
     - 30.8 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[0].u_lane.result_sum[171]/QN``
     - ``g_lane[0].u_lane.result_sum[139]/SI``
     - 0
     - 31.4 / 0.1
     - scan link (QN to SI)
   * - 14.1
     - ``g_lane[2].u_lane.result_sum[143]/QN``
     - ``g_lane[2].u_lane.result_sum[141]/SI``
     - 0
     - 31.0 / 0.1
     - scan link (QN to SI)
   * - 14.1
     - ``u_intake.u_ram_high1.read_data[13]/QN``
     - ``u_intake.u_ram_high1.read_data[14]/SI``
     - 0
     - 30.7 / 0.1
     - scan link (QN to SI)

.. list-table:: hold, bist, FF
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - levels
     - cell / wire (ps)
     - class
   * - 12.4
     - ``u_intake.port_desc[41]/QN``
     - ``u_intake.port_desc[118]/SI``
     - 0
     - 29.4 / 0.1
     - scan link (QN to SI)
   * - 13.7
     - ``u_tracker.g_charge[0].u_ram.bist_check[1]/QN``
     - ``u_tracker.launch_need[15]/SI``
     - 0
     - 31.2 / 0.2
     - scan link (QN to SI)
   * - 13.9
     - ``u_tracker.alloc_desc[58]/QN``
     - ``u_tracker.alloc_desc[44]/SI``
     - 0
     - 31.6 / 0.2
     - scan link (QN to SI)
   * - 13.9
     - ``g_lane[0].u_lane.step_need[14]/QN``
     - ``g_lane[0].u_lane.taken_record[0]/SI``
     - 0
     - 32.6 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[1].u_lane.buffer[151]/QN``
     - ``g_lane[1].u_lane.buffer[31]/SI``
     - 0
     - 30.8 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``u_intake.u_ram_high1.read_data[41]/QN``
     - ``u_intake.u_ram_high1.read_data[42]/SI``
     - 0
     - 31.1 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[2].u_lane.u_ram.read_data[44]/QN``
     - ``g_lane[2].u_lane.u_ram.read_data[46]/SI``
     - 0
     - 30.8 / 0.1
     - scan link (QN to SI)
   * - 14.0
     - ``g_lane[0].u_lane.result_sum[171]/QN``
     - ``g_lane[0].u_lane.result_sum[139]/SI``
     - 0
     - 31.4 / 0.1
     - scan link (QN to SI)
   * - 14.1
     - ``g_lane[2].u_lane.result_sum[143]/QN``
     - ``g_lane[2].u_lane.result_sum[141]/SI``
     - 0
     - 31.0 / 0.1
     - scan link (QN to SI)
   * - 14.1
     - ``u_intake.u_ram_high1.read_data[13]/QN``
     - ``u_intake.u_ram_high1.read_data[14]/SI``
     - 0
     - 30.7 / 0.1
     - scan link (QN to SI)


The worst setup paths of func and bist all run from ``ld_valid`` on the
north edge into the intake's port register, whose 128 bits load when a
descriptor is taken. The port budget leaves 454.7 ps inside the block, and
``ld_valid`` spends 9 to 10 levels of buffers and muxes reaching every bit's
load enable. A period 5% shorter takes 53 ps, and these paths would fail by
about 15 ps. We would register the descriptor in every cycle and keep a
registered valid beside it, so that ``ld_valid`` no longer fans out to the
enables inside the port budget. In bist the same paths lead, and
``scan_en`` reaches the TAP's scan enables through 15 levels of its buffer
tree with 53.6 ps, which a 5% cut would leave at about zero. The chip ties
``scan_en`` low in bist, so the bist SDC could hold it there as func does,
which would take that class off the list. In shift, at 10 ns, the worst
paths are the bounded ones into the reset and TAP status synchronizers,
with more than 600 ps to spare.

Every one of the ten worst hold paths at FF is a scan link, a flop's QN
into the next flop's SI, which the ECO stage repaired to its 12 ps margin.
Hold does not depend on the period, so a shorter period changes nothing
there. The other classes start at 14 ps (functional D pins and
register-file inputs) and are listed in :doc:`closure-01-hold-and-skew`.

Clock tree
----------

.. code-block:: text

   Insertion latency at register clock pins, func, TT (register files and clock gates left out)
   clock   sinks  min early   max late mean early  mean late   worst slew
   fclk     9095      143.2      193.9      152.1      179.6         34.7
   tck        96       71.4       84.1       71.8       83.6         13.2

   Widest register pair of fclk: 50.7 from the earliest early to the latest late latency
   latest sink u_tracker.free_registers[147]$_SDFF_PP1_/CLK, max latency 193.9:
     clkbuf_0_fclk, clkbuf_leaf_5_fclk, u_gate_tracker.u_icg, clkbuf_0__010472_,
     clkbuf_2_2_0__010472_, clkbuf_4_7__f__010472_, clkbuf_leaf_78__010472_
   earliest sink u_regs.hrdata_q[9]$_SDFF_PP0_/CLK, min latency 143.2:
     clkbuf_0_fclk, clkbuf_leaf_4_fclk, clkbuf_2_1_0_fclk, clkbuf_3_0_0_fclk,
     clkbuf_4_5__f_fclk, clkbuf_leaf_11_fclk

Sign-off's clock skew figure is 26.0 ps and its port register skew 15.8 ps
against 53.3 ps allowed. In our reading of the sign-off parasitics the
register clock arrivals at SS (mean of early and late) spread over 24.4 ps,
from ``g_lane[2].u_lane.buffer[47]`` at 213.8 ps to
``u_tracker.free_registers[147]`` at 238.2 ps, as described in
:doc:`closure-01-hold-and-skew`.

Power
-----

``make power-reports`` reads the activity of ``check-idle-power``: the
idle window of ``test=idle`` and the full-load window of ``test=workload``
(0.88 launches and 0.88 events a cycle) on the final netlist, with the
sign-off parasitics of each corner, one session a corner. The register
files are counted at the 2 mW a macro that the specification assumes, and
the idle share counts standard cells only. Their own typical-only Liberty
gives 101.0 mW at full load, so the 2 mW figure is low for a busy block.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - corner, window
     - clock network
     - registers
     - combinational
     - standard cells
     - of it leakage
     - register files at 2 mW
   * - SS, idle
     - 0.528
     - 0.887
     - 0.910
     - 2.325
     - 1.167
     - 40.0
   * - SS, full load
     - 4.681
     - 9.243
     - 5.865
     - 19.790
     - 0.974
     - 40.0
   * - TT, idle
     - 0.623
     - 0.821
     - 0.143
     - 1.588
     - 0.160
     - 40.0
   * - TT, full load
     - 5.899
     - 11.008
     - 6.391
     - 23.300
     - 0.134
     - 40.0

The idle share is 11.8% at SS and 6.8% at TT. At SS half of the idle power
is leakage. The sign-off command's own power check, which averages the
whole workload run at TT with the register files' Liberty, gave 69.8 mW,
63.5 mW of it in the register files.

Package
-------

``make handoff`` took 56 s after the sign-off run, since the reports reuse
its parasitics and the activity of ``check-idle-power``. It wrote 55 files,
418.4 MB, into ``build/flow/handoff`` (GDS, both netlists, abstract, five
timing models, SPEF of three corners, four SDCs, scan and BIST maps, 33
timing and power reports, and the sign-off summary). The manifest calls the
checkout dirty because the recording run had rewritten
``runs/signoff.csv``, the file this release commits.

.. code-block:: text

   # wrc hand-off package, written by scripts/handoff_manifest.py
   # commit 9ac6d707ee28c581776374ea163d22254b81c1b2 dirty
   gds/wrc.gds          106756112  6631cce364cf7cedf4f41f24adc34aeb2528442e17f49c236439e1f69b4736f5
   netlist/wrc.v          8608168  9da44386356ad756543cdee79e815670084c2406e9781c426beea9cbdce8c094
   lef/wrc.lef             103861  a8435365008a9160117984279785f0c5057c61c6abe1fdddc6890185d3d1cb32
   lib/wrc_func_SS.lib    1745280  b3a9e744aed4e442558df60406031f96116bc97dddf44be37e0cc0551ee097c6

   verdict: SIGNOFF PASS wrc (release bars: no; not run: none)
   judged: build/flow/wrc_final.gds sha256 6631cce3..., the same as build/flow/handoff/gds/wrc.gds
   PASS drop/VSS: 1.5541 % (at most 3), 10.9 mV at u_wave_table.g_bank[7].u_ram.g_64.u_macro (208.246, 25.824)
   PASS opens: 0 of 69347 nets open

The committed ``views/`` equal the ones rebuilt in this run (``rebuilt``, 10
of 10), and ``doc/test_maps.rst`` is the map of this layout.

A second clean checkout, of 3249a14 (the same code), ran ``make handoff``
from an empty build. Its own ``make signoff`` gave SIGNOFF PASS with 30
checks, the record included, and every own check passed with the same
figures. The package step then stopped: its rules had been read before the
final database existed, so the power reports followed the placed design.
fb6526d builds the package in a second make, and ``make handoff`` on that
build then wrote the package in 6 s. Its files equal the release run's,
byte for byte, apart from the GDS's timestamps and the commit in the maps'
and manifest's headers.

Not run or open
---------------

No bist-mode timing model was written, so the func models stand for bist
unchecked. Three mutants survive, argued in ``doc/design_review.rst``.
The register files have no layout, so DRC and LVS treat them as their LEF
pins.
