// Compute-unit array: answers launches with one retire or save-done each
module wrc_cu_array (
  input  logic         fclk,
  input  logic         rst_n,
  input  logic         lc_valid,
  input  logic [4:0]   lc_cu,
  input  logic [4:0]   lc_record,
  input  logic [127:0] lc_desc,
  input  logic         sv_valid,
  output logic         sv_ready,
  input  logic [63:0]  sv_cmd,
  output logic [3:0]   rt_valid,
  output logic [95:0]  rt_event,
  input  logic [3:0]   rt_credit
);
  import wrc_defs_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // sv_ready policies
  localparam int SV_READY = 0;
  localparam int SV_RANDOM = 1;
  localparam int SV_HELD = 2;

  typedef struct {
    bit          gap;
    bit          injected;
    logic [23:0] ev;
  } send_t;

  bit           alive[NUM_CU][NUM_RECORDS];
  logic [127:0] wave[NUM_CU][NUM_RECORDS];
  longint       due[NUM_CU][NUM_RECORDS];
  bit           due_save[NUM_CU][NUM_RECORDS];
  send_t        outbox[NUM_LANES][$];
  int           credits[NUM_LANES];
  longint       now = 0;

  // Loop bounds are variables, because a constant bound lets the simulator
  // unroll the loop at every place that calls the function.
  int num_cu = NUM_CU;
  int num_contexts = NUM_CONTEXTS;
  int num_records = NUM_RECORDS;
  int num_lanes = NUM_LANES;

  // settings
  bit hold = 1'b0;
  logic [NUM_CU-1:0] hold_cu = '0;
  int life_min = 20;
  int life_max = 200;
  int save_delay_min = 1;
  int save_delay_max = 10;
  int sv_mode = SV_READY;
  int sv_ready_percent = 70;
  bit noise = 1'b0;

  // saves that named a wave already retired
  int saves_ignored = 0;

  // injected events not yet sent
  int injected_waiting = 0;

  initial begin
    sv_ready = 1'b0;
    rt_valid = '0;
    rt_event = '0;
    clear();
  end

  function automatic void fail(string reason);
    wrc_bench_util::fail($sformatf("%s (CU array, cycle %0d)", reason, now));
  endfunction

  function automatic void clear();
    for (int c = 0; c < num_cu; c++)
      for (int r = 0; r < num_records; r++) begin
        alive[c][r] = 1'b0;
        wave[c][r] = '0;
        due[c][r] = NEVER;
        due_save[c][r] = 1'b0;
      end
    for (int q = 0; q < num_lanes; q++) begin
      outbox[q].delete();
      credits[q] = 0;
    end
    injected_waiting = 0;
  endfunction

  function automatic longint lifetime(int cu);
    return hold || hold_cu[cu] ? NEVER : now + longint'(wrc_bench_util::random_range(life_min, life_max));
  endfunction

  function automatic void send(int cu, int rec, bit save_done);
    send_t item;
    item.gap = 1'b0;
    item.injected = 1'b0;
    item.ev = make_event(save_done, cu, rec, wave[cu][rec]);
    outbox[cu / CUS_PER_LANE].push_back(item);
    alive[cu][rec] = 1'b0;
    due[cu][rec] = NEVER;
  endfunction

  // test controls
  function automatic void retire(int cu, int rec);
    if (!alive[cu][rec])
      fail($sformatf("retire of CU %0d record %0d, which holds no wave", cu, rec));
    send(cu, rec, 1'b0);
  endfunction

  // an event that the CU array owes nothing for, such as a second one for a wave
  function automatic void inject(logic [23:0] ev, int lane);
    send_t item;
    item.gap = 1'b0;
    item.injected = 1'b1;
    item.ev = ev;
    outbox[lane].push_back(item);
    injected_waiting++;
  endfunction

  // the wave's event has already gone out ahead of its launch
  function automatic void forget(int cu, int rec);
    alive[cu][rec] = 1'b0;
    due[cu][rec] = NEVER;
  endfunction

  function automatic void pause(int lane);
    send_t item;
    item.gap = 1'b1;
    item.injected = 1'b0;
    item.ev = '0;
    outbox[lane].push_back(item);
  endfunction

  function automatic void retire_all();
    for (int c = 0; c < num_cu; c++)
      for (int r = 0; r < num_records; r++)
        if (alive[c][r] && !due_save[c][r])
          due[c][r] = now;
  endfunction

  function automatic void release_hold();
    hold = 1'b0;
    hold_cu = '0;
    for (int c = 0; c < num_cu; c++)
      for (int r = 0; r < num_records; r++)
        if (alive[c][r] && due[c][r] == NEVER)
          due[c][r] = lifetime(c);
  endfunction

  // a wave that retires only when a test says so
  function automatic bit held(int cu, int rec);
    return alive[cu][rec] && !due_save[cu][rec] && due[cu][rec] == NEVER;
  endfunction

  function automatic int first_alive(int cu);
    for (int r = 0; r < num_records; r++)
      if (alive[cu][r])
        return r;
    return -1;
  endfunction

  function automatic int alive_count();
    int n;
    n = 0;
    for (int c = 0; c < num_cu; c++)
      for (int r = 0; r < num_records; r++)
        if (alive[c][r])
          n++;
    return n;
  endfunction

  // events or saves still to come without a test's action
  function automatic bit busy();
    for (int q = 0; q < num_lanes; q++)
      if (outbox[q].size() > 0)
        return 1'b1;
    for (int c = 0; c < num_cu; c++)
      for (int r = 0; r < num_records; r++)
        if (alive[c][r] && due[c][r] != NEVER)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic int outbox_size(int lane);
    return outbox[lane].size();
  endfunction

  // observe the block
  always @(posedge fclk) begin
    now++;
    if (rst_n !== 1'b1) begin
      clear();
    end else begin
      for (int q = 0; q < num_lanes; q++)
        if (rt_credit[q] === 1'b1)
          credits[q]++;

      if (lc_valid === 1'b1) begin
        int c;
        int r;
        c = int'(lc_cu);
        r = int'(lc_record);
        if (c < NUM_CU) begin
          if (alive[c][r])
            fail($sformatf("launch on CU %0d record %0d while a wave runs there", c, r));
          alive[c][r] = 1'b1;
          wave[c][r] = lc_desc;
          due_save[c][r] = 1'b0;
          due[c][r] = lifetime(c);
        end
      end

      // a save for a wave that has already retired is ignored
      if (sv_valid === 1'b1 && sv_ready === 1'b1) begin
        int c;
        int r;
        c = save_cu(sv_cmd);
        r = save_record(sv_cmd);
        if (c < NUM_CU && alive[c][r] && !due_save[c][r]) begin
          due_save[c][r] = 1'b1;
          due[c][r] = now + longint'(wrc_bench_util::random_range(save_delay_min, save_delay_max));
        end else
          saves_ignored++;
      end

      for (int c = 0; c < num_cu; c++)
        for (int r = 0; r < num_records; r++)
          if (alive[c][r] && due[c][r] <= now)
            send(c, r, due_save[c][r]);
    end
  end

  // drive the lanes and sv_ready
  always @(negedge fclk) begin
    for (int q = 0; q < num_lanes; q++) begin
      rt_valid[q] = 1'b0;
      rt_event[24 * q +: 24] = noise ? 24'(wrc_bench_util::random_word()) : 24'b0;
      if (rst_n === 1'b1 && outbox[q].size() > 0) begin
        if (outbox[q][0].gap) begin
          void'(outbox[q].pop_front());
        end else if (credits[q] > 0) begin
          rt_valid[q] = 1'b1;
          rt_event[24 * q +: 24] = outbox[q][0].ev;
          if (outbox[q][0].injected)
            injected_waiting--;
          void'(outbox[q].pop_front());
          credits[q]--;
        end
      end
    end
    case (sv_mode)
      SV_READY: sv_ready = 1'b1;
      SV_RANDOM: sv_ready = wrc_bench_util::random_chance(sv_ready_percent);
      default: sv_ready = 1'b0;
    endcase
  end

endmodule
