Own timing reports against sign-off
===================================

The package's timing reports (``make timing-reports``, one session of the
layout tool a mode and corner, ``flow/reports_timing.tcl``) read func setup at
SS on the release 2.0 layout (R16, commit 62963a8) at +43.8 ps, where
sign-off read +49.5 ps. The release record found the difference at the
preemption choice registers and no cause (``runs/release-2.0.rst``). This
record gives the cause and the fix.

All figures here come from the release build of 62963a8: its
``6_2_final.odb``, ``wrc_final.v`` and the sign-off folder, copied into this
clone's ``build/``. The own reports ran at 96f9762 (before) and at 3cc13cd
(after the fix below, with 0f4de05), with
``make -j2 -o build/flow/6_2_final.odb timing-reports`` (two threads a
session). Sign-off's figures are those of its ``report.json``,
``timing/func/SS/sta.tsv`` and ``setup.rpt`` in that run.

What was compared
-----------------

We took the worst path into ``u_preempt.choice_entry[5]`` apart in three
sessions with the report's own set-up (``flow/setup.tcl``, the database, the
SS SPEF of sign-off, ``constraints/wrc_func.sdc`` and the derates of
``reports_timing.tcl``): the layout tool on ``6_2_final.odb``, the same
script in OpenROAD 26Q2 on sign-off's exported database
(``signoff/layout/final.odb``), and the layout tool again with one setting
changed at a time. A fourth session, with the same set-up and the joint
model below on and off, listed the worst setup and hold slack of every
endpoint, which we matched to ``sta.tsv`` endpoint by endpoint.

.. list-table::
   :header-rows: 1

   * - suspect
     - finding
   * - clock paths of launch and capture
     - The same in both timers, within 0.3 ps at every buffer and pin and
       equal at the registers. ``lane_cu[16]``
       launches at 239.7 ps (late) and ``choice_entry[5]`` captures at
       200.5 ps (early) in OpenROAD too. Sign-off's sink list gives the mean
       of early and late (221.5 and 218.6 ps), which is why it put the two
       within 3 ps.
   * - common-path pessimism removal
     - On in both, same-pin mode. The common point is
       ``clkbuf_2_0_0__010563_/Y`` (late 151.6, early 127.2 ps), and both
       give back 24.4 ps. The launch-capture gap of 39.2 ps less these
       24.4 ps costs 14.8 ps in either timer.
   * - derates on clock cells, nets and register files
     - Equal. The same clock cells and nets show the same delays, and a path
       into a register file (``u_intake.u_ram_low0`` ``wclk``) has the same
       latency, pessimism credit and 50.0 ps setup in both.
   * - parasitics
     - Sign-off extracts once, so its SS, TT and FF files are byte for byte
       the same (``b66273a2...``). The own session reads ``SS.spef`` once.
       Reading it before the SDC, after it, or both ways changes no figure.
   * - corners in one session
     - One. The report session defines only the corner it reports.
   * - data path
     - Differs. Same cells and nets, but two gates are slower.

The OpenROAD session reads +81.0 ps on ``lane_cu[16]`` into
``choice_entry[5]`` and +77.7 ps at the endpoint, as sign-off does. On the
own session's worst path, through the same cells, two gates differ and the
rest agree within 0.3 ps (``report_checks -through``, delay and time in ps):

.. code-block:: text

   own session (layout tool, 6_2_final.odb)
     78.8  598.9 ^ _084924_/Y (OA332x1_ASAP7_75t_R)
     70.9  669.9 ^ _085624_/Y (OA331x1_ASAP7_75t_R)
           1130.6   data arrival time
   OpenROAD, same script, signoff/layout/final.odb
     59.7  579.7 ^ _084924_/Y (OA332x1_ASAP7_75t_R)
     47.9  627.7 ^ _085624_/Y (OA331x1_ASAP7_75t_R)
           1088.0   data arrival time

Both gates have inputs tied together (``A2`` and ``A3`` on one net, ``B2`` and
``B3`` on another). ``report_edges`` on the C1 to Y arc gives early:late
delays of

.. code-block:: text

   layout tool, as released       ^ -> ^ 32.99:75.07   v -> v 15.21:60.32
   layout tool, joint model off   ^ -> ^ 52.42:56.86   v -> v 45.26:49.20
   OpenROAD                       ^ -> ^ 52.42:56.86   v -> v 45.27:49.20

Cause
-----

By default the layout tool times the inputs of a gate that share one net as
switching together. This model spreads the arcs of such a gate, later on the
late side and earlier on the early side. Sign-off's timer takes each input on
its own, from the Liberty tables. About 11,500 cells of the netlist have two
or more inputs on one net (counted in ``wrc_final.v``) (6,635 AO32x1 and 1,903 OA332x1 among them), and
the choice logic has two of them in series on its worst path. The clock was
never the difference.

Fix
---

The report sessions now turn the joint model off. The setting is the layout
tool's own, so it stands in ``tools/report_timer.tcl``. The
``report_session`` rule passes that file as ``FLOW_TIMER_SETTINGS``, and
``flow/reports_timing.tcl`` sources it and names it in each report's header.
The layout stages are unchanged, so repair keeps its more pessimistic view
and the layout is the same.

Results
-------

Setup slack at func SS in ps, worst path per endpoint, from the
endpoint-listing session with the joint model on (before) and off (after)
and from sign-off's ``sta.tsv``. Where an endpoint is in the reports' path
tables, the figures are the same there:

.. list-table::
   :header-rows: 1

   * - endpoint
     - before
     - after
     - sign-off
   * - ``u_preempt.choice_entry[5]``
     - +43.8
     - +77.7
     - +77.7
   * - ``u_preempt.choice_cu[1]``
     - +51.6
     - +77.6
     - +77.7
   * - ``u_preempt.choice_entry[19]``
     - +53.9
     - +67.0
     - +67.1
   * - ``u_preempt.choice_entry[18]``
     - +56.7
     - +76.7
     - +76.9
   * - ``u_preempt.choice_entry[14]``
     - +62.0
     - +95.6
     - +95.6
   * - all 36 ``choice_entry`` and 5 ``choice_cu``, against sign-off
     - 12.5 to 33.9 less
     - within 0.2
     - reference
   * - ``u_intake.ld_ready`` (from ``ld_desc[0]``)
     - +50.1
     - +50.7
     - +49.5
   * - ``u_intake.blocked[7]`` (from ``ld_valid``)
     - +48.3
     - +53.0
     - +51.8
   * - endpoints more than 1 ps from sign-off, setup (of 20,216)
     - 1,957
     - 750
     - reference
   * - endpoints more than 1 ps from sign-off, hold (of 20,212)
     - 2,915
     - 873
     - reference

After the fix the worst path of each choice register starts where sign-off's
does (``u_tracker.resident[99]`` for ``choice_entry[5]``). The setting moved
1,323 setup and 2,346 hold endpoints by more than 1 ps, the victim lists, the
lanes and the tracker among them.

``make timing-reports`` (``summary.tsv``) and sign-off's ``report.json``,
worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup before
     - setup after
     - setup sign-off
     - hold before and after
     - hold sign-off
   * - func SS
     - +43.8
     - +50.7
     - +49.5
     - +37.9
     - +37.8
   * - func TT
     - +151.3
     - +151.7
     - +151.8
     - +23.7
     - +23.7
   * - func FF
     - +204.8
     - +205.1
     - +204.9
     - +14.8
     - +14.8
   * - shift SS, TT, FF
     - +335.0, +550.1, +672.8
     - the same
     - +334.8, +550.1, +672.7
     - +37.9, +23.7, +14.8
     - +37.8, +23.7, +14.8
   * - bist SS
     - +48.3
     - +50.7
     - +49.5
     - +37.9
     - +37.8
   * - bist TT, FF
     - +151.3, +204.8
     - +151.7, +205.1
     - +151.8, +204.9
     - +23.7, +14.8
     - +23.7, +14.8

Differences that remain
-----------------------

Note that the own reports now read func and bist setup at SS 1.2 ps above
sign-off. The 750 setup endpoints still apart fall into four groups:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - own less sign-off (ps)
     - reason
   * - paths from input ports
     - 392
     - +1.1 to +1.4
     - The port delays count from a register near the mean clock arrival.
       The own session picks ``u_victim.g_list[15].second_entry[24]`` (late
       242.5 ps), sign-off ``g_list[3].first_entry[6]`` (late 243.7 ps).
       Their mid arrivals differ by 0.02 ps, their late ones by 1.2 ps.
   * - output ports
     - 292
     - -32.4 to -12.3
     - The own session times the reference register like a capture clock,
       at its early arrival for setup and its late one for hold, with
       pessimism credit. Sign-off takes the late arrival for setup and the
       early one for hold, without credit. Hold reads the same amount
       lower.
   * - register file pins
     - 53
     - -1.1 to +6.3
     - On the one path looked at, the delay of a buffer that drives a large
       net (``rebuffer2986``, 107.8 against 113.0 ps). These paths have over
       340 ps of slack.
   * - other, and two ``tck`` ends
     - 13
     - -3.7 to +1.0
     - not looked at

Not checked
-----------

The func SS endpoint comparison was not repeated for the other modes and
corners, which were compared only by their worst slack above. The path class
report (``flow/path_classes.tcl``), the final stage's own timing reports
(``flow/final.tcl``) and the repair steps keep the joint model, so their
figures stay somewhat more pessimistic than sign-off's on gates with tied
inputs. The input port offset and the output port treatment were found but not
changed. No layout was rebuilt and sign-off was not run again.
