// Sizes, packet layouts and register map of the wave residency controller
package wrc_defs_pkg;

  // sizes; the 20-CU derivative's bench is built with WRC20
`ifdef WRC20
  localparam int NUM_CU = 20;
`else
  localparam int NUM_CU = 16;
`endif
  localparam int NUM_CONTEXTS = 16;
  localparam int NUM_RECORDS = 32;
  localparam int QUEUE_DEPTH = 16;
  localparam int NUM_LANES = 4;
  localparam int CUS_PER_LANE = NUM_CU / NUM_LANES;
  localparam int LANE_CREDITS = 8;
  localparam int NUM_BANKS = NUM_CU / 2;
  localparam int NUM_MACROS = 4 + 2 * NUM_LANES + NUM_BANKS;

  // reset capacities
  localparam int RESET_CAP_REG = 128;
  localparam int RESET_CAP_SCRATCH = 64;
  localparam int RESET_CAP_SLOTS = 32;

  // identification
  localparam logic [31:0] ID_VALUE = {16'h5752, 8'h03, 8'(NUM_CU)};
`ifdef WRC20
  localparam logic [31:0] IDCODE_VALUE = 32'h0A77_1001;
`else
  localparam logic [31:0] IDCODE_VALUE = 32'h0A77_0001;
`endif

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_BIST_START = 16'h0008;
  localparam logic [15:0] ADDR_BIST_PASS = 16'h000C;
  localparam logic [15:0] ADDR_PREEMPT_CLEAR = 16'h0010;
  localparam logic [15:0] ADDR_PREEMPT_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_TIME = 16'h0018;
  localparam logic [15:0] ADDR_LAUNCH_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_EVENT_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_EVENT_ERROR = 16'h0024;
  localparam logic [15:0] ADDR_CTRL = 16'h0028;

  // STATUS bits
  localparam int STATUS_BIST_RUNNING = 0;
  localparam int STATUS_BIST_DONE = 1;
  localparam int STATUS_BIST_REFUSED = 2;
  localparam int STATUS_BIST_FAILED = 3;
  localparam int STATUS_REQUEST_ACTIVE = 4;
  localparam int STATUS_BLOCK_ACTIVE = 5;
  localparam int STATUS_SHORTFALL = 6;
  localparam int STATUS_EVENT_ERROR = 7;
  localparam int STATUS_QUIESCENT = 16;
  localparam int STATUS_LAUNCHES_STOPPED = 17;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // TAP BIST_STATUS: the pass bits, then done, running, refused and a 0
  localparam int TAP_STATUS_BITS = NUM_MACROS + 4;
  localparam int TAP_DONE = NUM_MACROS;
  localparam int TAP_RUNNING = NUM_MACROS + 1;
  localparam int TAP_REFUSED = NUM_MACROS + 2;
  typedef logic [TAP_STATUS_BITS-1:0] tap_status_t;

  // The top's own name and where the macros sit below it
`ifdef WRC20
  localparam string CORE_PATH = "wrc_tb.dut.u_core.";
`else
  localparam string CORE_PATH = "wrc_tb.dut.";
`endif

  function automatic logic [15:0] addr_cu_cap(int cu);
    return 16'h0100 + 16'(4 * cu);
  endfunction

  function automatic logic [15:0] addr_cu_free(int cu);
    return 16'h0180 + 16'(4 * cu);
  endfunction

  function automatic logic [15:0] addr_cu_resident(int cu);
    return 16'h0200 + 16'(4 * cu);
  endfunction

  function automatic logic [15:0] addr_charge(int ctx, int cu, int word);
    return 16'h2000 + 16'(256 * ctx) + 16'(8 * cu) + 16'(4 * word);
  endfunction

  function automatic logic [15:0] addr_release(int ctx, int cu, int word);
    return 16'h3000 + 16'(256 * ctx) + 16'(8 * cu) + 16'(4 * word);
  endfunction

  // descriptor fields
  function automatic int desc_context(logic [127:0] desc);
    return int'(desc[3:0]);
  endfunction

  function automatic int desc_priority(logic [127:0] desc);
    return int'(desc[6:4]);
  endfunction

  function automatic int desc_deadline(logic [127:0] desc);
    return int'(desc[23:8]);
  endfunction

  function automatic int desc_reg(logic [127:0] desc);
    return int'(desc[28:24]);
  endfunction

  function automatic int desc_scratch(logic [127:0] desc);
    return int'(desc[32:29]);
  endfunction

  function automatic int desc_slots(logic [127:0] desc);
    return int'(desc[34:33]) + 1;
  endfunction

  function automatic int desc_cost(logic [127:0] desc);
    return int'(desc[42:35]);
  endfunction

  function automatic logic [127:0] make_desc(int ctx, int prio, int deadline, int reg_granules,
                                             int scratch_granules, int slots, int cost,
                                             logic [84:0] payload);
    logic [127:0] desc;
    desc = '0;
    desc[3:0] = 4'(ctx);
    desc[6:4] = 3'(prio);
    desc[7] = payload[0];
    desc[23:8] = 16'(deadline);
    desc[28:24] = 5'(reg_granules);
    desc[32:29] = 4'(scratch_granules);
    desc[34:33] = 2'(slots - 1);
    desc[42:35] = 8'(cost);
    desc[127:43] = payload;
    return desc;
  endfunction

  // preemption request
  function automatic logic [31:0] make_request(int ctx, int prio, int saves, logic [19:0] mask);
    return {mask, 4'(saves), 1'b0, 3'(prio), 4'(ctx)};
  endfunction

  function automatic int request_context(logic [31:0] req);
    return int'(req[3:0]);
  endfunction

  function automatic int request_priority(logic [31:0] req);
    return int'(req[6:4]);
  endfunction

  function automatic int request_saves(logic [31:0] req);
    return int'(req[11:8]);
  endfunction

  function automatic logic [NUM_CU-1:0] request_mask(logic [31:0] req);
    return req[12 +: NUM_CU];
  endfunction

  // CU masks
  function automatic logic [NUM_CU-1:0] cu_bit(int cu);
    logic [NUM_CU-1:0] mask;
    mask = '0;
    mask[cu] = 1'b1;
    return mask;
  endfunction

  function automatic logic [NUM_CU-1:0] lane_cus(int lane);
    logic [NUM_CU-1:0] mask;
    mask = '0;
    for (int c = lane * CUS_PER_LANE; c < (lane + 1) * CUS_PER_LANE; c++)
      mask[c] = 1'b1;
    return mask;
  endfunction

  localparam logic [19:0] ALL_CUS = 20'((64'd1 << NUM_CU) - 1);

  // save command fields
  function automatic int save_cu(logic [63:0] cmd);
    return int'(cmd[4:0]);
  endfunction

  function automatic int save_record(logic [63:0] cmd);
    return int'(cmd[9:5]);
  endfunction

  // retire event
  function automatic logic [23:0] make_event(bit save_done, int cu, int rec, logic [127:0] desc);
    logic [23:0] ev;
    ev[0] = save_done;
    ev[3:1] = 3'(cu % CUS_PER_LANE);
    ev[8:4] = 5'(rec);
    ev[10:9] = desc[34:33];
    ev[14:11] = desc[3:0];
    ev[19:15] = desc[28:24];
    ev[23:20] = desc[32:29];
    return ev;
  endfunction

  // EVENT_ERROR word; the fields read 0 while the flag is 0
  function automatic logic [31:0] event_error_word(bit flag, int lane, int cu, int rec, int ctx, int count);
    logic [31:0] word;
    word = '0;
    word[0] = flag;
    if (flag) begin
      word[2:1] = 2'(lane);
      word[7:3] = 5'(cu);
      word[12:8] = 5'(rec);
      word[19:16] = 4'(ctx);
    end
    word[31:24] = 8'(count);
    return word;
  endfunction

  // event with chosen fields, for a record that holds no wave
  function automatic logic [23:0] make_raw_event(bit save_done, int cu, int rec, int ctx, int reg_granules,
                                                 int scratch_granules, int slots);
    logic [23:0] ev;
    ev[0] = save_done;
    ev[3:1] = 3'(cu % CUS_PER_LANE);
    ev[8:4] = 5'(rec);
    ev[10:9] = 2'(slots - 1);
    ev[14:11] = 4'(ctx);
    ev[19:15] = 5'(reg_granules);
    ev[23:20] = 4'(scratch_granules);
    return ev;
  endfunction

  // Bench helpers are static class methods rather than package functions, so the
  // simulator compiles them once instead of copying them into every caller.
  class wrc_bench_util;

    static int unsigned random_state = 32'h2545_F491;
    static bit failed = 1'b0;

    // The first failure ends the run. Processes that go on within the same time
    // step stay silent, so the report names the first fault only.
    static function void fail(string reason);
      if (failed)
        return;
      failed = 1'b1;
      $display("BENCH FAIL: %s", reason);
      $finish;
    endfunction

    static function void random_seed(int unsigned seed);
      random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (random_state == 0)
        random_state = 32'h2545_F491;
    endfunction

    static function int unsigned random_word();
      int unsigned x;
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      return x;
    endfunction

    static function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    static function bit random_chance(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    // random deadline, save cost and payload
    static function logic [127:0] descriptor(int ctx, int prio, int reg_granules, int scratch_granules,
                                             int slots);
      logic [95:0] payload;
      payload = {random_word(), random_word(), random_word()};
      return make_desc(ctx, prio, random_range(0, 65535), reg_granules, scratch_granules, slots,
                       random_range(0, 255), payload[84:0]);
    endfunction

    // memory BIST numbering, paths below the bench top
    static function string macro_path(int macro);
      string path;
      if (macro < 2)
        path = $sformatf("u_intake.u_ram_low%0d", macro);
      else if (macro < 4)
        path = $sformatf("u_intake.u_ram_high%0d", macro - 2);
      else if (macro < 8)
        path = $sformatf("u_tracker.g_charge[%0d].u_ram", macro - 4);
      else if (macro < 12)
        path = $sformatf("g_lane[%0d].u_lane.u_ram", macro - 8);
      else
        path = $sformatf("u_wave_table.g_bank[%0d].u_ram", macro - 12);
      return {CORE_PATH, path, ".u_macro"};
    endfunction

    static function string letters_and_digits(string text);
      string kept;
      kept = "";
      for (int i = 0; i < text.len(); i++) begin
        byte ch;
        ch = text[i];
        if ((ch >= "a" && ch <= "z") || (ch >= "A" && ch <= "Z") || (ch >= "0" && ch <= "9"))
          kept = {kept, string'(ch)};
      end
      return kept;
    endfunction

    static function bit contains(string text, string part);
      if (part.len() == 0)
        return 1'b0;
      for (int i = 0; i + part.len() <= text.len(); i++)
        if (text.substr(i, i + part.len() - 1) == part)
          return 1'b1;
      return 1'b0;
    endfunction

    // macros that a +sram_fault=NAME plants a fault in
    static function logic [NUM_MACROS-1:0] fault_mask(string name);
      logic [NUM_MACROS-1:0] mask;
      string key;
      mask = '0;
      key = letters_and_digits(name);
      for (int m = 0; m < NUM_MACROS; m++)
        if (contains(letters_and_digits(macro_path(m)), key))
          mask[m] = 1'b1;
      return mask;
    endfunction

  endclass

endpackage
