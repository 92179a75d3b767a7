Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Rows R1 to R15 come from that review, and
rows S1 to S6 from a second reading of the plan once its fixes were in.
Rows V1 to V6 come from a review of the first signed-off layout (SO3) at
the frozen outline. Rows E1 to E15 come from a review of the ECO 1 plan
(``doc/eco-1.rst``, release 1.1), made on the interface specification, the
plan and the ECO plan alone. Rows G1 to G14 come from a review of the
release 2.0 plan (``doc/plan-2.0.rst``), made the same way on the interface
specification, the plan and the 2.0 plan alone. Rows M1 to M13 come from a
review of the ECO 2 plan (``doc/eco-2.rst``, release 2.1), made the same way
on the interface specification, the plan, the 2.0 plan and the ECO 2 plan
alone. Rows W1 to W8 come from a review of the plan of the 20-CU block
(``doc/plan-wrc20.rst``), made the same way on the interface specification,
the plan, the 2.0 plan and the wrc20 plan alone.
Every fix below is in the plan and the interface specification. The last
column names where each finding is covered, either a run of the top-level
testbench (its ``test=`` plusarg) or a run of the flow. Results are in the
run records (``runs/``) and the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One context: D0 needs 4 slots and no CU has 4, D1 to D3 need 1. D0
       fails F while D1 is in R2, D2 in R1 and D3 leaves P. Only R1 and R2
       were squashed, so D3 launched ahead of D0 and again after the
       rewind.
     - serious
     - All three younger picks of the context are squashed, and the
       rollback wins over that cycle's advance.
     - ``test=hazards``
   * - R2
     - A save for CU 5 record 7 waits with ``sv_ready`` low. The wave
       retires, the record goes to the waiting context's next wave, and the
       late save hits that wave.
     - serious
     - The record stays allocated while its save waits. The lane parks that
       one release and applies it when the save is taken.
     - ``test=preempt``
   * - R3
     - A request asks for 4 saves on CU 3, which holds two waves below its
       priority. Lower contexts are blocked, no more victims appear and the
       block never lifts.
     - serious
     - The request also completes when a full sweep of its masked CUs finds
       no eligible victim, and sets the shortfall bit.
     - ``test=preempt``
   * - R4
     - A wave written just after the scanner passed its record is unseen
       for up to 64 cycles, and a freed kept victim leaves its CU empty as
       long, so the first save waits far past 6 cycles.
     - serious
     - The W stage offers each new record to its CU's compare, and the
       runner-up replaces a freed kept victim.
     - ``test=latency``
   * - R5
     - Context A's head needs 4 slots. Four releases a cycle re-wake A,
       whose picks fill P and fail again, and the other contexts get about
       0.25 launches a cycle.
     - serious
     - A waiting context keeps its failed need, and a registered checker
       outside the F loop wakes it only when some CU covers that need.
     - ``test=hazards``
   * - R6
     - At power-up the root gates' enables come from unknown flops, so the
       gated flops see no edge during the synchronous reset, and
       ``sv_valid``, ``lc_valid`` and the registers leave reset unknown.
     - serious
     - The synchronized reset is ORed into every root gate's enable.
     - four-state simulation after reset, the project's script, with the
       first routed netlist
   * - R7
     - Lane 2 is gated off when an event reaches its pins. Its gate would
       need the raw pin in the same cycle, across the block, and the first
       event is lost.
     - serious
     - Port registers are never gated, and each enable is computed from
       registered inputs.
     - ``test=idle``
   * - R8
     - With ``scan_en`` = 1 and the BIST select at 1 by case analysis,
       clock gates held enabled pass no edge in the timer, so the flow never
       repairs shift hold or the BIST paths into the macros.
     - serious
     - The flow repairs with one SDC that leaves ``scan_en`` and the BIST
       selects free, and the sign-off modes hold no clock gate's enable.
     - sign-off timing of shift and bist on the first routed layout
   * - R9
     - A BIST start over the TAP leaves its request at 1. A later ``rst_n``
       pulse clears the ``fclk`` edge register, which then sees the 1 and
       starts BIST over the first descriptor.
     - serious
     - Starts are requests that both resets clear, taken only as a change
       after the ``fclk`` reset and only while the block is quiescent, and
       refused with a status bit otherwise.
     - ``test=reset_fclk``, ``test=reset_tck``
   * - R10
     - An AHB-Lite address phase in the cycle after ``rst_n`` rises is
       sampled while the internal reset is active, and its data phase
       completes with ``ahb_hreadyout`` at 1.
     - serious
     - ``ahb_hreadyout`` stays low while the internal reset is active.
     - ``test=reset_fclk``
   * - R11
     - Events on release-bank entry (3, 1) in cycles k and k+2, another
       entry between: the second read misses the first write, which has
       left the write register. The charge bank fails alike.
     - serious
     - Bypass from every result still in flight. The memory models return
       X for a read and a write of one entry on one edge.
     - ``test=hazards``
   * - R12
     - Eight free-running scanners and the ungated launch stage are about
       20% of the leaf clock load in idle, which puts idle near 25% of full
       load against 15%.
     - serious
     - The weight is linear in slack, so the order does not change with time
       alone. A scanner stops after a complete sweep with no write and
       restarts on the next one. The launch stage has a root gate.
     - idle and workload power on the first routed layout
   * - R13
     - The north BIST controller compares the two intake halves from one
       shared read register, so they take two passes, about 2,660 cycles.
     - minor
     - Superseded: every wrapper has its own read register and compare, so
       the north controller tests its 8 macros in one pass, about
       10 x 128 cycles plus overhead, under 1,500 against 6,000.
     - ``test=bist``
   * - R14
     - 20 macros of about 78 driven inputs each, at about 50 ps of hold,
       need 6,000 to 8,000 buffers against 4,000 planned for all repair.
     - minor
     - The estimate is now 53,000 cells, under the 100,000 limit.
     - cell count at the first routed layout
   * - R15
     - The queue write address comes from a 16-way select of tail pointers,
       which the rule of only the BIST mux before a macro input forbade.
     - minor
     - The rule now allows a few gates, as the specification does. The path
       keeps about 650 ps of slack in the plan's estimate.
     - placed timing of the macro input paths
   * - S1
     - In shift, ``scan_en`` held at 1 reaches every root gate's test
       enable, so the timer gives no clock to the scan flops behind the
       root gates and their shift hold goes unchecked.
     - serious
     - The shift SDC holds the scan flops' own scan-enable pins, never a
       clock gate's pin, so every scan flop keeps a propagated clock.
     - sign-off timing of shift on the first routed layout
   * - S2
     - Context 3 (priority 2) requests at priority 5. It blocks itself, its
       queue never empties, and the block, which waits for that queue,
       never lifts.
     - serious
     - The requesting context is exempt from its own block.
     - ``test=preempt``
   * - S3
     - A request for 2 saves on CU 6, which holds no eligible wave, arrives
       after the scanners have stopped. No sweep ever completes, so the
       shortfall is never found and the request hangs.
     - serious
     - A stopped scanner counts as a complete sweep, so such a request ends
       with a shortfall on an idle block too.
     - ``test=preempt``
   * - S4
     - CU 9's kept victim (priority 1) is freed. The runner-up names record
       12, which has retired and gone to a priority-6 wave, and a priority-5
       request saves that wave.
     - serious
     - A freed record also invalidates the runner-up and the sweep
       candidates that name it.
     - ``test=preempt``
   * - S5
     - Events on one release-bank entry in cycles k and k+3: the second
       read is sampled on the edge of the first write, and the bypass
       covered only 1 and 2 cycles.
     - serious
     - The bypass covers events 1, 2 and 3 cycles apart, including the
       write on the read's own edge.
     - ``test=hazards``
   * - S6
     - A write to ``CU_CAP[0]`` starts in the cycle after ``rst_n`` rises.
       ``ahb_hreadyout`` is low, but the address phase was dropped in reset,
       so the data phase ends without a write.
     - serious
     - The address phase is captured while the internal reset is active
       and served when it ends, with ``ahb_hreadyout`` low until then.
     - ``test=reset_fclk``
   * - V1
     - Any netlist change after the freeze, such as an ECO that adds 2% of
       cells, moved the die and every pin, because the floorplan derived
       the outline from the synthesized area.
     - serious
     - The die of the freeze, 218.16 x 109.08 um, is a setting of the
       floorplan, which prints the utilization and stops above 60%.
       ``check-floorplan`` fails on any other die.
     - ``make check-floorplan``, ``make check-floorplan-bad``, the
       outline goals of sign-off
   * - V2
     - The worst hold path at FF had 3.9 ps, so a few ps of extraction or
       clock-tree difference at chip level would make it fail. The ECO
       stage repaired only negative slack.
     - moderate
     - The ECO stage repairs hold on extracted parasitics to 12 ps, which
       covers the 10 ps of the settings and the difference between the
       flow's extraction and sign-off's.
     - hold at FF in sign-off, R8 to R14
   * - V3
     - The clock skew of 27.3 ps left 2.7 ps to the 30 ps aim, so any
       change to the tree could pass it.
     - moderate
     - The tree builder's skew limit is 15 ps, and clock nets are routed on
       M5 to M7, so short branches no longer take the narrow layers.
     - clock skew in sign-off, R8 to R14
   * - V4
     - Idle power was judged at the typical corner only, where leakage is
       a smaller share than at SS, 0.63 V, 100 C.
     - moderate
     - ``check-idle-power`` judges the 15% at SS on the final netlist with
       extracted parasitics, and gives the typical figure as a second line.
     - ``make check-idle-power``
   * - V5
     - Mutants that survived: a root clock gate held open, a read register
       that reloads the same word, and a victim list trusted one sweep
       later. The first breaks the idle power target.
     - moderate
     - The specification states when the block is idle and that no
       register-file clock rises then, and bounds the shortfall answer, and
       the testbench checks both. The mutants that no port, register or
       power figure can tell apart are argued below.
     - ``test=idle``, ``test=shortfall``
   * - V6
     - The run records gave the worst slacks but no paths.
     - minor
     - The release run's record gives the worst paths of each mode with
       their class, the clock tree summary and the power by group.
     - the release run record

   * - E1
     - A second event for a held record, taken in the cycle after the save's
       handshake, was released ahead of the held one; the check then
       reported the held event a cycle late, with its context, which a
       same-cycle clear or a lower lane's error could expose.
     - serious
     - The check runs on the taken event: a taken event whose record has a
       held event is an error whether it is held too or released first, and
       the held event's release is not checked again.
     - ``test=event_errors_preempt`` (second event 0 to 4 edges before the
       handshake, count exactly 1)
   * - E2
     - The CU field has 3 bits, so lane 0 with field 5 names CU 5. The plan's
       multiplexer used the low two bits and read CU 1.
     - serious
     - A field outside the lane is an error, and ``EVENT_ERROR`` records
       lane times 4 plus the field. The specification says so.
     - ``test=event_errors`` (every lane, fields 4 to 7)
   * - E3
     - For the overwrite of a held event the release port is idle, so its
       CU and record did not describe the error.
     - moderate
     - CU, record and context always come from the taken event.
     - ``test=event_errors_preempt``
   * - E4
     - The figure "resident from 2 cycles before ``lc_valid``" was taken from
       the specification, not derived from the pipeline.
     - moderate
     - Derived in the ECO plan from the A stage and the launch register.
     - ``test=event_errors`` (events 0 to 7 cycles before the launch)
   * - E5
     - If the tracker cleared records through the register that holds
       releases for a cycle, back-to-back duplicates would be missed.
     - moderate
     - Not the case: records are cleared with the release of the same cycle.
       The ECO plan states it.
     - ``test=event_errors`` (second event in the next cycle)
   * - E6
     - The 4/5-cycle boundary holds only with an empty lane.
     - minor
     - The specification says that a busy lane takes the event later and
       moves the boundary with it.
     - specification only
   * - E7
     - A duplicate retire after the record was given to a new wave is not
       an error by the record's state, though the list of error kinds
       suggested it.
     - moderate
     - The specification says that the check knows records, not waves.
     - ``test=event_errors`` (event after the record's reuse)
   * - E8
     - After an error, counters are unspecified, so a bench cannot predict
       later traffic on that CU.
     - minor
     - The reference model stops checking the counters of a CU that took
       an erroneous event, and says so.
     - ``test=event_errors`` (mid-traffic part)
   * - E9
     - The edge that a read of ``EVENT_ERROR`` samples, and the effect of a
       BIST run, were not stated.
     - minor
     - Stated: a read returns the state after its address phase's edge; a
       BIST run and the bank clear leave the register alone.
     - ``test=event_errors`` (reads at exact edges)
   * - E10
     - New loads on the root of the reset tree and unbuffered select lines
       on 1.0 nets could slow 1.0 paths, and the method repaired only new
       nets.
     - moderate
     - A new load takes the nearest net of a buffered 1.0 net's tree.
       Touched nets are repaired, and setup and hold are repaired on the
       extracted wires after routing.
     - sign-off of the ECO layout (``slack``)
   * - E11
     - A rerouted clock leaf could leave M5 to M7, and the nearest tracker
       leaf might drive a register file's clock.
     - moderate
     - The router keeps the clock layer range of the release, and leaves
       that drive a register file are not used.
     - sign-off of the ECO layout (``clocks``)
   * - E12
     - Chains of 193 flops could pass 200, and the nearest flop could be a
       ``tck`` flop.
     - moderate
     - A new flop joins only an ``fclk`` chain with fewer than 200 flops, and
       the scan map is written again.
     - ``check-scan-shift`` on the ECO netlist
   * - E13
     - New paths other than the multiplexer (the gate enable from four
       lanes, the field selection) were not timed in the plan.
     - moderate
     - Timed in the first ECO layout: the check missed by 278 ps and was
       split into two stages; the enable and the read data paths passed.
     - ``runs/eco-1.rst``
   * - E14
     - Bounds taken from the splice cannot catch a splice that copies too
       much.
     - minor
     - The ECO plan also gives a bound from the logic itself.
     - sign-off goals of the ECO configuration
   * - E15
     - "26 pins" did not match the 25 register bits that change.
     - minor
     - The 26th is the gate's enable pin; the plan now says so.
     - ``doc/eco-1.rst``
   * - G1
     - The floorplan would size a new 2:1 outline at 52% from the larger
       2.0 netlist, and the outline would no longer match release 1.0's.
     - serious
     - None needed: the outline is not computed, it is set in
       ``flow/settings.tcl`` (218.16 x 109.08 um since the RTL freeze) and
       the floorplan stops when the cells no longer fit. The 2.0 plan says
       so, and sign-off's ``[frozen]`` table compares the outline with
       release 1.0's final DEF.
     - ``check-floorplan`` (outline, utilization band), sign-off ``frozen``
   * - G2
     - C1 takes load off ``ld_valid`` only; the ``ld_desc`` classes keep
       their 8 to 10 levels, and no layout with C1 had been timed.
     - moderate
     - Timed in run F2 (flow extraction) and in the sign-off of the layout
       runs: every north-input class is above +37 ps in F2. The plan names
       the shallower forms and why they stay out.
     - ``runs/speed-2.0.rst``, sign-off ``slack``
   * - G3
     - The scan ports' budget scales with the period, and the plan's reason
       for the ``scan_en`` to TAP class leaving the list was wrong.
     - minor
     - The 40% is the specification's own form of that limit
       (``input_pct``). The plan now gives the measured cause: repair put
       6 SLVT levels on the path, +144.5 ps in F1's sign-off.
     - sign-off ``sdc`` and ``slack`` (bist)
   * - G4
     - With the reset bound equal to the period, a ``rst_n`` fall late in a
       cycle reaches the outputs only after the next edge, against "the
       first edge after it falls".
     - moderate
     - The specification now says "the first edge that comes at least 2 ns
       after it falls"; the same held for release 1.x with its period. The
       bound and the measured paths (0.37 and 0.20 ns) are in the plan.
     - ``doc/interface.rst`` (Resets), sign-off ``constrained``
   * - G5
     - After C1 an idle block whose sender changes ``ld_desc`` while
       ``ld_valid`` is low toggles the port register, the write-data muxes
       and their hold buffers, which the idle figure does not include.
     - moderate
     - The specification asks the sender to hold ``ld_desc`` in idle for
       the idle figure; ``make idle-power-noise`` measures the other case.
     - ``check-idle-power``, ``idle-power-noise``
   * - G6
     - No run would tell a use of ``port_desc`` that is not qualified by
       ``port_valid`` from release 1.1.
     - moderate
     - Already covered: ``test=workload`` and ``test=random`` drive random
       words on ``ld_desc`` whenever ``ld_valid`` is low, which C1 loads.
     - ``test=workload``, ``test=random``
   * - G7
     - A BIST start taken at the edge of an ``ld_`` handshake would leave a
       descriptor whose queue write meets the BIST muxes.
     - moderate
     - Already handled in the design: a start first holds the launch ports
       for two cycles and checks quiescence again before the run, so such
       a descriptor makes the start refused. The bench's refusal case has
       traffic present; the exact same-edge case is not in the locked
       bench.
     - ``test=bist`` (refused start with traffic); ``test=bist_ld_edge``
       (release 2.1 bench: the offer edge swept across the start's edge)
   * - G8
     - One dont_touch tie per cluster would drive 86 pins that repair may
       not buffer.
     - moderate
     - Each tie drives at most 12 pins (10 ties a cluster).
     - sign-off ``electrical``
   * - G9
     - The spare mix carries about a quarter of an ECO 1 sized change, not
       a third, and the shares given added to 101%.
     - minor
     - The plan gives the counts, the corrected shares and "about a
       quarter"; an OA331 joins each cluster.
     - ``doc/plan-2.0.rst``
   * - G10
     - Spare flops are outside scan, their clock is fixed at insertion,
       and nothing counts them.
     - moderate
     - The plan states that a change using them must say whether it
       stitches them, that they join the clock net before the tree is
       built, and that no flow step removes flops; the floorplan check
       counts them.
     - ``check-floorplan`` (spare flops outside the chains)
   * - G11
     - ECO 1's ratio of moved neighbours, from an all-layer change, does
       not bound a metal-only change with long nets to spare clusters.
     - moderate
     - The next change's plan takes the ratio from a routing trial of that
       change on a copy of the database, before its sign-off run.
     - ``doc/plan-2.0.rst`` (Spare cells)
   * - G12
     - The plan did not say how cell counts, the SLVT share, equivalence
       and the structure check treat the spares.
     - minor
     - The plan says so: no fan-out, SLVT judged without the spares (which
       would lower it), counts given apart.
     - sign-off ``equiv``, ``rtl``, ``structure``; ``check-slvt``
   * - G13
     - The interface specification still gave 937.5 MHz, and software that
       turns times into cycles cannot tell release 2.0 from 1.1 by ``ID``.
     - moderate
     - The specification now covers release 2.0 and its clock. ``ID``
       keeps version 0x02, as release 2.0 asks, so the clock rate must come
       from the chip; this stays open as a point for software.
     - ``doc/interface.rst``
   * - G14
     - The 30 ps skew aim and the save latency were credited to the plan,
       which holds neither in that form.
     - minor
     - The aim comes from row V3; the bench's 6 cycles is its worst case
       and the plan's 3 cycles the case of a known victim. The 2.0 plan
       says both.
     - ``test=latency``
   * - M1
     - The clusters have only TIELO ties, so an input left on a tie net
       would force a cone to 0: an AND4 with three valid bits would keep
       ``STATUS`` bit 17 at 0, and an AO32 taking over an OR3 input with
       B1 and B2 tied would lose that input's read term.
     - major
     - The patch gives the unused inputs a net that another input already
       has (``read_valid``'s QN twice on the AND4, the OR3 input on both B1
       and B2), and leaves on a tie only the inputs of a product term that
       may be 0. The plan names each.
     - sign-off ``equiv``, ``rtl``, ``gatesim``; ``test=pause_status``,
       ``test=id``
   * - M2
     - The register block's gate is transparent in shift, so the pause
       flop would take a value from the shifting write registers and hold
       it into capture, where an unknown pause reaches all 16 eligibility
       terms; the plan's fault count was far too low.
     - major
     - The flop's reset term is reset_n and not ``scan_en`` (an inverter
       and an AND from ``regs_0``), so it holds 0 in every capture. The
       plan states what scan still leaves untested.
     - ``check-scan-shift`` on the changed netlist watches the flop;
       ``check-scan-pause-bad``
   * - M3
     - Hold at the spare flop's D was argued, not measured, and the path
       from ``write_data_q[0]`` has only the AO332 in it, from an ungated
       clock into a gated one.
     - moderate
     - Measured in the routing trial (+57.4 ps at FF); sign-off times it
       in every mode.
     - sign-off ``timing`` (hold); ``runs/eco-2.rst``
   * - M4
     - The pick enable's cost (about 65 ps on a path with 55 ps) did not
       add up to the +36.1 ps shown.
     - moderate
     - The plan gives the arrivals before and after: release 2.0's worst
       path to that register came through another branch; through the
       buffer it had about 104 ps. ``ld_ready`` and the intake gate's
       enable are given too.
     - sign-off ``timing``; ``runs/eco-2.rst``
   * - M5
     - A ``CTRL`` write followed by a ``CTRL`` read in the bus's next
       transfer had no specified outcome.
     - moderate
     - The specification says that the read returns the old value and a
       read one cycle later the new one.
     - ``test=ctrl``
   * - M6
     - The idle-clock rule with descriptors held by a pause was not
       tested, nor a resume after the clocks stopped.
     - moderate
     - The intake's clock enable drops runnable contexts while paused. A
       run holds descriptors through a pause for over 140 quiet cycles,
       checks that no macro clock rises, and resumes.
     - ``test=pause_idle``
   * - M7
     - ``ld_`` handshakes at the exact edges around a pause write were not
       tested, and the plan put the gated clock's edge one cycle early.
     - moderate
     - The plan's wording is corrected (the gate passes the edge at cycle 2
       after the write's address phase). A run takes descriptors at
       cycles 0 to 3 after the write and reads ``STATUS`` at cycles 6 and
       7.
     - ``test=pause_edges``
   * - M8
     - The bound seemed to use the router's own count, not the final DEF
       against release 2.0's, as sign-off counts.
     - minor
     - The trial's count is the final DEF against release 2.0's; the plan
       says so, and the spread of the earlier trials (about 30%).
     - sign-off ``frozen`` (``nets_rerouted``)
   * - M9
     - Nothing stopped the change when the rebuilt release 2.0 differed
       from the released layout.
     - moderate
     - The change stage first compares the rebuilt final DEF's sha256 with
       the released one and stops on a difference.
     - ``check-release-2.0-base``
   * - M10
     - A BIST start and an ``ld_`` handshake at the same edge had no
       specified outcome (row G7).
     - moderate
     - The run of this case failed first: a start judged on a quiescent
       block clears the done and pass bits and holds the ports for four
       cycles, so a descriptor taken at that edge or the next is refused
       at the second check and launches up to 11 cycles after its
       handshake, in every release. The specification now states that.
     - ``test=bist_ld_edge``
   * - M11
     - The pause flop is not tested by scan, and a pause stuck at 1 would
       stop every launch of a shader engine.
     - minor
     - The plan names a functional production pattern and says that
       release 2.1 needs scan patterns of its own. The project makes
       neither.
     - open; README
   * - M12
     - "All clusters within 30 um" contradicted the nets table.
     - minor
     - The plan gives the longest new nets and their slack.
     - ``doc/eco-2.rst``
   * - M13
     - Specification text: no clock rate for 2.1, the pick rule without the
       pause, an open end on the "no ``lc_valid``" guarantee, byte writes
       and writes captured in reset.
     - minor
     - All five are in the specification now.
     - ``doc/interface.rst``
   * - W1
     - The plan declared 1.000 ns closed from one trial in the flow's own
       timing, and offered a registered victim offer as a fallback; that
       register makes the first save command after a launch take 7 cycles
       (a request at cycle 1 after ``lc_valid``, the save at cycle 8).
     - serious
     - The plan leaves closure to sign-off on the final layout and drops
       that fallback; a change there would need a bypass of the offer into
       the choice.
     - sign-off ``slack`` on the wrc20 layout; ``test=latency``
   * - W2
     - 52 chains leave 27 fabric flops: 28 more flops need a 53rd chain and
       wider scan ports after the pins are placed.
     - major
     - The specification asks for the fewest chains, so the count stays;
       the plan states the headroom, and no change after the freeze adds a
       flop.
     - ``check-floorplan`` (chains, lengths, cover); ``check-scan-shift``
   * - W3
     - Both blocks read IDCODE 0x0A770001 while ``BIST_STATUS`` is 24 bits
       in one and 26 in the other: a program that takes wrc20 for wrc reads
       macro 20's pass bit as done and done as refused.
     - serious
     - The TAP's part number is a parameter; wrc20 reads 0x0A771001. The
       16-CU block keeps 0x0A770001.
     - ``test=registers,...,id`` and the reset runs (IDCODE of each block),
       ``test=bist`` (the status length); ``make equiv-release-2.1``
   * - W4
     - Wave table banks 2 and 7 hold CUs of two lanes, so two events can
       reach one bank's victim list at one edge, a case that 16 CUs never
       have and that nothing specified or tested.
     - serious
     - The specification states that each event acts for its own CU, and
       the bench frees the kept victims of CUs 4 and 5 (and 14 and 15) at
       one edge, reuses both records for higher-priority waves and checks
       that a request on those CUs sends no save.
     - ``test=preempt,pause_preempt`` (``bank_pair_events``)
   * - W5
     - The fence step traces four gates and the check up to eight, so the
       save command's CU and record registers, and the block flags behind
       ``ld_valid``, were held to the bar by no stated mechanism.
     - major
     - The plan states both depths; the check on the placed and the final
       DEF measures these registers. Outputs are driven by their register
       through buffers only.
     - ``check-port-distance``, ``check-port-distance-final``
   * - W6
     - The pin-phase rule was stated for the upright macro of a pair, so a
       mirrored 128x64 beside a 64x64 seemed off phase.
     - major
     - The plan states each pair's orientation and why every 128x64 keeps
       the phase (both macros are 8.36 um wide with the same pin column).
     - sign-off ``drc`` and ``routing`` on the final layout
   * - W7
     - ``pq_req[31:28]`` stood as unread in the 16-CU exceptions, which would
       hide a broken mask connection at 20 CUs.
     - major
     - wrc20 lists neither an unread-input allowance nor a distance
       exception for them.
     - sign-off ``structure``; ``test=latency,...``;
       ``check-port-distance``
   * - W8
     - Text: "the 20 macros" of the idle clocks, unused bank rows "never
       written" although an erroneous event may write them, the planted
       fault in an unused row, the intake rows, the outline "computed" and
       "fixed".
     - minor
     - All five are corrected in the specification and the plan.
     - ``doc/interface.rst``, ``doc/plan-wrc20.rst``

Results
-------

Every bench run named above passes in the sign-off run of release 1.0
(``runs/release-1.0.rst``), on the RTL and on both netlists. The two reset
runs share one bench run, ``+test=reset_fclk,reset_tck``. The runs named
for the other rows gave:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - #
     - result
   * - R6
     - ``check-x-reset`` passes on the synthesized and the final netlist in
       both reset orders: no control output is unknown after reset.
   * - R8, S1
     - The release run times the shift mode with the scan flops' enable
       pins held and every root gate passing the clock: setup +613 ps at
       SS, hold +12.4 ps at FF; the bist mode meets setup by +39.4 ps and
       hold by +12.4 ps.
   * - R12, V4
     - Idle standard-cell power is 11.8% of full load at SS and 6.8% at TT
       (``check-idle-power``, final netlist with the sign-off extraction,
       an estimate).
   * - R14
     - 66,968 placed cells after routing, against 53,931 from synthesis.
   * - R15
     - Every macro input path meets setup and hold in the release run.
   * - V1
     - The release layout has the frozen die, 218.16 x 109.08 um
       (23,796.9 um2, 2.000), and sign-off's outline goals pass.
       ``check-floorplan-bad`` refuses a die 0.54 um wider.
   * - V2
     - Hold at FF is +12.4 ps in every mode (3.9 ps in SO3). The worst
       endpoints are all scan links, repaired by the ECO stage.
   * - V3
     - Clock skew is 26.0 ps (27.3 ps in SO3), 4 ps inside the 30 ps aim.
       Two causes remain and are named in
       ``runs/closure-01-hold-and-skew.rst``.
   * - V5
     - The held-open gate fails ``test=idle`` and the broken freed-level
       window fails ``test=shortfall``. Mutants caught: 29 of 30 and 18 of
       20 in control logic.
   * - V6
     - ``runs/release-1.0.rst`` gives the ten worst paths of each mode with
       their class, the clock tree and the power by group.

The rows of ECO 1 were checked in the sign-off run of release 1.1
(``runs/release-1.1.rst``), where every bench run of the patched bench
passes on the patched RTL and on both netlists. The event-error runs share
the bench run ``+test=registers,event_errors,event_errors_preempt,event_errors_reset``,
which keeps the count within twelve.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - #
     - result
   * - E1 to E9
     - ``test=event_errors``, ``test=event_errors_preempt`` and
       ``test=event_errors_reset`` pass, with exact expected values of every
       field, on every lane, at the clear and read edges and after each
       reset. Coverage of the patched RTL is 99.0% of lines and 94.4% of branches, and 29 of 30 (18 of 20 in control logic) of its
       mutants are caught, the same three surviving as in release 1.0.
   * - E10
     - Setup +37.1 ps at SS and hold +12.4 ps at FF in every mode; no slew
       or capacitance over its limit.
   * - E11
     - Clock skew 40.7 ps (26.0 ps in release 1.0, above the plan's aim
       of 30 ps), worst clock pin slew 42.5 ps at TT against 60 ps. The
       layout script chooses leaves only among those that drive no
       register file.
   * - E12
     - ``check-scan-shift`` shifts all 48 chains of the ECO netlist; the
       longest holds 200 flops.
   * - E13
     - The worst paths through the new logic are in ``runs/eco-1.rst``.
   * - E14
     - 1,307 cells added against the plan's bound of 1,600, and 4,911
       nets rerouted against 5,000.

The rows of the release 2.0 plan were checked in its release run
(``runs/release-2.0.rst``) and the layout runs before it
(``runs/speed-2.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - #
     - result
   * - G1
     - The final die is 218.16 x 109.08 um, and ``frozen`` passes against
       release 1.0's final DEF (ports, pins, pin order, outline).
   * - G2, G3
     - Setup +49.5 ps at SS in func and bist; no north-input class is
       within 40 ps of failing in the flow's view of the released layout.
       The ``sdc`` check passes the scan ports' 40% budget.
   * - G4
     - ``constrained`` passes with ``rst_n`` and ``tap_trst_n`` bounded by
       their exception; the specification states the 2 ns condition.
   * - G5
     - Idle power 9.9% at SS with ``ld_desc`` held (release run), and
       13.6% against 9.8% with it changing (``make idle-power-noise`` on
       F4, the flow's extraction).
   * - G6, G7
     - ``test=workload`` and ``test=random`` (noise on an idle
       ``ld_desc``) and ``test=bist`` pass on the RTL and both netlists.
   * - G8, G12
     - ``electrical`` passes with ten ties a cluster; ``equiv``, ``rtl``,
       ``structure`` and ``gatesim`` pass with the 470 spares, and
       ``check-slvt`` gives the share without them (6.0%).
   * - G10
     - ``check-floorplan`` counts 40 spare flops outside the chains and
       9,272 scan flops chained.
   * - G9, G11, G13, G14
     - Documents only (``doc/plan-2.0.rst``, ``doc/interface.rst``).

The rows of the ECO 2 plan were checked in the release run of release 2.1
(``runs/release-2.1.rst``) and the trials before it (``runs/eco-2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - #
     - result
   * - M1
     - ``equiv`` and ``rtl`` pass against the resynthesized netlist and the
       RTL, and ``gatesim`` runs every bench line on the changed netlist,
       ``test=pause_status`` and ``test=id`` included.
   * - M2
     - ``check-scan-shift`` on the changed netlist logs that the pause flop
       holds 0 after the shift, and ``check-scan-pause-bad`` fails a copy
       without the ``scan_en`` term (the flop holds x).
   * - M3
     - Hold +14.8 ps at FF in every mode, the same as release 2.0; the flop's
       D pin had +57.4 ps at FF in the routing trial.
   * - M4
     - Setup +47.6 ps at SS in sign-off, the worst path now being the pick
       enable's into ``u_intake.read_pointer[36]`` (+36.1 ps in the flow's own
       reports, which time tied gate inputs jointly).
   * - M5, M6, M7, M10
     - ``test=ctrl``, ``test=pause_idle``, ``test=pause_edges`` and
       ``test=bist_ld_edge`` pass on the RTL and both netlists.
       ``test=bist_ld_edge`` failed first against the general statements of
       the specification, which did not give this case's outcome; the
       specification now gives it and the run checks it exactly.
   * - M8
     - Sign-off counts 206 rerouted nets against the bound of 293, set before
       the first sign-off run of the change.
   * - M9
     - Every run of the change printed "release 2.0 base: final DEF sha256
       93587c12... as released"; the check stops on a wrong hash.
   * - M11
     - Open: no production pattern or scan pattern set is made.
   * - M12, M13
     - Documents only (``doc/eco-2.rst``, ``doc/interface.rst``).

The rows of the wrc20 plan were checked in the release run of wrc20 release
1.0 (``runs/wrc20-release-1.0.rst``), where every bench run named passes on
the RTL and on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - #
     - result
   * - W1
     - Setup +42.2 ps at SS in func and bist in sign-off on the final layout;
       ``test=latency,...`` measures 7 cycles to the launch command and 6 to
       the first save command.
   * - W2
     - ``check-floorplan``: 52 chains, the longest of 200 flops, all 10,271
       scan flops chained; ``check-scan-shift`` shifts all 52.
   * - W3
     - The ``id`` test reads IDCODE 0x0A771001 on wrc20 and 0x0A770001 on
       ``wrc``, and failed on a model value of 0x0A770001 for wrc20; ``make
       equiv-release-2.1`` proves the 16-CU synthesis with the parameter
       equal to release 2.1's RTL.
   * - W4
     - ``bank_pair_events`` sends both events at one edge on two lanes (and
       back to back on one lane in ``wrc``), sees the freed records reused
       and no save for the request; with the request's priority raised it
       failed as it should (two saves where no wave of lower priority is
       resident).
   * - W5
     - ``check-port-distance`` and ``check-port-distance-final`` pass: 543
       ports within 18 um, 139 excepted, the farthest register 15.2 um from
       its pin on the final DEF.
   * - W6
     - No router or DRC marker beyond a stock block's on the final layout
       (sign-off ``drc``, ``routing``).
   * - W7
     - Sign-off ``structure`` passes with ``pq_req[7]`` alone allowed as
       unread, and ``test=latency,...`` sends a request masked to each CU
       alone, CUs 16 to 19 (bits 28 to 31) included, and gets its save
       within 6 cycles.
   * - W8
     - Documents only (``doc/interface.rst``, ``doc/plan-wrc20.rst``).

Surviving mutants
-----------------

Three mutants of the sign-off draw survive the testbench, and none of them
changes a port, a register or a power figure. Two that survived before are
now caught: the held-open root gate of wave-table bank 0 fails ``test=idle``,
because a register-file clock rises inside the idle window, and a constant
bit inverted in CU 13's freed-level window (``wrc_victim.sv:73``) fails
``test=shortfall``. That mutant keeps only one of the CU's two cheapest
waves when a sweep ends in the cycle in which one of them is freed and a
cheaper wave is launched, so a later shortfall answer takes 14 cycles or
more where the interface specification allows 6. The run checks the bound
on every CU at every offset of the scan after an idle period.

The sign-off draw of release 1.1 (the patched RTL) has the same three
survivors. One of its mutants fell in the new check, a resident bit stuck
at 1 in the lookup of ``wrc_event_check.sv``, and the event-error run
caught it. The ten that fell in the other files that the patch changes
(the lanes, the register block and the top) were caught too.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - mutant
     - why no run fails
   * - ``wrc_victim.sv:393``, CU 12's held record, resident bit inverted
     - A hold takes a new record only two cycles after that record's event,
       while its resident bit is still set, and only for a release parked
       behind a waiting save. One save waits at a time, and a second save
       for the same CU is formed only after the first is taken, by which
       time the parked release has gone out and the old hold is dropped.
       The inverted term is therefore never read with a live hold, and no
       port or register differs.
   * - ``wrc_victim.sv:404``, the freed-record term of the bank clock
       enable stuck at 0
     - After a save that ``sv_ready`` held is taken, the term adds one edge
       on the bank clock so that the hold of the now free record is dropped.
       Without it the hold stays until the next launch or event on that
       bank. The held record is not resident, so the scanner skips it, and
       the record can still go to a new wave. No port or register differs,
       and the mutant has one clock edge fewer, so idle power goes down.
   * - ``wrc_sram_1r1w.sv:88``, bank 7's read register loaded every cycle
     - The reload changes the register only in cycles after an edge without
       a read. The scanner and the BIST compare use it two edges after a
       read, when both versions have just loaded the same word, and this
       holds even if the macro's output is unknown after an edge without a
       read. The macro pins do not change.
