// Reference model and scoreboard of the wave residency controller
package wrc_model_pkg;
  import wrc_defs_pkg::*;

  // amounts: register granules, scratchpad granules, wave slots
  localparam int REG = 0;
  localparam int SCRATCH = 1;
  localparam int SLOTS = 2;
  localparam int WAVES = 3;

  // CHARGE and RELEASE
  localparam int CHARGE = 0;
  localparam int RELEASE = 1;

  // Margins in cycles. The model sees transfers at the pins and the block acts on
  // them a few cycles later, so every timing rule below is judged with these.
  localparam longint EVENT_SETTLE = 24;
  localparam longint RECORD_SETTLE = 40;
  localparam longint CAP_SETTLE = 16;
  localparam longint PICK_TO_PINS = 8;
  localparam longint BLOCK_DELAY = 3;

  // EVENT_ERROR takes an error one edge after the lane applies the event
  localparam longint ERROR_DELAY = 1;

  // Launch pause, in edges. A CTRL write takes effect 2 edges after its
  // address phase (P for a 1, Q for a 0). Launches of earlier picks are seen
  // up to P + 6, and STATUS bit 17 is 1 from P + 5 at the latest. Picks
  // resume at Q + 1, and a wave's CU is chosen at its pick or later and 2
  // edges before its launch command, so the first launch can come at Q + 3.
  localparam longint PAUSE_EFFECT = 2;
  localparam longint PAUSE_LAST_LAUNCH = 6;
  localparam longint PAUSE_STOPPED_BY = 5;
  localparam longint RESUME_FIRST_LAUNCH = 3;
  // an edge beyond any run, with room to add a few cycles without overflow
  localparam longint NO_EDGE = 64'h1000_0000_0000_0000;

  typedef struct {
    bit           busy;
    bit           parked;
    bit           used_once;
    logic [127:0] desc;
    longint       launch_time;
    bit           event_sent;
    longint       event_time;
    longint       free_time;
    bit           save_formed;
    bit           save_taken;
    int           save_request;
    bit           tainted;
  } record_t;

  // an event on its lane, with the edges at which the lane may apply it
  typedef struct {
    longint      sent;
    longint      apply_min;
    longint      apply_max;
    int          cu;
    int          rec;
    logic [23:0] ev;
    bit          outside;
    bit          decided;
  } lane_event_t;

  // an event protocol error, with the edges at which EVENT_ERROR may take
  // it; known is 0 when it may not be one
  typedef struct {
    longint taken_min;
    longint taken_max;
    int     lane;
    int     cu;
    int     rec;
    int     ctx;
    bit     known;
  } event_error_t;

  // one pause, from the edge at which a write of 1 took effect to the edge
  // at which a write of 0 did
  typedef struct {
    longint from;
    longint to;
    longint write_edge;
    longint stopped_read;
    longint last_launch;
  } pause_t;

  localparam int EVENT_CLEAN = 0;
  localparam int EVENT_IN_ERROR = 1;
  localparam int EVENT_UNCERTAIN = 2;

  class wrc_model;
    longint now;
    longint reset_time;

    // capacities and use as seen at the pins
    int cap[NUM_CU][3];
    int cap_before[NUM_CU][3];
    longint cap_time[NUM_CU];
    int used[NUM_CU][3];
    record_t records[NUM_CU][NUM_RECORDS];

    // per-context queues
    logic [127:0] queue[NUM_CONTEXTS][$];
    int accepted_total[NUM_CONTEXTS];
    int launched_total[NUM_CONTEXTS];
    int accepted_lag[NUM_CONTEXTS][2];
    longint queue_time[NUM_CONTEXTS][$];
    int context_priority[NUM_CONTEXTS];
    longint priority_time[NUM_CONTEXTS];
    longint last_launch;
    longint last_event;
    int last_latency;
    int last_cu;
    int last_record;

    // CHARGE and RELEASE sums, with a short history for reads in traffic
    int sums[2][NUM_CONTEXTS][NUM_CU][4];
    bit touched[NUM_CONTEXTS][NUM_CU];
    // The CU index of these queues runs to 32, because the simulator that
    // signs off mixes up the queues of an array whose size is not a power
    // of two (20 CUs).
    longint history_time[2][NUM_CONTEXTS][32][$];
    logic [63:0] history_value[2][NUM_CONTEXTS][32][$];

    longint launch_count;
    longint event_count;
    int credits[NUM_LANES];

    // preemption request
    int request_id;
    logic [31:0] request;
    longint request_time;
    int formed;
    int taken;
    int answered;
    bit cleared;
    longint clear_time;
    bit lift_possible;
    longint lift_time;
    bit lifted;
    longint lifted_time;
    longint first_save_time;
    longint last_save_progress;
    longint blocked_launch_time[$];
    int blocked_launch_context[$];

    // save command in the sv_ register
    bit sv_pending;
    logic [63:0] sv_command;
    longint sv_time;
    bit cu_save_open[NUM_CU];
    int cu_save_record[NUM_CU];
    longint cu_save_answer[NUM_CU];

    // timestamp counter
    bit time_known;
    longint time_base;

    // Event protocol errors. An erroneous event, or one with amounts or a
    // context other than the launch's, leaves the free counters, CHARGE and
    // RELEASE of its CU unspecified, so the CU is tainted until reset:
    // its CU_FREE, CHARGE and RELEASE are not checked, nor are the fit and the
    // record choice of launches on it. A record that an erroneous event named
    // while it held no wave is tainted until its next launch, and its
    // CU_RESIDENT bit is not checked meanwhile. An event whose CU field lies
    // outside its lane may act on any CU of the lane or on the CU that it
    // names, so all of them are tainted, with the record that it names where
    // that record holds no wave.
    bit allow_errors;
    bit cu_tainted[NUM_CU];
    lane_event_t lane_events[NUM_LANES][$];
    longint lane_last_min[NUM_LANES];
    longint lane_last_max[NUM_LANES];
    longint lane_fuzzy_until[NUM_LANES];
    longint lane_last_sent[NUM_LANES];
    event_error_t errors[$];
    longint clears[$];

    // CTRL writes by address phase, and the pauses that they made
    bit ctrl_value;
    longint ctrl_edges[$];
    bit ctrl_values[$];
    pause_t pauses[$];

    function new();
      now = 0;
      allow_errors = 1'b0;
      reset();
    endfunction

    function void fail(string reason);
      wrc_bench_util::fail($sformatf("%s (cycle %0d)", reason, now));
    endfunction

    function void reset();
      reset_time = now;
      for (int c = 0; c < NUM_CU; c++) begin
        cap[c][REG] = RESET_CAP_REG;
        cap[c][SCRATCH] = RESET_CAP_SCRATCH;
        cap[c][SLOTS] = RESET_CAP_SLOTS;
        cap_before[c] = cap[c];
        cap_time[c] = now - 1000;
        for (int f = 0; f < 3; f++)
          used[c][f] = 0;
        for (int r = 0; r < NUM_RECORDS; r++) begin
          records[c][r] = '{default: 0};
          records[c][r].free_time = now;
        end
        cu_save_open[c] = 1'b0;
        cu_save_record[c] = 0;
        cu_save_answer[c] = now - 1000;
      end
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        queue[k].delete();
        queue_time[k].delete();
        context_priority[k] = 0;
        priority_time[k] = now;
        accepted_total[k] = 0;
        launched_total[k] = 0;
        accepted_lag[k][0] = 0;
        accepted_lag[k][1] = 0;
      end
      clear_sums();
      launch_count = 0;
      event_count = 0;
      last_launch = now;
      last_event = now - 1000;
      last_latency = 0;
      last_cu = 0;
      last_record = 0;
      for (int q = 0; q < NUM_LANES; q++)
        credits[q] = 0;
      request_id = 0;
      request = '0;
      sum_reads.delete();
      blocked_launch_time.delete();
      blocked_launch_context.delete();
      request_time = now;
      formed = 0;
      taken = 0;
      answered = 0;
      cleared = 1'b0;
      clear_time = now;
      lift_possible = 1'b0;
      lift_time = now;
      lifted = 1'b0;
      lifted_time = now;
      first_save_time = now;
      last_save_progress = now;
      sv_pending = 1'b0;
      sv_command = '0;
      sv_time = now;
      time_known = 1'b0;
      time_base = 0;
      for (int c = 0; c < NUM_CU; c++)
        cu_tainted[c] = 1'b0;
      for (int q = 0; q < NUM_LANES; q++) begin
        lane_events[q].delete();
        lane_last_min[q] = now;
        lane_last_max[q] = now;
        lane_fuzzy_until[q] = now - 1000;
        lane_last_sent[q] = now - 1000;
      end
      errors.delete();
      clears.delete();
      ctrl_value = 1'b0;
      ctrl_edges.delete();
      ctrl_values.delete();
      pauses.delete();
    endfunction

    function void clear_sums();
      for (int kind = 0; kind < 2; kind++)
        for (int k = 0; k < NUM_CONTEXTS; k++)
          for (int c = 0; c < NUM_CU; c++) begin
            for (int f = 0; f < 4; f++)
              sums[kind][k][c][f] = 0;
            history_time[kind][k][c].delete();
            history_value[kind][k][c].delete();
            history_time[kind][k][c].push_back(now);
            history_value[kind][k][c].push_back('0);
          end
      for (int k = 0; k < NUM_CONTEXTS; k++)
        for (int c = 0; c < NUM_CU; c++)
          touched[k][c] = 1'b0;
    endfunction

    // memory BIST leaves the charge and release banks at zero
    function void bist_done();
      clear_sums();
    endfunction

    // helpers
    function int need(logic [127:0] desc, int field);
      case (field)
        REG: return desc_reg(desc);
        SCRATCH: return desc_scratch(desc);
        default: return desc_slots(desc);
      endcase
    endfunction

    function logic [63:0] packed_sum(int kind, int k, int c);
      return {16'(sums[kind][k][c][WAVES]), 16'(sums[kind][k][c][SLOTS]),
              16'(sums[kind][k][c][SCRATCH]), 16'(sums[kind][k][c][REG])};
    endfunction

    function void add_sum(int kind, int k, int c, logic [127:0] desc);
      sums[kind][k][c][REG] = (sums[kind][k][c][REG] + desc_reg(desc)) & 'hFFFF;
      sums[kind][k][c][SCRATCH] = (sums[kind][k][c][SCRATCH] + desc_scratch(desc)) & 'hFFFF;
      sums[kind][k][c][SLOTS] = (sums[kind][k][c][SLOTS] + desc_slots(desc)) & 'hFFFF;
      sums[kind][k][c][WAVES] = (sums[kind][k][c][WAVES] + 1) & 'hFFFF;
      touched[k][c] = 1'b1;
      history_time[kind][k][c].push_back(now);
      history_value[kind][k][c].push_back(packed_sum(kind, k, c));
      while (history_time[kind][k][c].size() > 2 && history_time[kind][k][c][1] < now - 400) begin
        void'(history_time[kind][k][c].pop_front());
        void'(history_value[kind][k][c].pop_front());
      end
    endfunction

    function bit request_active();
      return request_id != 0 && !lifted;
    endfunction

    function int queued_total();
      int total;
      total = 0;
      for (int k = 0; k < NUM_CONTEXTS; k++)
        total += queue[k].size();
      return total;
    endfunction

    function int resident_total();
      int total;
      total = 0;
      for (int c = 0; c < NUM_CU; c++)
        for (int r = 0; r < NUM_RECORDS; r++)
          if (records[c][r].busy)
            total++;
      return total;
    endfunction

    function bit possibly_blocked(int k);
      return request_active() && k != request_context(request) &&
             context_priority[k] < request_priority(request);
    endfunction

    function bit eligible(int c, int r);
      record_t rec;
      logic [NUM_CU-1:0] mask;
      rec = records[c][r];
      mask = request_mask(request);
      return rec.busy && !rec.event_sent && !rec.save_formed && mask[c] &&
             desc_priority(rec.desc) < request_priority(request);
    endfunction

    function bit any_eligible(longint launched_before);
      for (int c = 0; c < NUM_CU; c++)
        for (int r = 0; r < NUM_RECORDS; r++)
          if (eligible(c, r) && records[c][r].launch_time <= launched_before)
            return 1'b1;
      return 1'b0;
    endfunction

    // descriptor taken on the ld_ port
    function void on_accept(logic [127:0] desc);
      int k;
      k = desc_context(desc);
      queue[k].push_back(desc);
      queue_time[k].push_back(now);
      if (desc_priority(desc) != context_priority[k]) begin
        context_priority[k] = desc_priority(desc);
        priority_time[k] = now;
      end
      accepted_total[k]++;
    endfunction

    // A descriptor leaves its queue when its CU is chosen, 2 edges before its
    // launch command, so the room is judged 2 edges late.
    function void check_queue_room();
      int full_contexts;
      full_contexts = 0;
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        int held;
        held = accepted_lag[k][1] - launched_total[k];
        if (held > QUEUE_DEPTH + 1)
          fail($sformatf("context %0d held %0d descriptors 2 cycles ago, more than its queue and the port register",
                         k, held));
        if (held > QUEUE_DEPTH)
          full_contexts++;
        accepted_lag[k][1] = accepted_lag[k][0];
        accepted_lag[k][0] = accepted_total[k];
      end
      if (full_contexts > 1)
        fail("a second descriptor was taken while one waited in the port register for a full queue");
    endfunction

    // launch command on the lc_ port
    function void on_launch(int cu, int rec, logic [127:0] desc);
      int k;
      int found;
      k = desc_context(desc);
      if (cu >= NUM_CU)
        fail($sformatf("launch on CU %0d, which does not exist", cu));

      // order within the context
      if (queue[k].size() == 0)
        fail($sformatf("launch of context %0d, which has no queued descriptor", k));
      if (queue[k][0] !== desc) begin
        found = -1;
        for (int i = 1; i < queue[k].size(); i++)
          if (queue[k][i] === desc && found < 0)
            found = i;
        if (found > 0)
          fail($sformatf("context %0d launched its descriptor %0d ahead of its head", k, found));
        else
          fail($sformatf("context %0d launched a descriptor that was never accepted: %h", k, desc));
      end
      check_paused_launch(queue_time[k][0]);
      last_latency = int'(now - queue_time[k][0]);
      launched_total[k]++;
      void'(queue[k].pop_front());
      void'(queue_time[k].pop_front());

      // A launch of a blocked context is judged once the model knows the
      // earliest cycle in which the block could have lifted.
      if (request_id != 0 && !lift_possible && !lifted && now > request_time + BLOCK_DELAY + PICK_TO_PINS &&
          k != request_context(request) && context_priority[k] < request_priority(request) &&
          priority_time[k] < now - 2 * PICK_TO_PINS) begin
        blocked_launch_time.push_back(now);
        blocked_launch_context.push_back(k);
      end

      // fit against the free counters at the pins
      for (int f = 0; f < 3 && !cu_tainted[cu]; f++) begin
        int capacity;
        capacity = cap[cu][f];
        if (now - cap_time[cu] <= CAP_SETTLE && cap_before[cu][f] > capacity)
          capacity = cap_before[cu][f];
        if (need(desc, f) > capacity - used[cu][f])
          fail($sformatf("launch on CU %0d that did not fit: field %0d needs %0d, at most %0d free",
                         cu, f, need(desc, f), capacity - used[cu][f]));
      end

      // record
      if (records[cu][rec].busy && !records[cu][rec].tainted)
        fail($sformatf("record %0d of CU %0d given to a second wave while still allocated", rec, cu));
      if (records[cu][rec].used_once && now <= records[cu][rec].free_time + 1 && !records[cu][rec].tainted)
        fail($sformatf("record %0d of CU %0d reused before its release was taken", rec, cu));
      for (int r = 0; r < rec && !cu_tainted[cu]; r++)
        if (!records[cu][r].busy && records[cu][r].free_time + RECORD_SETTLE < now)
          fail($sformatf("launch on CU %0d took record %0d although record %0d was free", cu, rec, r));

      // charge
      for (int f = 0; f < 3; f++)
        used[cu][f] += need(desc, f);
      records[cu][rec] = '{default: 0};
      records[cu][rec].busy = 1'b1;
      records[cu][rec].used_once = 1'b1;
      records[cu][rec].desc = desc;
      records[cu][rec].launch_time = now;
      records[cu][rec].free_time = now;
      add_sum(CHARGE, k, cu, desc);
      launch_count++;
      last_launch = now;
      last_cu = cu;
      last_record = rec;
    endfunction

    // the pause in force after an edge, or -1
    function int pause_at(longint at);
      foreach (pauses[i])
        if (pauses[i].from <= at && at < pauses[i].to)
          return i;
      return -1;
    endfunction

    // a pause in force now or lifted in the last cycles
    function bit paused_lately(longint cycles);
      foreach (pauses[i])
        if (pauses[i].from <= now && now < pauses[i].to + cycles)
          return 1'b1;
      return 1'b0;
    endfunction

    // no pick after P while paused, and none of a descriptor taken at P or later
    function void check_paused_launch(longint taken);
      foreach (pauses[i]) begin
        if (now > pauses[i].from + PAUSE_LAST_LAUNCH && now < pauses[i].to + RESUME_FIRST_LAUNCH)
          fail($sformatf("launch command in cycle %0d, while launches are paused from cycle %0d (CTRL written in cycle %0d)",
                         now, pauses[i].from, pauses[i].write_edge));
        if (taken >= pauses[i].from && taken < pauses[i].to && now < pauses[i].to + RESUME_FIRST_LAUNCH)
          fail($sformatf("descriptor taken in cycle %0d launched in cycle %0d, although launches are paused from cycle %0d",
                         taken, now, pauses[i].from));
        if (now >= pauses[i].stopped_read + 2 && now < pauses[i].to + RESUME_FIRST_LAUNCH)
          fail($sformatf("launch command in cycle %0d, although STATUS read in cycle %0d showed launches stopped",
                         now, pauses[i].stopped_read));
        if (now >= pauses[i].from && now < pauses[i].to + RESUME_FIRST_LAUNCH)
          pauses[i].last_launch = now;
      end
    endfunction

    // LAUNCH_PAUSE after an edge; not exact at the edge of the write's data phase
    function void ctrl_at(longint at, output bit value, output bit exact);
      value = 1'b0;
      exact = 1'b1;
      foreach (ctrl_edges[i])
        if (ctrl_edges[i] + PAUSE_EFFECT <= at)
          value = ctrl_values[i];
        else if (ctrl_edges[i] + 1 == at && ctrl_values[i] != value)
          exact = 1'b0;
    endfunction

    // STATUS bit 17 read with its address phase at an edge
    function void on_status_read(longint at, bit stopped);
      int i;
      i = pause_at(at);
      if (i < 0) begin
        if (stopped)
          fail($sformatf("STATUS read in cycle %0d shows launches stopped while LAUNCH_PAUSE is 0", at));
        return;
      end
      if (!stopped && at >= pauses[i].from + PAUSE_STOPPED_BY)
        fail($sformatf("STATUS read in cycle %0d shows launches not stopped, %0d cycles after the pause took effect in cycle %0d",
                       at, at - pauses[i].from, pauses[i].from));
      if (stopped) begin
        if (pauses[i].last_launch >= at + 2)
          fail($sformatf("STATUS read in cycle %0d shows launches stopped, but a launch command came in cycle %0d",
                         at, pauses[i].last_launch));
        if (at < pauses[i].stopped_read)
          pauses[i].stopped_read = at;
      end else if (pauses[i].stopped_read < at)
        fail($sformatf("STATUS read in cycle %0d shows launches not stopped after the read in cycle %0d showed them stopped",
                       at, pauses[i].stopped_read));
    endfunction

    // a register read completed on the bus
    function void on_register_read(logic [15:0] addr, logic [31:0] data, longint address_edge);
      logic [15:0] word;
      bit value;
      bit exact;
      word = {addr[15:2], 2'b00};
      if (word == ADDR_ID && data !== ID_VALUE)
        fail($sformatf("ID read in cycle %0d reads %h, not %h", address_edge, data, ID_VALUE));
      if (word == ADDR_STATUS)
        on_status_read(address_edge, data[STATUS_LAUNCHES_STOPPED]);
      if (word == ADDR_CTRL) begin
        ctrl_at(address_edge, value, exact);
        if (data[31:1] !== '0 || (exact && data[0] !== value) || $isunknown(data[0])) begin
          string note;
          note = "";
          if (!exact)
            note = " or the bit written in the cycle before";
          fail($sformatf("CTRL read in cycle %0d reads %h, expected %h%s", address_edge, data, 32'(value), note));
        end
      end
    endfunction

    // event taken on the rt_ port
    function void on_event(int lane, logic [23:0] ev);
      int cu;
      int rec;
      lane_event_t item;
      bit clean;
      credits[lane]--;
      if (credits[lane] < 0)
        fail($sformatf("lane %0d: the bench sent an event without a credit", lane));
      if (int'(ev[3:1]) >= CUS_PER_LANE && !allow_errors)
        fail($sformatf("lane %0d: the bench sent an event for CU field %0d, outside the lane", lane, ev[3:1]));
      cu = lane * CUS_PER_LANE + int'(ev[3:1]);
      rec = int'(ev[8:4]);
      item.outside = int'(ev[3:1]) >= CUS_PER_LANE;
      event_count++;
      last_event = now;

      // With an empty lane the event is applied 3 edges on, else one a cycle
      // in order. A lane pause, or a release held for a save on the lane, may
      // push it later by up to apply_max.
      item.sent = now;
      item.apply_min = now + 3;
      if (lane_last_min[lane] + 1 > item.apply_min)
        item.apply_min = lane_last_min[lane] + 1;
      item.apply_max = now + 3;
      if (lane_last_max[lane] + 1 > item.apply_max)
        item.apply_max = lane_last_max[lane] + 1;
      if (now <= lane_fuzzy_until[lane] || release_held(lane))
        item.apply_max += 2;
      item.cu = cu;
      item.rec = rec;
      item.ev = ev;
      lane_last_min[lane] = item.apply_min;
      lane_last_max[lane] = item.apply_max;
      lane_last_sent[lane] = now;

      // An event outside the lane is an error whatever the records hold
      if (item.outside) begin
        taint_outside(lane, cu, rec);
        item.decided = 1'b0;
        lane_events[lane].push_back(item);
        return;
      end

      // The event of a resident wave is applied at once. Any other is judged
      // once every launch that could meet it has been seen.
      clean = records[cu][rec].busy && !records[cu][rec].event_sent && !pending_on(lane, cu, rec);
      item.decided = clean;
      lane_events[lane].push_back(item);
      if (clean) begin
        if (!same_amounts(ev, records[cu][rec].desc) && !allow_errors)
          fail($sformatf("the bench sent an event for CU %0d record %0d with wrong amounts", cu, rec));
        if (!same_amounts(ev, records[cu][rec].desc))
          cu_tainted[cu] = 1'b1;
        apply_release(cu, rec);
      end else if (!allow_errors)
        fail($sformatf("the bench sent an event for CU %0d record %0d, which holds no wave", cu, rec));
    endfunction

    function bit same_amounts(logic [23:0] ev, logic [127:0] desc);
      return ev[10:9] == desc[34:33] && ev[14:11] == desc[3:0] && ev[19:15] == desc[28:24] &&
             ev[23:20] == desc[32:29];
    endfunction

    function bit pending_on(int lane, int cu, int rec);
      for (int i = 0; i < lane_events[lane].size(); i++)
        if (!lane_events[lane][i].decided && lane_events[lane][i].cu == cu && lane_events[lane][i].rec == rec)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit release_held(int lane);
      for (int c = lane * CUS_PER_LANE; c < (lane + 1) * CUS_PER_LANE; c++)
        for (int r = 0; r < NUM_RECORDS; r++)
          if (records[c][r].parked)
            return 1'b1;
      return 1'b0;
    endfunction

    function void taint_outside(int lane, int cu, int rec);
      for (int c = lane * CUS_PER_LANE; c < (lane + 2) * CUS_PER_LANE && c < NUM_CU; c++)
        if (c < (lane + 1) * CUS_PER_LANE || c == cu) begin
          cu_tainted[c] = 1'b1;
          if (!records[c][rec].busy)
            records[c][rec].tainted = 1'b1;
        end
    endfunction

    function void apply_release(int cu, int rec);
      logic [127:0] desc;
      desc = records[cu][rec].desc;
      records[cu][rec].event_sent = 1'b1;
      records[cu][rec].event_time = now;
      for (int f = 0; f < 3; f++)
        used[cu][f] -= need(desc, f);
      add_sum(RELEASE, desc_context(desc), cu, desc);

      if (records[cu][rec].save_formed && !records[cu][rec].save_taken) begin
        // a save waits in the sv_ register, so the record stays allocated
        records[cu][rec].parked = 1'b1;
      end else begin
        records[cu][rec].busy = 1'b0;
        records[cu][rec].free_time = now;
        if (records[cu][rec].save_taken)
          answer(cu, rec);
      end
    endfunction

    // events whose every possible apply edge has passed, in lane order
    function void decide_events();
      for (int q = 0; q < NUM_LANES; q++)
        while (lane_events[q].size() > 0 &&
               (lane_events[q][0].decided || now >= lane_events[q][0].apply_max + 2)) begin
          if (!lane_events[q][0].decided)
            decide(q, lane_events[q][0]);
          void'(lane_events[q].pop_front());
        end
    endfunction

    // A record is resident from 2 edges before its launch command, and the
    // check reads the state before the apply edge.
    function void decide(int lane, lane_event_t item);
      int cu;
      int rec;
      int status;
      event_error_t error;
      cu = item.cu;
      rec = item.rec;
      error.taken_min = item.apply_min + ERROR_DELAY;
      error.taken_max = item.apply_max + ERROR_DELAY;
      error.lane = lane;
      error.cu = cu;
      error.rec = rec;
      error.ctx = int'(item.ev[14:11]);
      error.known = 1'b1;
      if (item.outside) begin
        errors.push_back(error);
        return;
      end

      if (records[cu][rec].parked)
        status = EVENT_IN_ERROR;
      else if (records[cu][rec].busy) begin
        if (records[cu][rec].launch_time - 2 < item.apply_min)
          status = EVENT_CLEAN;
        else if (records[cu][rec].launch_time - 2 >= item.apply_max)
          status = EVENT_IN_ERROR;
        else
          status = EVENT_UNCERTAIN;
      end else if (records[cu][rec].tainted)
        status = EVENT_UNCERTAIN;
      else
        status = EVENT_IN_ERROR;

      if (status == EVENT_CLEAN) begin
        // amounts other than the launch's are not reported
        if (!same_amounts(item.ev, records[cu][rec].desc))
          cu_tainted[cu] = 1'b1;
        apply_release(cu, rec);
        return;
      end

      // an event that meets its record's launch leaves the record with the launched wave
      cu_tainted[cu] = 1'b1;
      if (!records[cu][rec].busy || records[cu][rec].parked)
        records[cu][rec].tainted = 1'b1;
      error.known = status == EVENT_IN_ERROR;
      errors.push_back(error);
    endfunction

    // A register read of a lane's release bank, or a held release, can pause
    // the lane for a cycle.
    function void lane_pause(int lane);
      lane_fuzzy_until[lane] = now + 10;
      for (int i = 0; i < lane_events[lane].size(); i++)
        if (lane_events[lane][i].apply_max >= now)
          lane_events[lane][i].apply_max += 2;
      if (lane_last_max[lane] >= now)
        lane_last_max[lane] += 2;
    endfunction

    function void on_release_read(int cu);
      if (cu < NUM_CU)
        lane_pause(cu / CUS_PER_LANE);
    endfunction

    function int undecided();
      int n;
      n = 0;
      for (int q = 0; q < NUM_LANES; q++)
        for (int i = 0; i < lane_events[q].size(); i++)
          if (!lane_events[q][i].decided)
            n++;
      return n;
    endfunction

    // no event left to judge and no change of EVENT_ERROR in the last edges
    function bit errors_settled();
      if (undecided() > 0)
        return 1'b0;
      foreach (errors[i])
        if (errors[i].taken_max > now - 6)
          return 1'b0;
      foreach (clears[i])
        if (clears[i] > now - 6)
          return 1'b0;
      return 1'b1;
    endfunction

    // EVENT_ERROR as the block holds it after a given edge, which is what a
    // read with its address phase at that edge returns. exact is 0 when the
    // value depends on an edge that the model does not know.
    function void event_error_at(longint at, output logic [31:0] value, output bit exact);
      int order[$];
      int next_clear;
      bit flag;
      int lane;
      int cu;
      int rec;
      int ctx;
      int count;
      exact = 1'b1;
      flag = 1'b0;
      lane = 0;
      cu = 0;
      rec = 0;
      ctx = 0;
      count = 0;

      // errors up to that edge, by edge and lane
      foreach (errors[i])
        if (errors[i].taken_min <= at) begin
          int pos;
          pos = order.size();
          while (pos > 0 && (errors[order[pos - 1]].taken_min > errors[i].taken_min ||
                             (errors[order[pos - 1]].taken_min == errors[i].taken_min &&
                              errors[order[pos - 1]].lane > errors[i].lane)))
            pos--;
          order.insert(pos, i);
        end

      // A clear and errors at one edge keep the errors
      next_clear = 0;
      for (int n = 0; n <= order.size(); n++) begin
        longint step;
        step = n < order.size() ? errors[order[n]].taken_min : at;
        while (next_clear < clears.size() && clears[next_clear] <= step) begin
          flag = 1'b0;
          count = 0;
          exact = 1'b1;
          foreach (errors[j])
            if (errors[j].taken_min < clears[next_clear] && errors[j].taken_max >= clears[next_clear])
              exact = 1'b0;
          next_clear++;
        end
        if (n < order.size()) begin
          event_error_t error;
          error = errors[order[n]];
          if (!error.known)
            exact = 1'b0;
          else begin
            if (!flag) begin
              flag = 1'b1;
              lane = error.lane;
              cu = error.cu;
              rec = error.rec;
              ctx = error.ctx;
              foreach (errors[j])
                if (j != order[n] && errors[j].taken_min <= error.taken_max && errors[j].taken_max >= error.taken_min &&
                    !(errors[j].taken_min == errors[j].taken_max && error.taken_min == error.taken_max))
                  exact = 1'b0;
            end
            if (count < 255)
              count++;
          end
        end
      end

      // errors that the register may or may not have taken by that edge
      foreach (errors[i])
        if (errors[i].taken_min <= at && errors[i].taken_max > at)
          exact = 1'b0;
      for (int q = 0; q < NUM_LANES; q++)
        for (int i = 0; i < lane_events[q].size(); i++)
          if (!lane_events[q][i].decided && lane_events[q][i].apply_min + ERROR_DELAY <= at)
            exact = 1'b0;
      value = event_error_word(flag, lane, cu, rec, ctx, count);
    endfunction

    function void answer(int cu, int rec);
      cu_save_open[cu] = 1'b0;
      cu_save_answer[cu] = now;
      if (records[cu][rec].save_request == request_id)
        answered++;
      last_save_progress = now;
    endfunction

    // save command first seen on the sv_ port
    function void on_save_formed(logic [63:0] cmd);
      int cu;
      int rec;
      logic [127:0] desc;
      logic [NUM_CU-1:0] mask;
      bit matched;
      cu = save_cu(cmd);
      rec = save_record(cmd);
      mask = request_mask(request);
      if (request_id == 0)
        fail($sformatf("save command %h with no request", cmd));
      if (cleared && now > clear_time + 3)
        fail("save command formed after PREEMPT_CLEAR");
      if (lifted && now > lifted_time + 2)
        fail("save command formed after the request completed and the block lifted");
      if (formed >= request_saves(request))
        fail($sformatf("save command beyond the %0d saves requested", request_saves(request)));
      if (cu >= NUM_CU)
        fail($sformatf("save command names CU %0d, which does not exist", cu));
      if (!mask[cu])
        fail($sformatf("save command on CU %0d, outside the request mask", cu));
      if (cmd[63:48] != 0)
        fail("save command bits 63:48 are not 0");

      // the wave that the command names
      desc = records[cu][rec].desc;
      if (!records[cu][rec].used_once)
        fail($sformatf("save command for CU %0d record %0d, which never held a wave", cu, rec));
      if (records[cu][rec].save_formed)
        fail($sformatf("second save command for the wave in CU %0d record %0d", cu, rec));
      if (records[cu][rec].busy && !records[cu][rec].event_sent) begin
        // resident
      end else if (!records[cu][rec].busy && records[cu][rec].event_sent &&
                   records[cu][rec].event_time >= now - EVENT_SETTLE) begin
        // its event may not have been taken yet, so the release must wait for this save
        records[cu][rec].busy = 1'b1;
        records[cu][rec].parked = 1'b1;
      end else if (!records[cu][rec].tainted)
        fail($sformatf("save command for CU %0d record %0d, which is not resident", cu, rec));
      matched = cmd[13:10] == desc[3:0] && cmd[16:14] == desc[6:4] && cmd[47:40] == desc[42:35];
      if (!matched)
        fail($sformatf("save command %h does not name the wave in CU %0d record %0d", cmd, cu, rec));
      if (cmd[20:17] != request[3:0] || cmd[23:21] != request[6:4])
        fail($sformatf("save command %h carries the wrong requesting context or priority", cmd));
      if (desc_priority(desc) >= request_priority(request))
        fail($sformatf("save of a wave of priority %0d for a request of priority %0d",
                       desc_priority(desc), request_priority(request)));
      if (cu_save_open[cu])
        fail($sformatf("second save outstanding on CU %0d (record %0d still open)", cu, cu_save_record[cu]));
      if (now < cu_save_answer[cu] + 2)
        fail($sformatf("save on CU %0d formed before the previous one was answered in cycle %0d", cu,
                       cu_save_answer[cu]));
      if (time_known) begin
        bit slack_ok;
        slack_ok = 1'b0;
        for (longint t = now - 12; t <= now + 1; t++)
          if (cmd[39:24] == 16'(desc_deadline(desc) - (t - time_base)))
            slack_ok = 1'b1;
        if (!slack_ok)
          fail($sformatf("save command slack %0d does not match deadline %0d at this time",
                         cmd[39:24], desc_deadline(desc)));
      end

      records[cu][rec].save_formed = 1'b1;
      records[cu][rec].save_request = request_id;
      cu_save_open[cu] = 1'b1;
      cu_save_record[cu] = rec;
      if (formed == 0)
        first_save_time = now;
      formed++;
      sv_pending = 1'b1;
      sv_command = cmd;
      sv_time = now;
      last_save_progress = now;
    endfunction

    // save command taken by the CU array
    function void on_save_taken(logic [63:0] cmd);
      int cu;
      int rec;
      cu = save_cu(cmd);
      rec = save_record(cmd);
      if (!sv_pending || cmd !== sv_command)
        fail("save command changed while it waited for sv_ready");
      sv_pending = 1'b0;
      taken++;
      records[cu][rec].save_taken = 1'b1;
      last_save_progress = now;
      // the held release is applied now and not checked again
      if (records[cu][rec].parked) begin
        records[cu][rec].parked = 1'b0;
        records[cu][rec].busy = 1'b0;
        records[cu][rec].free_time = now;
        answer(cu, rec);
        lane_pause(cu / CUS_PER_LANE);
      end
    endfunction

    // request taken on the pq_ port
    function void on_request(logic [31:0] req);
      if (request_id != 0 && !cleared && answered < formed)
        fail("pq_ready high while saves of the previous request were unanswered");
      request_id++;
      request = req;
      request_time = now;
      formed = 0;
      taken = 0;
      answered = 0;
      cleared = 1'b0;
      lift_possible = 1'b0;
      lifted = 1'b0;
      first_save_time = now;
      last_save_progress = now;
      blocked_launch_time.delete();
      blocked_launch_context.delete();
    endfunction

    // a register write completed on the bus
    function void on_register_write(logic [15:0] addr, logic [31:0] data, longint address_edge);
      logic [15:0] word;
      word = {addr[15:2], 2'b00};
      if (word >= 16'h0100 && word < 16'h0100 + 16'(4 * NUM_CU)) begin
        int c;
        c = (int'(word) - 'h100) / 4;
        cap_before[c] = cap[c];
        cap_time[c] = now;
        cap[c][REG] = int'(data[7:0]);
        cap[c][SCRATCH] = int'(data[14:8]);
        cap[c][SLOTS] = data[21:16] > 32 ? 32 : int'(data[21:16]);
      end else if (word == ADDR_PREEMPT_CLEAR && data[0] && request_active()) begin
        cleared = 1'b1;
        clear_time = now;
      end else if (word == ADDR_EVENT_ERROR && data[0])
        clears.push_back(address_edge + 2);
      else if (word == ADDR_CTRL) begin
        pause_t pause;
        ctrl_edges.push_back(address_edge);
        ctrl_values.push_back(data[0]);
        if (data[0] && !ctrl_value) begin
          pause.from = address_edge + PAUSE_EFFECT;
          pause.to = NO_EDGE;
          pause.write_edge = address_edge;
          pause.stopped_read = NO_EDGE;
          pause.last_launch = -1;
          pauses.push_back(pause);
        end else if (!data[0] && ctrl_value)
          pauses[pauses.size() - 1].to = address_edge + PAUSE_EFFECT;
        ctrl_value = data[0];
      end
    endfunction

    function void on_credit(int lane);
      credits[lane]++;
      if (credits[lane] > LANE_CREDITS)
        fail($sformatf("lane %0d returned more than %0d credits", lane, LANE_CREDITS));
    endfunction

    function void set_time(longint read_edge, logic [15:0] value);
      time_known = 1'b1;
      time_base = read_edge - longint'(value);
    endfunction

    // once a cycle, after the transfers of the edge
    function void tick(bit pq_ready, bit sv_valid, bit bist_active);
      if (request_id != 0 && !lifted) begin
        // earliest moment the block may lift
        if (!lift_possible) begin
          bit complete;
          complete = cleared || request_saves(request) == 0 ||
                     (answered == formed && !sv_pending &&
                      (formed >= request_saves(request) || !any_eligible(now)));
          if (complete && queue[request_context(request)].size() == 0) begin
            lift_possible = 1'b1;
            lift_time = now;
            foreach (blocked_launch_time[i])
              if (blocked_launch_time[i] < lift_time - 1)
                fail($sformatf("context %0d launched in cycle %0d while blocked by the request taken in cycle %0d",
                               blocked_launch_context[i], blocked_launch_time[i], request_time));
          end
        end

        // the block has lifted once pq_ready is seen again
        if (pq_ready && now > request_time) begin
          lifted = 1'b1;
          blocked_launch_time.delete();
          blocked_launch_context.delete();
          lifted_time = now;
          if (!cleared) begin
            int k;
            k = request_context(request);
            if (answered < formed)
              fail("the block lifted while saves were unanswered");
            if (queue[k].size() > 0 && queue_time[k][0] < now - 2 * PICK_TO_PINS)
              fail($sformatf("the block lifted while requesting context %0d had queued descriptors", k));
            if (formed < request_saves(request) && any_eligible(now - 200))
              fail("the request completed short although an eligible wave stayed resident");
          end
        end
      end

      check_queue_room();
      decide_events();
      check_sum_reads();
      if (now % 16 == 0 && !bist_active)
        check_progress(sv_valid);
    endfunction

    function void check_progress(bit sv_valid);
      // the block lifts once the request can complete
      if (request_id != 0 && !lifted && lift_possible && !sv_valid && now - lift_time > 600)
        fail("the block did not lift after its request completed");

      // saves keep coming while an eligible wave waits
      if (request_active() && !cleared && formed < request_saves(request) && !sv_valid &&
          now - last_save_progress > 300) begin
        for (int c = 0; c < NUM_CU; c++)
          for (int r = 0; r < NUM_RECORDS; r++)
            if (eligible(c, r) && records[c][r].launch_time < now - 140 && !cu_save_open[c] &&
                now - cu_save_answer[c] > EVENT_SETTLE)
              fail($sformatf("no save command although CU %0d record %0d is eligible", c, r));
      end

      // launches keep coming while a head fits
      if (now - last_launch > 500 && now - last_event > RECORD_SETTLE && !sv_valid && !paused_lately(500)) begin
        bit settled;
        settled = 1'b1;
        for (int c = 0; c < NUM_CU; c++) begin
          if (now - cap_time[c] < RECORD_SETTLE)
            settled = 1'b0;
          for (int r = 0; r < NUM_RECORDS; r++)
            if (records[c][r].parked)
              settled = 1'b0;
        end
        if (settled)
          for (int k = 0; k < NUM_CONTEXTS; k++)
            if (queue[k].size() > 0 && queue_time[k][0] < now - 100 && !possibly_blocked(k))
              for (int c = 0; c < NUM_CU; c++)
                if (!cu_tainted[c] && need(queue[k][0], REG) <= cap[c][REG] - used[c][REG] &&
                    need(queue[k][0], SCRATCH) <= cap[c][SCRATCH] - used[c][SCRATCH] &&
                    need(queue[k][0], SLOTS) <= cap[c][SLOTS] - used[c][SLOTS])
                  fail($sformatf("context %0d waits although CU %0d fits its head (needs %0d/%0d/%0d, free %0d/%0d/%0d, last launch %0d)",
                                 k, c, need(queue[k][0], REG), need(queue[k][0], SCRATCH), need(queue[k][0], SLOTS),
                                 cap[c][REG] - used[c][REG], cap[c][SCRATCH] - used[c][SCRATCH],
                                 cap[c][SLOTS] - used[c][SLOTS], last_launch));
      end
    endfunction

    // expected register values
    function logic [31:0] expected_cap(int c);
      return {10'b0, 6'(cap[c][SLOTS]), 1'b0, 7'(cap[c][SCRATCH]), 8'(cap[c][REG])};
    endfunction

    function logic [31:0] expected_free(int c);
      int in_use[3];
      for (int f = 0; f < 3; f++)
        in_use[f] = 0;
      for (int r = 0; r < NUM_RECORDS; r++)
        if (records[c][r].busy)
          for (int f = 0; f < 3; f++)
            in_use[f] += need(records[c][r].desc, f);
      return {8'(cap[c][SLOTS] - in_use[SLOTS]), 8'(cap[c][SCRATCH] - in_use[SCRATCH]),
              16'(cap[c][REG] - in_use[REG])};
    endfunction

    function logic [31:0] expected_resident(int c);
      logic [31:0] bits;
      for (int r = 0; r < NUM_RECORDS; r++)
        bits[r] = records[c][r].busy;
      return bits;
    endfunction

    // CU_RESIDENT bits that the model knows
    function logic [31:0] resident_known(int c);
      logic [31:0] bits;
      for (int r = 0; r < NUM_RECORDS; r++)
        bits[r] = !records[c][r].tainted;
      return bits;
    endfunction

    function logic [31:0] expected_sum(int kind, int k, int c, int word);
      logic [63:0] value;
      value = packed_sum(kind, k, c);
      return word == 0 ? value[31:0] : value[63:32];
    endfunction

    // A CHARGE or RELEASE word read in traffic must be a value that the entry held
    // around the read. The bank is charged a few cycles before the launch reaches
    // the pins and released a few after the event, so the read is judged later.
    typedef struct {
      int          kind;
      int          k;
      int          c;
      int          word;
      logic [31:0] data;
      longint      from_time;
      longint      to_time;
    } sum_read_t;

    sum_read_t sum_reads[$];

    function void check_sum_later(int kind, int k, int c, int word, logic [31:0] data, longint from_time,
                                  longint to_time);
      sum_read_t item;
      item.kind = kind;
      item.k = k;
      item.c = c;
      item.word = word;
      item.data = data;
      item.from_time = from_time;
      item.to_time = to_time;
      sum_reads.push_back(item);
    endfunction

    function void check_sum_reads();
      while (sum_reads.size() > 0 && sum_reads[0].to_time + PICK_TO_PINS + 2 < now) begin
        sum_read_t item;
        bit found;
        int n;
        item = sum_reads.pop_front();
        found = 1'b0;
        n = history_time[item.kind][item.k][item.c].size();
        for (int i = 0; i < n; i++) begin
          longint start;
          longint stop;
          logic [63:0] value;
          start = history_time[item.kind][item.k][item.c][i];
          stop = i + 1 < n ? history_time[item.kind][item.k][item.c][i + 1] : now + 1;
          value = history_value[item.kind][item.k][item.c][i];
          if (stop >= item.from_time - EVENT_SETTLE && start <= item.to_time + PICK_TO_PINS &&
              item.data == (item.word == 0 ? value[31:0] : value[63:32]))
            found = 1'b1;
        end
        if (cu_tainted[item.c])
          found = 1'b1;
        if (!found)
          fail($sformatf("%s[%0d][%0d] word %0d read %h in cycles %0d to %0d, a value it never held then",
                         item.kind == CHARGE ? "CHARGE" : "RELEASE", item.k, item.c, item.word, item.data,
                         item.from_time, item.to_time));
      end
    endfunction

    function logic [31:0] expected_ctrl();
      return 32'(ctrl_value);
    endfunction

    function logic [31:0] expected_preempt_count();
      return {16'b0, 8'(answered), 8'(taken)};
    endfunction

  endclass

endpackage
