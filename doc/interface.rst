Interface of the wave residency controller
==========================================

The ``wrc`` block takes wave-launch descriptors from the command processor,
queues them per context, picks a compute unit (CU) with room, charges it and
sends a launch command to the CU array. Retire and save-done events from the
CU array give the room back. A preemption request blocks lower-priority
contexts and makes the block send save commands for resident waves of lower
priority. Everything a user of the block can observe is specified here: the
ports, the packet layouts, the registers, the order of events where requests
meet on one resource, and the behaviour across resets.

The figures below are for ``NUM_CU`` = 16, the ``wrc`` block. The block
``wrc20`` is the same design at ``NUM_CU`` = 20, for shader engines of 20 CUs;
the section The 20-CU block wrc20 lists what differs. Port widths do not
depend on ``NUM_CU``, except the scan ports of ``wrc20``.

This text covers releases 1.0, 1.1, 2.0 and 2.1. Release 1.1 adds the report of
retire-event protocol errors (the ``EVENT_ERROR`` register, ``STATUS`` bit 7
and ID version 0x02, under Event protocol errors); everything else is the
same in all of them unless marked, and each addition is marked with its
release. Release 2.0 has
release 1.1's function at a fabric clock of 1,000 MHz. Its registers, ID
included, read as in release 1.1, so software that turns times into cycles
(``TIME``, deadlines, the save slack) must take the clock rate from the
chip, not from the block. Release 2.1 is release 2.0 with a launch pause
(the ``CTRL`` register and ``STATUS`` bit 17, under Launch pause) and ID
version 0x03, by which software tells the 1,000 MHz part from release 1.1.

Terms
-----

context
   One of 16 streams of descriptors (0 to 15). Each has a queue of 16 entries.
priority
   A 3-bit number, 7 is the most urgent. A context's priority is the priority
   field of its most recently accepted descriptor.
need
   The register granules, scratchpad granules and wave slots of a descriptor.
record
   One of 32 entries per CU that hold a resident wave. A launched wave holds
   exactly one record until its retire or save-done event.
free counters
   Per CU, the free register granules, scratchpad granules and wave slots.
   They start at the CU's capacity, lose a wave's need at its launch and get
   it back at its event.
cycle *n* after X
   The rising edge of ``fclk`` that is *n* edges after the edge at which X
   happened (a handshake is the edge at which valid and ready are both high).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``fclk``
     - in
     - fabric clock, 1,000 MHz (1.000 ns) in releases 2.0 and 2.1, 937.5 MHz
       (1.066667 ns) in releases 1.0 and 1.1; every port except the TAP
       is sampled and driven on its rising edge
   * - ``rst_n``
     - in
     - active-low reset of the ``fclk`` domain, asynchronous assertion;
       hold low for at least 4 ``fclk`` cycles
   * - ``tck``
     - in
     - test clock, at most 50 MHz, asynchronous to ``fclk``
   * - ``tap_trst_n``
     - in
     - active-low reset of the ``tck`` domain alone
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional use and in memory BIST

Ports
-----

All outputs are registered. Inputs are registered at the first ``fclk`` edge
that samples them.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ld_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``ld_ready``
     - out
     - 1
     - the block takes the offered descriptor at this edge
   * - ``ld_desc``
     - in
     - 128
     - the descriptor (layout below)
   * - ``pq_valid``
     - in
     - 1
     - a preemption request is offered
   * - ``pq_ready``
     - out
     - 1
     - the block takes the request at this edge
   * - ``pq_req``
     - in
     - 32
     - the request (layout below)
   * - ``lc_valid``
     - out
     - 1
     - a launch command, valid for one cycle; there is no back-pressure
   * - ``lc_cu``
     - out
     - 5
     - the CU of the launch
   * - ``lc_record``
     - out
     - 5
     - the record on that CU
   * - ``lc_desc``
     - out
     - 128
     - the descriptor, unchanged
   * - ``sv_valid``
     - out
     - 1
     - a save command is offered; held with ``sv_cmd`` unchanged until taken
   * - ``sv_ready``
     - in
     - 1
     - the CU array takes the save command at this edge
   * - ``sv_cmd``
     - out
     - 64
     - the save command (layout below)
   * - ``rt_valid``
     - in
     - 4
     - one event on retire lane *q*; each cycle with bit *q* high spends one
       credit of lane *q*
   * - ``rt_event``
     - in
     - 96
     - bits 24q+23:24q carry lane *q*'s event (layout below)
   * - ``rt_credit``
     - out
     - 4
     - a one-cycle pulse on bit *q* returns one credit of lane *q*
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - 
     - AHB-Lite subordinate, 32-bit data, 16-bit address (``ahb_haddr``),
       ``ahb_htrans`` 2, ``ahb_hsize`` 3, ``ahb_hburst`` 3, ``ahb_hprot`` 4,
       ``ahb_hresp`` 1; ``ahb_hready`` is the bus's HREADY input and
       ``ahb_hreadyout`` this block's HREADYOUT
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - 1
     - test access port on ``tck``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     - scan chain inputs and outputs; with ``scan_en`` low the value of
       ``scan_out`` is not specified (0 in the RTL, the last flop of each
       chain once the chains are stitched in the layout)

When its valid is low, an output bus is 0: ``lc_cu``, ``lc_record``,
``lc_desc`` while ``lc_valid`` is low, ``sv_cmd`` while ``sv_valid`` is low,
``ahb_hrdata`` outside the data phase of a read, and ``tap_tdo`` outside the
Shift-IR and Shift-DR states. ``ahb_hresp`` is always 0 (OKAY).

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - context
     - 0 to 15
   * - 6:4
     - priority
     - 0 to 7, 7 the highest
   * - 7
     - reserved
     - carried to ``lc_desc``
   * - 23:8
     - deadline
     - 16-bit time in cycles of the timestamp counter (``TIME``)
   * - 28:24
     - register granules
     - 0 to 31
   * - 32:29
     - scratchpad granules
     - 0 to 15
   * - 34:33
     - slots minus one
     - the wave takes 1 to 4 wave slots
   * - 42:35
     - save cost
     - 0 to 255, the cost of saving this wave
   * - 127:43
     - payload
     - carried to ``lc_desc`` unchanged

Launch command
~~~~~~~~~~~~~~

``lc_desc`` is the accepted descriptor, bit for bit. ``lc_cu`` names a CU
below ``NUM_CU`` and ``lc_record`` the record given to the wave, which is the
lowest-numbered record of that CU that was free when the wave was picked.

Preemption request
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - context
     - the requesting context
   * - 6:4
     - priority
     - the request's priority
   * - 7
     - reserved
     - ignored
   * - 11:8
     - saves
     - number of waves to save, 0 to 15
   * - 31:12
     - CU mask
     - bit 12+i stands for CU i; bits for CUs at or above ``NUM_CU`` are
       ignored

Save command
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - CU
   * - 9:5
     - record
   * - 13:10
     - context of the wave
   * - 16:14
     - priority of the wave
   * - 20:17
     - requesting context
   * - 23:21
     - request priority
   * - 39:24
     - slack: the wave's deadline minus ``TIME`` when the command was formed,
       modulo 2\ :sup:`16`
   * - 47:40
     - save cost of the wave
   * - 63:48
     - 0

Retire event
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - kind
     - 0 retire, 1 save-done
   * - 3:1
     - CU within the lane
     - the CU is ``lane * NUM_CU/4 + this field``
   * - 8:4
     - record
     - 
   * - 10:9
     - slots minus one
     - as launched
   * - 14:11
     - context
     - as launched
   * - 19:15
     - register granules
     - as launched
   * - 23:20
     - scratchpad granules
     - as launched

Lane *q* carries the events of CUs ``q*NUM_CU/4`` to ``(q+1)*NUM_CU/4 - 1``
(CUs 4q to 4q+3 at 16 CUs). The CU array sends exactly one event for every
launched wave, with the amounts of its descriptor. The block takes the
amounts from the event. An event for a record that is not resident, or with
amounts other than the launch's, is a protocol error whose effect on the free
counters, CHARGE and RELEASE is not specified. Release 1.1 reports events
whose record is not resident (see Event protocol errors). Amounts or a
context other than the launch's are neither checked nor reported in either
release.

Launch operation
----------------

A descriptor is taken when ``ld_valid`` and ``ld_ready`` are high at an edge.
It joins the tail of its context's queue. The block picks a context each
cycle among those that have a queued descriptor, are not blocked by a
preemption request and are not waiting for room, while launches are not
paused (release 2.1, see Launch pause). A higher-priority context
is picked before a lower one; among contexts of one priority the choice is
round robin. The head descriptor of the picked context then goes to the fit
stage, where every CU is compared at once.

A CU fits the descriptor when its free register granules, free scratchpad
granules and free wave slots are each at least the descriptor's need. One of
the fitting CUs is chosen (round robin in this design; which fitting CU is
used is free for a user), its free counters are charged, and the record is
allocated. The launch command follows.

Rules that hold at every moment:

* Descriptors of one context launch in the order they were accepted. None is
  skipped, lost or launched twice.
* A wave is launched only on a CU whose free counters, as seen by this block,
  cover its need. Successive launches see each other's charges.
* A record is never given to a second wave before the event of the first
  has been taken.
* A context whose head descriptor fits no CU waits, and none of its later
  descriptors launch before that head. It is picked again once some CU's
  free counters cover the waiting need. A release alone, whatever its size,
  does not make it compete for picks unless the need is then covered. When
  the room freed covers the needs of several waiting contexts, the
  highest-priority one is woken first. The block checks the waiting
  contexts against the free counters one per cycle, highest priority first,
  and each once in a round. A round starts when the previous one has ended
  and a release or a ``CU_CAP`` write has come since. A lone waiting context
  launches at most 11 cycles after the event that covers its need is
  applied.
* The block sustains one launch per cycle from a single context, and from
  several, while every head fits.

The launch latency, from the handshake on the ``ld_`` port to ``lc_valid``,
is at most 8 cycles (7 in this design) when the context's queue was empty,
no higher-priority context was picked in between, the context was not
blocked, some CU fitted, launches were not paused (release 2.1) and no BIST
start held the ports in between (see Memory BIST).

A descriptor whose context's queue already holds 16 descriptors stays in
the port register, and ``ld_ready`` is low until that queue has room. A
descriptor counts against its queue from its acceptance until its CU has
been chosen, 2 cycles before its launch command. While that descriptor waits, no other descriptor is taken,
whatever its context. When the full queue's head has its CU chosen,
``ld_ready`` is high again at the edge of that head's launch command.

Launch pause (release 2.1)
--------------------------

The chip's power manager stops launches on one shader engine while it steps
that engine's clock or supply, without stalling the command processor. It
does so by writing 1 to ``LAUNCH_PAUSE`` (``CTRL`` bit 0), and resumes
launches by writing 0. A write of the value that the bit already holds
changes nothing.

The write takes effect at cycle 2 after its address phase. Call that edge
*P*. No context is picked at an edge after *P* while the bit stays 1. A
descriptor picked at *P* or earlier still launches as usual, so launch
commands can still be seen up to cycle 6 after *P* (cycle 8 after the
write's address phase). While launches are paused:

* descriptors are taken as before while their queue has room, and
  ``ld_ready`` goes low, as before, when the descriptor in the port register
  finds its queue full;
* events, credits, ``CU_CAP`` writes, preemption requests and save commands,
  BIST, the TAP and every other register work as before;
* a preemption block whose requesting context has queued or waiting
  descriptors does not lift, since none of them launches. It lifts once
  launches resume and those descriptors have launched (see Preemption), or
  when ``PREEMPT_CLEAR`` is written, and ``pq_ready`` stays low until then;
* a BIST start is refused unless the block is quiescent, as before. Queued
  descriptors make it not quiescent. A paused, quiescent block runs BIST,
  and ``LAUNCH_PAUSE`` keeps its value through the run;
* a block whose descriptors are held by the pause becomes idle like one
  whose descriptors wait for room (see Idle clocks).

A read of ``CTRL`` returns the state after the edge of its address phase,
like every register read. A read whose address phase is at cycle 1 after a
``CTRL`` write's (the bus's next transfer) therefore returns the value from
before the write, and one at cycle 2 or later the written value. ``CTRL``
is written whatever ``ahb_hsize``, with bit 0 taken from ``ahb_hwdata[0]``,
as every register is. A ``CTRL`` write whose address phase is captured during
reset takes effect like any register write once the internal reset ends.

``STATUS`` bit 17 (launches stopped) is 1 while ``LAUNCH_PAUSE`` is 1 and no
picked descriptor is still on its way to its launch command. A read of
``STATUS`` returns the state after the edge of its address phase, *R*. When
bit 17 reads 1, ``lc_valid`` is low at cycle 2 after *R* and at every later
edge up to cycle 6 after *Q* of the write that resumes launches (see below):
the last launch command before the pause was seen at cycle 1 after *R* or
earlier. Bit 17 is 1 from cycle 5 after *P*
(cycle 7 after the write's address phase) at the latest, for as long as the
pause stays, and 0 while ``LAUNCH_PAUSE`` is 0.

A write of 0 takes effect at cycle 2 after its address phase. Call that
edge *Q*. Picks resume at cycle 1 after *Q*. The launch latency bound of
Launch operation holds again for every descriptor taken at cycle 1 after the
write's address phase or later. A descriptor that was queued through the
pause, at the head of the highest-priority context that is not blocked, gets
its launch command at cycle 7 after *Q* at the latest (cycle 9 after the
write's address phase) when some CU fits it.

For example, the manager writes ``CTRL`` = 1 with its address phase at edge
100. Picks stop after edge 102, the last launch command is seen at edge 108
or before, and a ``STATUS`` read with its address phase at edge 107 or later
returns bit 17 = 1. Descriptors sent meanwhile are taken until their queues
are full. The manager writes ``CTRL`` = 0 with its address phase at edge
300, and the head descriptor of the most urgent context is launched with
``lc_valid`` seen at edge 309 or before.

Retire lanes and credits
------------------------

Each lane has an 8-entry event buffer and takes one event per cycle. The
sender holds a credit count per lane that is 0 after reset. After the
``fclk`` reset and the bank clear (below), the block returns 8 credits on
``rt_credit[q]``, one per cycle, and then one more for each event that it
takes out of the buffer. The sender spends one credit for each cycle with
``rt_valid[q]`` high. With a sender that sends as soon as it holds a credit,
each lane carries one event per cycle, so the block takes four events per
cycle. The credit round trip is shorter than 8 cycles.

An event adds the wave's amounts back to its CU's free counters, frees the
record and counts the release in the release bank (below). A lane may pause
for one cycle when a register read uses its release bank, or when it applies
a release that was held for a save (see Preemption).

Event protocol errors (release 1.1)
-----------------------------------

Each lane checks every event that it takes from its buffer. An event is an
error when its CU field names a CU outside the lane (4 to 7 at 16 CUs), or
when its record is not resident on its CU in the cycle in which the lane
applies it: a second event for the same wave, a save-done for a wave that has
already retired, or an event for a record that was never launched. An event
taken while an earlier event for the same record is held for a waiting save
(see Preemption) is an error too, since it is a second event for that wave.
The check knows records, not waves: a second event for a wave whose record
has meanwhile been given to a new wave finds the record resident, is not
reported, and frees the new wave's record as in release 1.0. Detection
changes nothing else: an erroneous event acts on the free counters, the
records, CHARGE and RELEASE exactly as in release 1.0 (an effect that stays
unspecified), and it is counted in ``EVENT_COUNT``.

Timing of the check:

* A lane takes an event that was sent on ``rt_valid[q]`` at edge *E*, and
  applies it, at cycle 3 after *E* when its buffer is empty, no release is
  held for a save and no ``RELEASE`` read is waiting. Otherwise it is taken
  later, one event per cycle in the order sent. The check is made in the
  cycle of the take. An event that is held for a save is checked then too,
  and its later release is not checked again.
* A record is resident from cycle 2 before the edge at which its launch
  command's ``lc_valid`` is high until the cycle in which its event is
  applied. The check reads the resident state before the edge at which the
  event is applied: an event applied at the edge at which a launch makes its
  record resident is an error, and the record stays allocated to the launched
  wave. With an empty lane, an event sent 4 cycles or less before the launch
  command of its record finds it resident; one sent 5 or more cycles before
  is an error. With a busy lane the take is later, and so is the boundary.

``EVENT_ERROR`` (0x0024) holds the first error since the last clear: its lane,
CU, record and context (the fields of the erroneous event), with a flag,
and a count of every error since the clear. The flag is also ``STATUS``
bit 7. When lanes report errors in the same cycle, the lowest lane's error is
the one kept (if the flag was clear), and the count adds one for each of
them. The count stops at 255.

The register takes an error 1 cycle after the event is applied, so at cycle
4 after *E* with an empty lane. Writing 1 to bit 0 of ``EVENT_ERROR`` clears
the whole register (writing 0 does nothing). The clear takes effect at cycle
2 after the write's address phase. Errors that the register takes at that
same edge are kept as the first errors after the clear: the flag stays 1 with
the fields of the lowest lane among them, and the count restarts at their
number. Errors taken at an earlier edge are cleared.

A read of ``EVENT_ERROR`` or ``STATUS`` returns the state after the edge of
the read's address phase. ``rst_n`` clears the register with the rest of the
``fclk`` domain; ``tap_trst_n``, a BIST run and the bank clear after reset
leave it as it is. Errors are found from the first event after each reset.

Preemption
----------

A request is taken when ``pq_valid`` and ``pq_ready`` are high at an edge.
``pq_ready`` is high only when no request is active and the block from the
previous request has lifted.

From the cycle after the handshake, every context whose priority is below
the request priority is blocked, except the requesting context. Blocked
contexts are not picked. Descriptors of a blocked context that were picked
before the block (at most 3 cycles after the handshake) still launch.

The block then sends save commands, at most one per cycle and at most one
outstanding per CU, until the request's number of saves has been sent. A
save names a record that is eligible at the moment the command is formed:

* the record holds a resident wave on a CU in the request's mask,
* the wave's priority is below the request priority,
* no save is outstanding for it, and its event is not being taken in that
  cycle.

Which eligible record is chosen is free for a user. This design prefers the
lowest wave priority, then the lowest weight, the save cost minus four times
the deadline (both taken as unsigned numbers). A save stays outstanding until
the save-done or retire event of its record is taken; a retire answers it as
well as a save-done does.

The request is complete when every save it sent has been taken by the CU
array and answered, and either the number asked for was sent or a full sweep
of the masked CUs finds no eligible record. The second case sets the shortfall bit in ``STATUS``, and
is found at most 140 cycles after the last change on the masked CUs (a
launch, an event or the handshake itself), also on an idle block. A
request for 0 saves is complete at once. The block lifts in the first cycle
in which the request is complete and the requesting context has no queued or
waiting descriptor, or when a ``PREEMPT_CLEAR`` write takes effect.
``pq_ready`` is high from cycle 2 after the edge at which the block lifts.

A shortfall is found early on CUs whose cheapest wave the block already
knows. For every CU the block keeps its two cheapest resident waves, in the
order of preference above, and it knows both of them once the CU has seen no
event for 140 cycles. Launches on the CU keep both known. When an event frees
one of the two, only the other is still known. A later launch on the CU of a
wave cheaper than that one makes two waves known again, as long as the CU
sees no other event before it. If the one known wave is freed before such a
launch, no wave of the CU is known until the CU has again seen no event for
140 cycles. An event of any other wave of the CU may also leave it with no
known wave for that long. A launch counts as later than an event when its
``lc_valid`` comes 4 or more cycles after the edge at which the event was
sent on ``rt_valid``, if that lane carried no other event in the 8 cycles
before and no ``RELEASE`` read was waiting.

When the cheapest wave of every masked CU is known, no masked CU holds a
wave of lower priority than the request, no save is outstanding and the
requesting context has no queued or waiting descriptor, ``pq_ready`` rises
again at most 6 cycles after the handshake, with the shortfall bit set.

For example, CU 5 holds waves A, B and C, cheapest first, and has seen no
event for 140 cycles. A retires, and 4 cycles after A's event a wave D that
is cheaper than B is launched on CU 5. Then D retires, with no other event
on CU 5 in between. B is still known as the cheapest wave, so a request of
priority at or below B's and C's, masked to CU 5, is answered with a
shortfall within 6 cycles. Had D been launched 3 cycles after A's event, or
had C retired between D's launch and D's retire, B could be unknown after
D's retire, and the shortfall could take up to 140 cycles.

Save latency: when an eligible record on a masked CU was launched at least
1 cycle before the request handshake, and its CU has seen at most one
release in the 70 cycles before the handshake, ``sv_valid`` is high at most
6 cycles after the handshake, given ``sv_ready`` high.

A save command held by a low ``sv_ready`` keeps its record allocated even if
the record's retire is taken meanwhile, so the record cannot be given to a
new wave that the late save would hit. A retire that the lane takes at or
before the edge at which its save is taken is held in this way. Its release
is applied at cycle 1 after that edge, or at cycle 2 when the lane applies
another event then. ``RELEASE`` counts a held retire when the lane takes
it. The CU array ignores a save for a wave that has already retired, and
sends no event for it.

Registers
---------

The AHB-Lite subordinate decodes ``ahb_haddr[15:0]``. Every access is
treated as a 32-bit access to the word at ``ahb_haddr[15:2]``, whatever
``ahb_hsize``. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is a
sequence of single transfers; BUSY and IDLE transfers do nothing. Reads of
unmapped addresses return 0, and writes to them or to read-only registers
are ignored. ``ahb_hresp`` is always OKAY. The address phase is registered at the pins, so a write has no
wait state and a read has one. Reads of the CHARGE and RELEASE windows have
more. A RELEASE read takes the lane's release bank for one cycle and has at
most 6 wait states. A CHARGE read waits for a cycle in which no launch reads
that charge bank, and then has at most 6 more. A read of either window
whose address phase is at the edge at which a BIST start is judged, or in
the hold that follows, waits for the start's second check and can take up
to 9 wait states (see Memory BIST). While the banks
are cleared after reset and during a BIST run, reads of both windows return 0
after the one wait state of every read, because the macros then belong to the BIST controllers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - R
     - 31:16 0x5752, 15:8 version (0x01 in release 1.0, 0x02 in releases
       1.1 and 2.0, 0x03 in release 2.1), 7:0 ``NUM_CU``
   * - 0x0004
     - ``STATUS``
     - R
     - 0 BIST running (from the edge at which a start on a quiescent block
       is judged, through the hold, until the run ends or the start is
       refused), 1 BIST done, 2 BIST start refused, 3 BIST failed (set as
       soon as a macro fails in a run, cleared when the next run starts),
       4 request active, 5 block active, 6 shortfall,
       7 event error (release 1.1: the flag of ``EVENT_ERROR``; 0 in release
       1.0), 10:8 block level (request priority), 15:12 requesting context,
       16 quiescent, 17 launches stopped (release 2.1; see Launch pause)
   * - 0x0008
     - ``BIST_START``
     - W
     - writing 1 to bit 0 requests a memory BIST run; reads 0
   * - 0x000C
     - ``BIST_PASS``
     - R
     - bit *m* is 1 when macro *m* passed the last BIST run (macro numbers
       below); 0 before any run
   * - 0x0010
     - ``PREEMPT_CLEAR``
     - W
     - writing 1 to bit 0 ends the active request and lifts the block at
       cycle 2 after the write's address phase; saves already sent are
       still answered and counted as releases; reads 0
   * - 0x0014
     - ``PREEMPT_COUNT``
     - R
     - 7:0 saves sent, 15:8 saves answered, for the active or last request
   * - 0x0018
     - ``TIME``
     - R
     - 15:0 the timestamp counter, which counts ``fclk`` cycles from reset
   * - 0x001C
     - ``LAUNCH_COUNT``
     - R
     - launch commands sent since reset, modulo 2\ :sup:`32`
   * - 0x0020
     - ``EVENT_COUNT``
     - R
     - events taken on all lanes since reset, modulo 2\ :sup:`32`
   * - 0x0024
     - ``EVENT_ERROR``
     - RW
     - release 1.1 (reads 0 in release 1.0): 0 error flag, 2:1 lane,
       7:3 CU (lane times ``NUM_CU``/4 plus the event's CU field, so a
       field outside the lane gives a CU of the next lane or 16 to 19),
       12:8 record, 19:16 context of the first event protocol error since
       the last clear (fields 0 while the flag is 0),
       31:24 error count (stops at 255); other bits read 0. Writing 1 to
       bit 0 clears the register. See Event protocol errors
   * - 0x0028
     - ``CTRL``
     - RW
     - release 2.1 (unmapped before): 0 ``LAUNCH_PAUSE``, reset 0; other
       bits read 0. See Launch pause
   * - 0x0100 + 4c
     - ``CU_CAP[c]``
     - RW
     - capacity of CU *c*: 7:0 register granules (reset 128), 14:8
       scratchpad granules (reset 64), 21:16 wave slots (reset 32); a slot
       value above 32 is stored as 32; other bits read 0
   * - 0x0180 + 4c
     - ``CU_FREE[c]``
     - R
     - free counters of CU *c*, each two's complement: 15:0 register
       granules, 23:16 scratchpad granules, 31:24 wave slots; a launch's
       charge shows from cycle 3 before its ``lc_valid``, and an event's
       release from cycle 1 after the event is applied
   * - 0x0200 + 4c
     - ``CU_RESIDENT[c]``
     - R
     - bit *r* is 1 while record *r* of CU *c* is allocated
   * - 0x2000 + 0x100k + 8c
     - ``CHARGE[k][c]``, low word
     - R
     - for context *k* and CU *c*: 15:0 register granules, 31:16 scratchpad
       granules charged since reset, modulo 2\ :sup:`16`
   * - 0x2004 + 0x100k + 8c
     - ``CHARGE[k][c]``, high word
     - R
     - 15:0 wave slots, 31:16 waves charged since reset
   * - 0x3000 + 0x100k + 8c
     - ``RELEASE[k][c]``
     - R
     - the same four sums for events taken, in the same layout

Writing ``CU_CAP[c]`` adds the difference between the new and the old
capacity to each free counter of CU *c*. ``CU_FREE[c]`` shows the change at
most 4 cycles after the write's data phase. A free counter can therefore become
negative when a capacity is lowered below what is in use; a negative counter
fits nothing. The occupancy of (context *k*, CU *c*) is CHARGE minus RELEASE
modulo 2\ :sup:`16`, field by field.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a launch and an event on one CU in the same cycle
     - both apply to the free counters; a pick sees an event's release at
       most 2 cycles after the event is taken; the order is otherwise free
   * - a launch and an event on one (context, CU) entry, at any distance
     - both count exactly once in CHARGE and RELEASE
   * - several events on one entry in successive cycles, or 1, 2 or 3
       cycles apart
     - each counts exactly once
   * - a register read of CHARGE or RELEASE and an update of that entry
     - the read returns the entry before or after the update (the order is
       free); no update is lost
   * - a ``CU_CAP`` write and a launch on that CU in the same cycle
     - the pick uses the counters before the write; the launch's charge and
       the capacity difference both apply
   * - a save and a retire of one record
     - a save is never formed for a record whose event is being taken; a
       retire taken while the save waits for ``sv_ready`` is held until the
       save is taken (see Preemption)
   * - ``BIST_START`` over AHB-Lite and a BIST start over the TAP together
     - one BIST run starts; both sides see its status
   * - a BIST start while the block is not quiescent
     - refused: the ``STATUS`` refused bit is set and nothing else changes
   * - a ``PREEMPT_CLEAR`` write near a request handshake
     - a clear that takes effect at or before cycle 1 after the handshake
       does not end that request; a later one does
   * - an event protocol error taken by ``EVENT_ERROR`` at the edge at which
       a clear takes effect (release 1.1)
     - the error is kept as the first one after the clear, and the count
       restarts at the number of such errors
   * - event protocol errors on two or more lanes in one cycle (release 1.1)
     - the lowest lane's error is kept if none was kept before; the count
       adds one for each lane
   * - an event applied at the edge at which a launch makes its record
       resident (release 1.1)
     - the event is an error; the record stays allocated to the launched wave
   * - a BIST start and an ``ld_`` handshake at the edge at which the start
       is judged, or one cycle after it
     - the descriptor is taken and queued; the start clears the done,
       refused and pass bits, holds the ports and is refused at its second
       check; the descriptor launches at most 11 cycles after its handshake
       (see Memory BIST). A descriptor taken one cycle before that edge
       makes the start refused at once, with nothing else changed
   * - a ``CTRL`` write and a read of ``CTRL`` or ``STATUS`` in the bus's
       next transfer (release 2.1)
     - the read returns the state from before the write; a read one cycle
       later returns the written value
   * - a ``CTRL`` write of 1 and a pick at the edge at which the write takes
       effect (release 2.1)
     - the pick stands and its descriptor launches
   * - a ``CTRL`` write of 1 and ``ld_`` handshakes near it (release 2.1)
     - a descriptor taken at cycle 1 after the write's address phase or
       earlier can still be picked at the edge at which the write takes
       effect, and then launches; one taken at that edge or later waits in
       its queue until launches resume
   * - ``PREEMPT_CLEAR`` while launches are paused (release 2.1)
     - the request ends and the block lifts as usual; launches stay paused
   * - a ``pq_`` handshake while launches are paused (release 2.1)
     - taken as usual; saves are sent, and the block lifts as described
       under Launch pause
   * - a BIST start while launches are paused (release 2.1)
     - refused unless the block is quiescent; ``LAUNCH_PAUSE`` is kept

Quiescent means that no descriptor is queued or held in the port register,
no record is allocated on any CU, no request is active, no block is up,
every lane's event buffer is empty and the last event of every lane was
applied at least 5 cycles before. A lane stays busy until the release of
its last event has been written to its release bank.

Idle clocks
-----------

The block stops the clocks of its register files when it has nothing to do.
It is idle from 140 cycles after the last of the following until the next
one:

* a transfer on the ``ld_``, ``pq_``, ``sv_`` or ``rt_`` port, or a launch
  command,
* a cycle in which a descriptor waits in the port register (``ld_valid``
  high and ``ld_ready`` low),
* an AHB-Lite transfer,
* a BIST run or the bank clear after reset.

The power of an idle block assumes that the sender holds ``ld_desc`` while
``ld_valid`` is low. In release 2.0 the port register takes the pins in
every cycle in which ``ld_ready`` is high, so a changing idle bus makes it
toggle.

While the block is idle, the clock pins ``rclk`` and ``wclk`` of all its
macros (the ``u_macro`` of each instance in the table under Memory BIST) do
not rise. This holds whatever records are allocated, with queued descriptors
waiting for room or held by a launch pause (release 2.1), and with a save
command waiting for ``sv_ready``. For
example, when every record of every CU is allocated and the ports are then
left alone, no macro clock rises from 140 cycles after the last launch
command on.

Memory BIST
-----------

A BIST run is requested by writing ``BIST_START`` or through the TAP. It
starts only when the block is quiescent; otherwise the refused bit is set.
During a run, ``ld_ready`` and ``pq_ready`` are low and no credit is
returned.

The block judges a start at the edge at which it takes effect: cycle 2
after the ``BIST_START`` write's address phase, or the ``fclk`` edge at
which the TAP's synchronized request is first seen. If the block is not
quiescent then, the start is refused and nothing else changes. If it is
quiescent, the done, refused and pass bits clear, and the block holds its
ports: ``ld_ready`` and ``pq_ready`` are still high in the cycle after that
edge and low from cycle 2 after it.
At cycle 4 after it the block checks quiescence again, starts the run, or
refuses the start and releases the ports. Only a ``CHARGE`` or ``RELEASE``
read whose address phase came before the edge at which the start is judged
delays that check. A window read whose address phase is at that edge or in
the hold waits for the check, and returns 0 if the run starts and the entry if the
start is refused, with up to 9 wait states. A descriptor taken at the edge
at which the start is judged, or at cycle 1 after it, is queued, makes the
start refused at that second check, and launches after the hold: its
launch command comes at most 11 cycles after its handshake. A preemption
request taken at those edges makes the start refused at the second check
if the request is still active, or its block still up, at that check. A
start that comes while another start is held or running changes nothing.
All 20 macros run March C- at once: {up or down (w0); up (r0, w1);
up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)}, with all-zero
and all-one words. A run takes at most 1,500 cycles from the ``BIST_START``
write to the done bit. After it, every macro holds zeros, which leaves the
charge and release banks cleared. Done, running, refused and the pass bits
stay until the next request or ``rst_n``.

.. list-table::
   :header-rows: 1

   * - macro
     - contents
     - instance
     - controller
   * - 0, 1
     - descriptor bits 63:0, contexts 0-7 and 8-15
     - ``u_intake.u_ram_low0``, ``u_intake.u_ram_low1``
     - north
   * - 2, 3
     - descriptor bits 127:64, contexts 0-7 and 8-15
     - ``u_intake.u_ram_high0``, ``u_intake.u_ram_high1``
     - north
   * - 4 to 7
     - charge bank of lane 0 to 3
     - ``u_tracker.g_charge[q].u_ram``
     - north
   * - 8 to 11
     - release bank of lane 0 to 3
     - ``g_lane[q].u_lane.u_ram``
     - south-west (lanes 0, 1), south-east (lanes 2, 3)
   * - 12 to 19
     - wave table bank 0 to 7 (CUs 2b and 2b+1)
     - ``u_wave_table.g_bank[b].u_ram``
     - south-west (banks 0-3), south-east (banks 4-7)

Each instance above is a ``wrc_sram_1r1w`` wrapper whose macro is its
``u_macro``.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows the IEEE 1149.1 state machine, sampling ``tap_tms`` and
``tap_tdi`` on the rising edge of ``tck`` and changing ``tap_tdo`` on the
falling edge. ``tap_trst_n`` low, or five cycles with ``tap_tms`` high, puts it
in Test-Logic-Reset with IDCODE selected. After ``tap_trst_n`` rises, the TAP
stays in Test-Logic-Reset for the first two rising edges of ``tck`` whatever
``tap_tms`` is, because its reset is released through a synchronizer. The instruction register has 4 bits
and captures 0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0A770001 (0x0A771001 in ``wrc20``)
   * - BIST_START
     - 1000
     - 1 bit; Update-DR with 1 requests a BIST run
   * - BIST_STATUS
     - 1001
     - 24 bits, captured in Capture-DR: 19:0 pass bits, 20 done,
       21 running, 22 refused, 23 0
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

Data registers shift least significant bit first. Update-DR with 1 in
BIST_START raises the request at the rising ``tck`` edge that leaves
Update-DR, and the ``fclk`` side judges it at the third ``fclk`` edge after
that edge (the fourth when the two edges nearly coincide). The status bits
reach the TAP through synchronizers, so a capture shows the ``fclk`` state
of at most 4 ``tck`` cycles before.

Resets
------

``rst_n`` low resets the ``fclk`` domain at once: at the first ``fclk`` edge
that comes at least 2 ns after it falls (at the latest the third edge), ``ld_ready``, ``pq_ready``, ``lc_valid``, ``sv_valid``,
``rt_credit`` and ``ahb_hreadyout`` are 0. Queues, records, free counters
(back to the reset capacities), requests, the block, counters, the BIST
status and a BIST run in progress are cleared. The TAP is not affected; its
BIST_STATUS then shows the cleared status.

After ``rst_n`` rises, the internal reset stays active for 2 more cycles.
An AHB-Lite address phase in that time, or in any cycle after ``rst_n``
rises, is captured and completes once the internal reset ends;
``ahb_hreadyout`` stays low until then. The block then clears the charge and
release banks by writing zeros through the BIST controllers, which takes
128 cycles. ``ld_ready`` and ``pq_ready`` first rise, and the first credit is
returned, in the same cycle, at most 140 cycles after ``rst_n`` rises. No transfer is taken on any port before that cycle,
except the AHB-Lite transfers above. The sender's credit counts start at 0
with the reset.

In release 1.1, ``EVENT_ERROR`` is cleared by ``rst_n`` and not by
``tap_trst_n``.

In release 2.1, ``CTRL`` is cleared by ``rst_n``, so launches are not paused
after a reset. ``tap_trst_n`` and a BIST run leave it as it is.

``tap_trst_n`` low resets the TAP alone. Traffic on the other ports goes on.
A BIST request from the TAP that the ``fclk`` side has not yet taken is
withdrawn. A BIST start is taken by the ``fclk`` side only as a new request
seen after its own reset ends, so neither reset alone can start a BIST run.
A TAP request that is still raised when the ``fclk`` side leaves reset is
refused then, so the refused bit reads 1 and no run starts.

A start requested during the bank clear after reset is judged when the
clear ends. ``ld_ready`` and ``pq_ready`` are then high for one cycle only,
and a handshake in that cycle makes the start refused at the second check.
When the run goes ahead, each lane returns 5 of its first 8 credits before
the run and 3 after it.

Test hooks of the memory models
-------------------------------

The simulation models of the macros return an unknown word when a read and a
write of one entry happen at the same edge. The plusarg
``+sram_fault=NAME`` makes bit 9 of word 5 stick at 1 in every macro whose
instance path contains NAME, compared on letters and digits alone (for
example ``+sram_fault=u_wave_table.g_bank[3]``). ``+sram_fault_everywhere_ns=T``
plants the same fault in every macro from simulation time T (in ns) on.

The 20-CU block wrc20
---------------------

``wrc20`` has release 2.1's function at ``NUM_CU`` = 20. Everything above
holds for it with ``NUM_CU`` = 20, which gives the figures below. Its first
release is wrc20 release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - ``wrc``
     - ``wrc20``
   * - CUs, records per CU
     - 16, 32
     - 20, 32
   * - CUs per retire lane (lane *q* carries CUs)
     - 4 (``4q`` to ``4q+3``)
     - 5 (``5q`` to ``5q+4``)
   * - preemption mask, ``pq_req`` bits
     - 27:12 (28 to 31 unread)
     - 31:12
   * - ``ID``
     - 0x5752_0310
     - 0x5752_0314
   * - ``scan_in``, ``scan_out``
     - 48 bits
     - 52 bits
   * - macros
     - 20
     - 22
   * - ``BIST_PASS``
     - bits 19:0
     - bits 21:0
   * - TAP ``BIST_STATUS``
     - 24 bits: 19:0 pass, 20 done, 21 running, 22 refused, 23 0
     - 26 bits: 21:0 pass, 22 done, 23 running, 24 refused, 25 0
   * - TAP ``IDCODE``
     - 0x0A770001 (part number 0xA770)
     - 0x0A771001 (part number 0xA771)

A test program tells the blocks apart by the IDCODE before it shifts
``BIST_STATUS``, whose length and bit places differ. In the register
windows, CUs 16 to 19 are mapped in ``wrc20``, and addresses for CUs 20 to 31 behave as
unmapped CUs do in ``wrc``. A retire event's CU field names one of the five
CUs of its lane (0 to 4); a field of 5 to 7 is a protocol error, and
``EVENT_ERROR`` then reports CU 5 x lane + field, a CU of the next lane or
20 to 22.

Each charge and release bank of ``wrc20`` holds one entry per context and CU
of its lane: 16 x 5 = 80 entries in a 128-entry macro. The entry of context
*c* and lane CU *k* (0 to 4) is at row ``8c + k``, so rows ``8c + 5`` to
``8c + 7`` (48 in all) are read by no register window. Only a retire event
whose CU field is 5 to 7, a protocol error whose effect is not specified,
can write them. Memory BIST and the bank clear after reset cover all 128
rows, so every row of every macro holds zeros after either. The fault of
``+sram_fault`` (bit 9 of word 5) therefore lies in an unused row of a
charge or release bank, where BIST finds it and no window shows it.

In ``wrc20`` two wave table banks hold CUs of two lanes: bank 2 holds CU 4
(lane 0) and CU 5 (lane 1), and bank 7 holds CU 14 (lane 2) and CU 15
(lane 3). Events for both CUs of such a bank can therefore be applied at
one edge. Each acts as an event of its CU alone: at that edge both records
are freed and leave the victim lists of their CUs, as two events on CUs of
different banks do, and neither is offered as a victim afterwards.

.. list-table:: Macros of wrc20
   :header-rows: 1

   * - macro
     - contents
     - instance
     - controller
   * - 0 to 3
     - descriptor words, as in ``wrc``
     - ``u_core.u_intake.u_ram_low0``, ``low1``, ``high0``, ``high1``
     - north
   * - 4 to 7
     - charge bank of lane 0 to 3 (128 entries)
     - ``u_core.u_tracker.g_charge[q].u_ram``
     - north
   * - 8 to 11
     - release bank of lane 0 to 3 (128 entries)
     - ``u_core.g_lane[q].u_lane.u_ram``
     - south-west (lanes 0, 1), south-east (lanes 2, 3)
   * - 12 to 21
     - wave table bank 0 to 9 (CUs 2b and 2b+1)
     - ``u_core.u_wave_table.g_bank[b].u_ram``
     - south-west (banks 0-4), south-east (banks 5-9)

All 22 macros run March C- at once, as in ``wrc``. Each south controller
steps through 128 addresses, and a wave table bank, which has 64 entries,
takes part only at the first 64. A run takes at most 1,500 cycles from the
``BIST_START`` write to the done bit, and the bank clear after reset 128
cycles, as in ``wrc``.

The design also accepts ``NUM_CU`` = 12, and every figure then follows from
``NUM_CU`` as it does for ``wrc20``: 3 CUs a lane, 18 macros (pass bits
17:0), a 22-bit TAP ``BIST_STATUS`` and ``ID`` 0x5752_030C, with wave table
banks 1 and 4 each shared by two lanes.

