// Top-level testbench of the wave residency controller
`timescale 1ns/1ps
module wrc_tb;
  import wrc_defs_pkg::*;
  import wrc_model_pkg::*;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [31:0] RESET_CAP = {10'b0, 6'(RESET_CAP_SLOTS), 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)};
  localparam int SV_READY = 0;
  localparam int SV_RANDOM = 1;
  localparam int SV_HELD = 2;
  localparam longint IDLE_AFTER = 140;

  // scan chains, and the ID that the specification gives for the build
`ifdef WRC20
  localparam int SCAN_CHAINS = 52;
  localparam logic [31:0] ID_SPECIFIED = 32'h5752_0314;
`else
  localparam int SCAN_CHAINS = 48;
  localparam logic [31:0] ID_SPECIFIED = 32'h5752_0310;
`endif

  // clocks and resets
  real period_ns = 1.066667;
  logic fclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;

  // Power-on reset: rst_n falls before the first fclk edge, so the design sees
  // the assertion as an edge in every simulator
  initial #(1ps) rst_n = 1'b0;

  // block ports
  logic         ld_valid;
  logic         ld_ready;
  logic [127:0] ld_desc;
  logic         pq_valid;
  logic         pq_ready;
  logic [31:0]  pq_req;
  logic         lc_valid;
  logic [4:0]   lc_cu;
  logic [4:0]   lc_record;
  logic [127:0] lc_desc;
  logic         sv_valid;
  logic         sv_ready;
  logic [63:0]  sv_cmd;
  logic [3:0]   rt_valid;
  logic [95:0]  rt_event;
  logic [3:0]   rt_credit;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_trst_n;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Loop bounds are variables, because a constant bound lets the simulator
  // unroll the loop at every place that calls the function.
  int num_cu = NUM_CU;
  int num_contexts = NUM_CONTEXTS;
  int num_records = NUM_RECORDS;
  int num_lanes = NUM_LANES;

  // bench state
  wrc_model model = new();
  longint cycle = 0;
  string test = "";
  int seed = 1;
  string fault_name = "";

  // design under test
`ifdef WRC20
  wrc20 dut (
`else
  wrc dut (
`endif
    .fclk, .rst_n,
    .ld_valid, .ld_ready, .ld_desc,
    .pq_valid, .pq_ready, .pq_req,
    .lc_valid, .lc_cu, .lc_record, .lc_desc,
    .sv_valid, .sv_ready, .sv_cmd,
    .rt_valid, .rt_event, .rt_credit,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst, .ahb_hprot,
    .ahb_hwdata, .ahb_hready, .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .tck, .tap_tms, .tap_tdi, .tap_trst_n, .tap_tdo,
    .scan_en, .scan_in, .scan_out
  );

  wrc_ld_source u_source (
    .fclk, .rst_n, .ld_valid, .ld_ready, .ld_desc
  );

  wrc_pq_source u_request (
    .fclk, .rst_n, .pq_valid, .pq_ready, .pq_req
  );

  wrc_cu_array u_cu (
    .fclk, .rst_n,
    .lc_valid, .lc_cu, .lc_record, .lc_desc,
    .sv_valid, .sv_ready, .sv_cmd,
    .rt_valid, .rt_event, .rt_credit
  );

  wrc_ahb_manager u_ahb (
    .fclk, .rst_n, .cycle,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst, .ahb_hprot,
    .ahb_hwdata, .ahb_hready, .ahb_hreadyout, .ahb_hresp, .ahb_hrdata
  );

  wrc_tap_driver u_tap (
    .tck, .tap_tms, .tap_tdi, .tap_trst_n, .tap_tdo
  );

  // fclk from +period_ns
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(high_ns * 1ns);
      fclk = 1'b1;
      #((period_ns - high_ns) * 1ns);
      fclk = 1'b0;
      /* verilator lint_on ZERODLY */
    end
  end

  // tck at 50 MHz, started off any fclk edge
  initial begin
    #(7.3ns);
    forever #(10ns) tck = ~tck;
  end

  function automatic void fail(string reason);
    model.fail(reason);
  endfunction

  function automatic void check(bit ok, string reason);
    if (!ok)
      fail(reason);
  endfunction

  // monitor

  bit in_reset = 1'b1;
  int reset_edges = 0;
  bit checks_on = 1'b0;
  bit awaiting_first = 1'b1;
  longint release_edge = 0;
  int first_accept_cycles = 0;
  int worst_first_accept = 0;
  bit sv_seen = 1'b0;
  logic [63:0] sv_held = '0;
  bit bist_active = 1'b0;
  bit bist_watch = 1'b0;
  longint ready_edges[$];
  bit log_on = 1'b0;
  longint launch_edges[$];
  longint lane_edges[NUM_LANES][$];
  bit bus_data = 1'b0;
  bit bus_write = 1'b0;
  logic [15:0] bus_addr = '0;
  longint bus_addr_edge = 0;
  longint first_accept_edge = 0;
  longint last_activity = 0;
  bit idle_edge = 1'b0;
  longint rises_seen = 0;
  longint record_launch_edge[NUM_CU][NUM_RECORDS];
  longint cu_event_edge[NUM_CU];
  longint save_taken_edge = 0;

  // edges of the transfers while a pause run traces them
  bit trace_on = 1'b0;
  longint trace_accept_edges[$];
  logic [127:0] trace_accept_descs[$];
  longint trace_wait_edges[$];
  longint trace_launch_edges[$];
  logic [127:0] trace_launch_descs[$];
  longint trace_pq_ready_edges[$];
  longint trace_ld_low_edges[$];

  // The handshake outputs must be 0 from the first edge that comes 2 ns
  // after rst_n falls; the run reports the latest edge that it saw them 0.
  realtime reset_fall = 0;
  bit outputs_cleared = 1'b0;
  int latest_clear_edge = 0;

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    outputs_cleared = 1'b0;
  end

  always @(posedge fclk) begin
    bit bus_active;
    bus_active = bus_data || (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1);
    model.now = model.now + 1;
    cycle <= model.now;
    if (rst_n !== 1'b1) begin
      if (reset_edges == 0)
        model.reset();
      reset_edges++;
      in_reset = 1'b1;
      awaiting_first = 1'b1;
      sv_seen = 1'b0;
      bus_data = 1'b0;
      if (reset_edges >= 2)
        checks_on = 1'b1;
      if ({ld_ready, pq_ready, lc_valid, sv_valid, rt_credit, ahb_hreadyout} === '0) begin
        if (!outputs_cleared && reset_edges > latest_clear_edge)
          latest_clear_edge = reset_edges;
        outputs_cleared = 1'b1;
      end else if ($realtime - reset_fall >= 2ns)
        fail($sformatf("a handshake output is not 0 at edge %0d after rst_n fell: ld_ready %b, pq_ready %b, lc_valid %b, sv_valid %b, rt_credit %b, ahb_hreadyout %b",
                       reset_edges, ld_ready, pq_ready, lc_valid, sv_valid, rt_credit, ahb_hreadyout));
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = model.now - 1;
        reset_edges = 0;
      end
      if (checks_on)
        observe();
    end

    // Edges from IDLE_AFTER cycles after the last activity on. The bank clear
    // after reset and a BIST run count as activity until the bench sees them end.
    if (rst_n !== 1'b1 || awaiting_first || bist_active || bus_active || port_activity())
      last_activity = model.now;
    idle_edge = model.now - last_activity >= IDLE_AFTER;
  end

  // macro clocks while idle
  always @(negedge fclk) begin
    longint rises;
    rises = wrc_macro_clocks::rises;
    if (idle_edge && rises != rises_seen)
      fail($sformatf("%s rose while the block was idle, %0d cycles after its last activity in cycle %0d",
                     wrc_macro_clocks::last_pin, model.now - last_activity, last_activity));
    rises_seen = rises;
  end

  // A descriptor held off by ld_ready counts as activity too. The interface
  // names only transfers, but the block keeps a queue macro clocked while a
  // descriptor waits in the port register for room in a full queue.
  function automatic bit port_activity();
    return ld_valid === 1'b1 || (pq_valid === 1'b1 && pq_ready === 1'b1) ||
           (sv_valid === 1'b1 && sv_ready === 1'b1) || rt_valid !== 4'b0 || lc_valid !== 1'b0;
  endfunction

  function automatic void observe();
    // outputs at rest
    if ($isunknown({ld_ready, pq_ready, lc_valid, sv_valid, rt_credit, ahb_hreadyout, ahb_hresp, tap_tdo}))
      fail("a control output is unknown after reset");
    if (lc_valid && $isunknown({lc_cu, lc_record, lc_desc}))
      fail("launch command with unknown bits");
    if (sv_valid && $isunknown(sv_cmd))
      fail("save command with unknown bits");
    if (!lc_valid && {lc_cu, lc_record, lc_desc} !== '0)
      fail("lc_ bus is not 0 while lc_valid is low");
    if (!sv_valid && sv_cmd !== '0)
      fail("sv_cmd is not 0 while sv_valid is low");
    if (ahb_hresp !== 1'b0)
      fail("ahb_hresp is not OKAY");
    if (!u_ahb.data_phase_read && ahb_hrdata !== '0)
      fail("ahb_hrdata is not 0 outside a read data phase");

    // first acceptance after a reset
    if (awaiting_first && (ld_ready || pq_ready || rt_credit != 0)) begin
      first_accept_cycles = int'(model.now - 1 - release_edge);
      first_accept_edge = model.now;
      if (!(ld_ready && pq_ready && rt_credit == 4'hF))
        fail($sformatf("ld_ready %b, pq_ready %b and rt_credit %b do not first rise together",
                       ld_ready, pq_ready, rt_credit));
      if (first_accept_cycles > 140)
        fail($sformatf("first acceptance %0d cycles after rst_n rose", first_accept_cycles));
      if (first_accept_cycles > worst_first_accept)
        worst_first_accept = first_accept_cycles;
      awaiting_first = 1'b0;
    end
    if (bist_watch && (ld_ready || pq_ready || rt_credit != 0))
      ready_edges.push_back(model.now);

    // transfers of this edge
    if (trace_on) begin
      if (lc_valid) begin
        trace_launch_edges.push_back(model.now);
        trace_launch_descs.push_back(lc_desc);
      end
      if (ld_valid && ld_ready) begin
        trace_accept_edges.push_back(model.now);
        trace_accept_descs.push_back(ld_desc);
      end
      if (ld_valid && !ld_ready)
        trace_wait_edges.push_back(model.now);
      if (pq_ready)
        trace_pq_ready_edges.push_back(model.now);
      if (!ld_ready)
        trace_ld_low_edges.push_back(model.now);
    end
    if (lc_valid) begin
      model.on_launch(int'(lc_cu), int'(lc_record), lc_desc);
      if (lc_cu < NUM_CU)
        record_launch_edge[lc_cu][lc_record] = model.now;
      if (log_on)
        launch_edges.push_back(model.now);
    end
    if (sv_valid) begin
      if (!sv_seen) begin
        model.on_save_formed(sv_cmd);
        sv_seen = 1'b1;
        sv_held = sv_cmd;
      end else if (sv_cmd !== sv_held)
        fail("sv_cmd changed while it waited for sv_ready");
      if (sv_ready) begin
        model.on_save_taken(sv_cmd);
        sv_seen = 1'b0;
        save_taken_edge = model.now;
      end
    end else if (sv_seen)
      fail("sv_valid fell before the save command was taken");
    for (int q = 0; q < num_lanes; q++)
      if (rt_credit[q])
        model.on_credit(q);
    for (int q = 0; q < num_lanes; q++)
      if (rt_valid[q]) begin
        model.on_event(q, rt_event[24 * q +: 24]);
        if (rt_event[24 * q + 1 +: 3] < CUS_PER_LANE)
          cu_event_edge[q * CUS_PER_LANE + int'(rt_event[24 * q + 1 +: 3])] = model.now;
        if (log_on)
          lane_edges[q].push_back(model.now);
      end
    if (ld_valid && ld_ready)
      model.on_accept(ld_desc);

    // register writes complete at the end of their data phase
    if (bus_data && ahb_hready) begin
      if (bus_write)
        model.on_register_write(bus_addr, ahb_hwdata, bus_addr_edge);
      else
        model.on_register_read(bus_addr, ahb_hrdata, bus_addr_edge);
      bus_data = 1'b0;
    end
    if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      bus_data = 1'b1;
      bus_write = ahb_hwrite;
      bus_addr = ahb_haddr;
      bus_addr_edge = model.now;
      if (!ahb_hwrite && ahb_haddr[15:12] == 4'h3)
        model.on_release_read(int'(ahb_haddr[7:3]));
    end

    model.tick(pq_ready, sv_valid, bist_active);
    if (pq_valid && pq_ready)
      model.on_request(pq_req);
  endfunction

  // watchdog
  initial begin
    int limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    repeat (limit) @(posedge fclk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, limit));
  end

  // The reset that the runs drive goes through a module task, and requests
  // through their own source module, like descriptors. A write from a run
  // straight to an input did not wake the design's continuous assignments in
  // the simulator that signs off.
  task automatic drive_reset(input logic value);
    rst_n = value;
  endtask

  // The runs and their helpers are class methods, which the simulator compiles
  // once each instead of copying them into every caller.
  class wrc_runs;

    bit ahb_claimed = 1'b0;
    bit request_claimed = 1'b0;

    task cycles(int n);
      repeat (n) @(negedge fclk);
    endtask

    function logic [127:0] descriptor(int ctx, int prio, int reg_granules, int scratch_granules,
                                                int slots);
      return wrc_bench_util::descriptor(ctx, prio, reg_granules, scratch_granules, slots);
    endfunction

    function logic [127:0] small_descriptor(int ctx, int prio);
      return descriptor(ctx, prio, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), 1);
    endfunction

    function void push(logic [127:0] desc);
      u_source.push(desc);
    endfunction

    task wait_launched(int limit, string what);
      int n;
      n = 0;
      while (u_source.backlog() > 0 || model.queued_total() > 0) begin
        @(negedge fclk);
        n++;
        if (n > limit)
          fail($sformatf("%s: %0d descriptors still wait after %0d cycles", what,
                         u_source.backlog() + model.queued_total(), limit));
      end
    endtask

    task wait_launches(longint count, int limit, string what);
      int n;
      n = 0;
      while (model.launch_count < count) begin
        @(negedge fclk);
        n++;
        if (n > limit)
          fail($sformatf("%s: no launch within %0d cycles", what, limit));
      end
    endtask

    task wait_events(longint count, int limit, string what);
      int n;
      n = 0;
      while (model.event_count < count) begin
        @(negedge fclk);
        n++;
        if (n > limit)
          fail($sformatf("%s: event not sent within %0d cycles", what, limit));
      end
    endtask

    task wait_quiet(int limit, string what);
      int n;
      n = 0;
      while (u_source.backlog() > 0 || model.queued_total() > 0 || u_cu.busy() || sv_valid === 1'b1 ||
             model.request_active() || u_ahb.running) begin
        @(negedge fclk);
        n++;
        if (n > limit)
          fail($sformatf("%s: still busy after %0d cycles (queued %0d, request %0b, save %0b)", what, limit,
                         model.queued_total(), model.request_active(), sv_valid));
      end
      cycles(60);
    endtask

    task drain(string what);
      u_cu.sv_mode = SV_READY;
      u_cu.release_hold();
      u_cu.retire_all();
      wait_quiet(20000, what);
      u_cu.retire_all();
      wait_quiet(2000, what);
    endtask

    task reg_read(input logic [15:0] addr, output logic [31:0] data);
      u_ahb.read(addr, data);
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data);
      u_ahb.write(addr, data);
    endtask

    task check_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
    endtask

    task calibrate_time();
      logic [31:0] data;
      reg_read(ADDR_TIME, data);
      model.set_time(u_ahb.result_edges[0], data[15:0]);
    endtask

    // Wait until the model has judged every event and EVENT_ERROR has settled.
    // The loop takes at least one edge, so that an event sent at this falling
    // edge reaches the model first.
    task settle_errors(string what);
      int n;
      n = 0;
      do begin
        @(negedge fclk);
        n++;
        if (n > 2000)
          fail($sformatf("%s: events still unjudged after %0d cycles", what, n));
      end while (u_cu.injected_waiting > 0 || !model.errors_settled());
    endtask

    // EVENT_ERROR and STATUS read back to back, against a value and the model
    task expect_event_error(logic [31:0] value, string what);
      logic [31:0] predicted;
      bit exact;
      settle_errors(what);
      u_ahb.add(NONSEQ, 1'b0, ADDR_EVENT_ERROR, '0);
      u_ahb.add(NONSEQ, 1'b0, ADDR_STATUS, '0);
      u_ahb.run();
      if (u_ahb.results[0] !== value)
        fail($sformatf("%s: EVENT_ERROR reads %h, expected %h", what, u_ahb.results[0], value));
      if (u_ahb.results[1][STATUS_EVENT_ERROR] !== value[0])
        fail($sformatf("%s: STATUS reads %h, bit 7 is not the error flag %0d", what, u_ahb.results[1], value[0]));
      model.event_error_at(u_ahb.address_edges[0], predicted, exact);
      if (!exact || predicted !== value)
        fail($sformatf("%s: the model has EVENT_ERROR %h%s, the test expects %h", what, predicted,
                       exact ? "" : " (not exact)", value));
    endtask

    task expect_no_event_error(string what);
      expect_event_error('0, what);
    endtask

    // EVENT_ERROR at the end of every run, 0 where only correct events were sent
    task final_event_error(string what);
      logic [31:0] predicted;
      bit exact;
      settle_errors(what);
      u_ahb.add(NONSEQ, 1'b0, ADDR_EVENT_ERROR, '0);
      u_ahb.add(NONSEQ, 1'b0, ADDR_STATUS, '0);
      u_ahb.run();
      model.event_error_at(u_ahb.address_edges[0], predicted, exact);
      if (!model.allow_errors && (!exact || predicted !== '0))
        fail($sformatf("%s: the model has EVENT_ERROR %h after correct events only", what, predicted));
      if (!exact)
        fail($sformatf("%s: the model does not know EVENT_ERROR at the end", what));
      if (u_ahb.results[0] !== predicted || u_ahb.results[1][STATUS_EVENT_ERROR] !== predicted[0])
        fail($sformatf("%s: EVENT_ERROR reads %h and STATUS %h at the end, expected %h", what, u_ahb.results[0],
                       u_ahb.results[1], predicted));
      $display("bench: %s ends with EVENT_ERROR %h", what, u_ahb.results[0]);
    endtask

    // pipelined reads of everything the model knows exactly
    task verify(string what);
      logic [15:0] addr[$];
      logic [31:0] expected[$];
      logic [31:0] mask[$];
      string name[$];
      bit quiescent;
      int status_index;

      settle_errors(what);
      for (int c = 0; c < num_cu; c++) begin
        addr.push_back(addr_cu_cap(c));
        expected.push_back(model.expected_cap(c));
        mask.push_back('1);
        name.push_back($sformatf("CU_CAP[%0d]", c));
        addr.push_back(addr_cu_free(c));
        expected.push_back(model.expected_free(c));
        mask.push_back(model.cu_tainted[c] ? 32'h0 : 32'hFFFF_FFFF);
        name.push_back($sformatf("CU_FREE[%0d]", c));
        addr.push_back(addr_cu_resident(c));
        expected.push_back(model.expected_resident(c));
        mask.push_back(model.resident_known(c));
        name.push_back($sformatf("CU_RESIDENT[%0d]", c));
      end
      for (int k = 0; k < num_contexts; k++)
        for (int c = 0; c < num_cu; c++)
          if (model.touched[k][c] && !model.cu_tainted[c])
            for (int word = 0; word < 2; word++) begin
              addr.push_back(addr_charge(k, c, word));
              expected.push_back(model.expected_sum(CHARGE, k, c, word));
              mask.push_back('1);
              name.push_back($sformatf("CHARGE[%0d][%0d] word %0d", k, c, word));
              addr.push_back(addr_release(k, c, word));
              expected.push_back(model.expected_sum(RELEASE, k, c, word));
              mask.push_back('1);
              name.push_back($sformatf("RELEASE[%0d][%0d] word %0d", k, c, word));
            end
      addr.push_back(ADDR_LAUNCH_COUNT);
      expected.push_back(32'(model.launch_count));
      mask.push_back('1);
      name.push_back("LAUNCH_COUNT");
      addr.push_back(ADDR_EVENT_COUNT);
      expected.push_back(32'(model.event_count));
      mask.push_back('1);
      name.push_back("EVENT_COUNT");
      addr.push_back(ADDR_CTRL);
      expected.push_back(model.expected_ctrl());
      mask.push_back('1);
      name.push_back("CTRL");
      quiescent = model.resident_total() == 0 && model.queued_total() == 0 && !model.request_active();
      status_index = addr.size();
      addr.push_back(ADDR_STATUS);
      expected.push_back(32'(quiescent) << STATUS_QUIESCENT);
      mask.push_back(model.request_active() ? 32'h0001_0001 : 32'h0001_0031);
      name.push_back("STATUS");
      addr.push_back(ADDR_EVENT_ERROR);
      expected.push_back('0);
      mask.push_back('0);
      name.push_back("EVENT_ERROR");

      for (int i = 0; i < addr.size(); i++)
        u_ahb.add(NONSEQ, 1'b0, addr[i], '0);
      u_ahb.run();

      // EVENT_ERROR and STATUS bit 7 as the model has them at the read
      for (int i = status_index; i < status_index + 2; i++) begin
        logic [31:0] error_word;
        bit exact;
        model.event_error_at(u_ahb.address_edges[i], error_word, exact);
        if (exact) begin
          expected[i] = i == status_index ? expected[i] | (32'(error_word[0]) << STATUS_EVENT_ERROR) : error_word;
          mask[i] = i == status_index ? mask[i] | (32'h1 << STATUS_EVENT_ERROR) : 32'hFFFF_FFFF;
        end
      end
      for (int i = 0; i < addr.size(); i++)
        if ((u_ahb.results[i] & mask[i]) !== (expected[i] & mask[i]))
          fail($sformatf("%s: %s reads %h, the model has %h", what, name[i], u_ahb.results[i], expected[i]));
      for (int q = 0; q < num_lanes; q++)
        if (model.credits[q] != LANE_CREDITS)
          fail($sformatf("%s: lane %0d holds %0d credits at rest, not %0d", what, q, model.credits[q],
                         LANE_CREDITS));
      $display("bench: %s checked (%0d registers, %0d launches, %0d events)", what, addr.size(),
               model.launch_count, model.event_count);
    endtask

    task write_caps(logic [NUM_CU-1:0] select, logic [31:0] value);
      for (int c = 0; c < num_cu; c++)
        if (select[c])
          u_ahb.add(NONSEQ, 1'b1, addr_cu_cap(c), value);
      u_ahb.run();
    endtask

    // only the CUs in the mask keep their slots
    task restrict_cus(logic [NUM_CU-1:0] keep);
      write_caps(~keep, {10'b0, 6'd0, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      write_caps(keep, RESET_CAP);
    endtask

    task restore_caps();
      write_caps('1, RESET_CAP);
    endtask

    // request on the pq_ port; returns the handshake edge
    task request(input int ctx, input int prio, input int saves, input logic [19:0] mask,
                           output longint handshake);
      int n;
      int target;
      target = u_request.taken_count + 1;
      u_request.push(make_request(ctx, prio, saves, mask));
      n = 0;
      while (u_request.taken_count < target) begin
        @(negedge fclk);
        n++;
        if (n > 3000)
          fail("pq_ready stayed low for 3000 cycles");
      end
      handshake = model.now;
    endtask

    task wait_lifted(int limit, string what);
      int n;
      n = 0;
      while (model.request_active()) begin
        @(negedge fclk);
        n++;
        if (n > limit)
          fail($sformatf("%s: the block did not lift within %0d cycles", what, limit));
      end
    endtask

    task wait_save(int limit, string what);
      int n;
      n = 0;
      while (model.formed == 0) begin
        @(negedge fclk);
        n++;
        if (n > limit)
          fail($sformatf("%s: no save command within %0d cycles", what, limit));
      end
    endtask

    // TAP accesses
    task tap_instruction(logic [3:0] ir);
      logic [3:0] captured;
      u_tap.scan_ir(ir, captured);
      if (captured !== 4'b0001)
        fail($sformatf("TAP instruction register captured %b, not 0001", captured));
    endtask

    task tap_idcode();
      logic [63:0] data;
      tap_instruction(IR_IDCODE);
      u_tap.scan_dr(32, '0, data);
      if (data[31:0] !== IDCODE_VALUE)
        fail($sformatf("TAP IDCODE reads %h", data[31:0]));
    endtask

    task tap_status(output tap_status_t status);
      logic [63:0] data;
      tap_instruction(IR_BIST_STATUS);
      u_tap.scan_dr(TAP_STATUS_BITS, '0, data);
      status = data[TAP_STATUS_BITS-1:0];
      if (status[TAP_STATUS_BITS-1] !== 1'b0)
        fail($sformatf("TAP BIST_STATUS bit %0d is not 0", TAP_STATUS_BITS - 1));
    endtask

    // Ones shifted in come out after exactly the register's length
    task tap_status_length();
      logic [63:0] data;
      tap_instruction(IR_BIST_STATUS);
      u_tap.scan_dr(TAP_STATUS_BITS + 8, '1, data);
      if (data[TAP_STATUS_BITS +: 8] !== 8'hFF || data[TAP_STATUS_BITS-1] !== 1'b0)
        fail($sformatf("TAP BIST_STATUS is not %0d bits long: %0d bits shifted out read %h", TAP_STATUS_BITS,
                       TAP_STATUS_BITS + 8, data[TAP_STATUS_BITS + 7:0]));
    endtask

    task tap_start(bit value);
      logic [63:0] data;
      tap_instruction(IR_BIST_START);
      u_tap.scan_dr(1, 64'(value), data);
    endtask

    // after tap_trst_n, IDCODE is selected
    task tap_idcode_after_reset();
      logic out;
      logic [63:0] data;
      u_tap.step(1'b0, 1'b0, out);
      u_tap.scan_dr(32, '0, data);
      if (data[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE after tap_trst_n reads %h", data[31:0]));
    endtask

    task wait_accepting();
      int n;
      n = 0;
      while (awaiting_first || rst_n !== 1'b1) begin
        @(negedge fclk);
        n++;
        if (n > 400)
          fail("no port accepts a transfer 400 cycles after reset");
      end
    endtask

    // The TAP's flops take their reset on tck edges. rst_n is held until two
    // have passed under tap_trst_n, so that from a random start the fclk side
    // never sees a TAP request left over from before the reset.
    task power_up();
      drive_reset(1'b0);
      cycles(8);
      repeat (2) @(posedge tck);
      @(negedge fclk);
      drive_reset(1'b1);
      wait_accepting();
      calibrate_time();
    endtask

    // memory BIST started over AHB-Lite, polled over AHB-Lite
    task bist_over_ahb(output int taken);
      logic [31:0] status;
      longint start;
      longint first_running;
      longint last_running;
      longint done_edge;
      first_running = 0;
      last_running = 0;
      bist_active = 1'b1;
      bist_watch = 1'b1;
      ready_edges.delete();
      reg_write(ADDR_BIST_START, 32'h1);
      start = u_ahb.result_edges[0];
      forever begin
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_BIST_RUNNING]) begin
          if (first_running == 0)
            first_running = u_ahb.result_edges[0];
          last_running = u_ahb.result_edges[0];
        end
        if (status[STATUS_BIST_DONE])
          break;
        if (status[STATUS_BIST_REFUSED])
          fail("BIST start refused on a quiescent block");
        if (model.now - start > 6000)
          fail("BIST not done 6000 cycles after its start");
      end
      done_edge = u_ahb.result_edges[0];
      bist_watch = 1'b0;
      if (first_running == 0)
        fail("STATUS never showed BIST running");
      if (status[STATUS_BIST_RUNNING])
        fail("STATUS shows BIST running and done together");
      foreach (ready_edges[i])
        if (ready_edges[i] > first_running + 2 && ready_edges[i] < last_running - 2)
          fail("ld_ready, pq_ready or a credit was high during BIST");
      taken = int'(done_edge - start);
      bist_active = 1'b0;
      model.bist_done();
    endtask

    task check_bist_result(logic [NUM_MACROS-1:0] expected_pass, string what);
      tap_status_t status;
      check_read(ADDR_BIST_PASS, 32'(expected_pass), '1, {what, ": BIST_PASS"});
      check_read(ADDR_STATUS, (32'(expected_pass != '1) << STATUS_BIST_FAILED) | (32'h1 << STATUS_BIST_DONE),
                 32'h0000_008F, {what, ": STATUS after BIST"});
      tap_status(status);
      if (status[NUM_MACROS-1:0] !== expected_pass || status[TAP_DONE] !== 1'b1 || status[TAP_RUNNING] !== 1'b0 ||
          status[TAP_REFUSED] !== 1'b0)
        fail($sformatf("%s: TAP BIST_STATUS reads %h, expected pass %h and done", what, status, expected_pass));
    endtask

    // settings that tests change, back to their initial values
    function void defaults();
      u_source.gap_percent = 0;
      u_source.noise = 1'b0;
      u_cu.hold = 1'b0;
      u_cu.hold_cu = '0;
      u_cu.life_min = 20;
      u_cu.life_max = 200;
      u_cu.save_delay_min = 1;
      u_cu.save_delay_max = 10;
      u_cu.sv_mode = SV_READY;
      u_cu.noise = 1'b0;
      model.allow_errors = 1'b0;
    endfunction

    // runs

    function real rate(int count, longint first, longint last);
      if (last <= first)
        return 0.0;
      return real'(count) / real'(last - first + 1);
    endfunction

    task test_workload();
      real launch_rate;
      real retire_rate;
      longint handshake;
      launch_rate = 100.0;
      retire_rate = 100.0;
      u_source.noise = 1'b1;
      u_cu.noise = 1'b1;

      // fill, then drain at four events a cycle
      for (int round = 0; round < 3; round++) begin
        longint start;
        longint first;
        longint last;
        int count;
        int fill;
        fill = 448 - 16 * round;
        u_cu.hold = 1'b1;
        launch_edges.delete();
        log_on = 1'b1;
        start = model.launch_count;
        for (int i = 0; i < fill; i++) begin
          int ctx;
          ctx = wrc_bench_util::random_range(0, 11);
          push(descriptor(ctx, 1 + ctx % 6, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), wrc_bench_util::random_chance(10) ? 2 : 1));
        end
        wait_launches(start + longint'(fill), 4 * fill, "workload fill");
        for (int c = 0; c < num_cu; c++)
          check(u_cu.first_alive(c) >= 0, $sformatf("workload fill: no wave on CU %0d", c));
        first = launch_edges[32];
        last = launch_edges[fill - 33];
        if (rate(fill - 64, first, last) < launch_rate)
          launch_rate = rate(fill - 64, first, last);
        log_on = 1'b0;
        cycles(20);

        for (int q = 0; q < num_lanes; q++)
          lane_edges[q].delete();
        log_on = 1'b1;
        u_cu.retire_all();
        while (u_cu.outbox_size(0) + u_cu.outbox_size(1) + u_cu.outbox_size(2) + u_cu.outbox_size(3) == 0)
          @(negedge fclk);
        cycles(12);
        while (u_cu.outbox_size(0) > 0 && u_cu.outbox_size(1) > 0 && u_cu.outbox_size(2) > 0 &&
               u_cu.outbox_size(3) > 0)
          @(negedge fclk);
        last = model.now;
        first = lane_edges[0][0] + 8;
        count = 0;
        for (int q = 0; q < num_lanes; q++)
          for (int i = 0; i < lane_edges[q].size(); i++)
            if (lane_edges[q][i] >= first && lane_edges[q][i] <= last)
              count++;
        if (rate(count, first, last) < retire_rate)
          retire_rate = rate(count, first, last);
        wait_quiet(4000, "workload drain");
        log_on = 1'b0;
        verify($sformatf("workload round %0d", round));
      end

      // mixed traffic with a preemption
      u_cu.hold = 1'b0;
      u_cu.life_min = 150;
      u_cu.life_max = 450;
      u_cu.sv_mode = SV_RANDOM;
      for (int i = 0; i < 1500; i++) begin
        int ctx;
        ctx = wrc_bench_util::random_range(0, 11);
        push(descriptor(ctx, 1 + ctx % 6, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), wrc_bench_util::random_chance(10) ? 2 : 1));
      end
      // The full-load window for power: launches near one a cycle with as
      // many retires, once the resident waves have reached their steady count
      cycles(400);
      $display("FIGURE full_load_start_ns %0d", longint'($realtime / 1ns));
      cycles(300);
      for (int i = 0; i < 4; i++)
        push(small_descriptor(15, 7));
      request(15, 7, 6, ALL_CUS, handshake);
      wait_launched(8000, "workload mixed");
      $display("FIGURE full_load_end_ns %0d", longint'($realtime / 1ns));
      drain("workload mixed");
      verify("workload mixed");

      $display("FIGURE launches_per_cycle %0.3f", launch_rate);
      $display("FIGURE retires_per_cycle %0.3f", retire_rate);
      check(launch_rate >= 1.0, $sformatf("launch rate %0.3f is below one per cycle", launch_rate));
      check(retire_rate >= 4.0, $sformatf("retire rate %0.3f is below four per cycle", retire_rate));
    endtask

    // Macro clock rises from IDLE_AFTER cycles after a given edge, over a window
    task count_idle_rises(longint after, int length, output longint rises);
      longint first;
      while (model.now < after + IDLE_AFTER - 1)
        @(negedge fclk);
      first = wrc_macro_clocks::rises;
      cycles(length);
      rises = wrc_macro_clocks::rises - first;
    endtask

    task test_idle();
      longint handshake;
      longint rises;
      int waiting;
      logic [31:0] data;
      u_cu.hold = 1'b1;

      // every record of every CU resident
      for (int i = 0; i < NUM_CU * NUM_RECORDS; i++)
        push(descriptor(i % 8, 1 + i % 4, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), 1));
      wait_launched(3000, "idle fill");
      check(model.resident_total() == NUM_CU * NUM_RECORDS, "idle fill left records free");

      // ports left alone after the last launch; this window also gives the idle power
      @(negedge fclk);
      while (model.now < model.last_launch + IDLE_AFTER - 1)
        @(negedge fclk);
      $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
      count_idle_rises(model.last_launch, 3000, rises);
      $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
      $display("bench: %0d macro clock rises in 3000 cycles from %0d cycles after the last launch, every record resident",
               rises, IDLE_AFTER);
      check(rises == 0, $sformatf("%0d macro clock rises with every record resident and the ports left alone", rises));

      // traffic on every port in one cycle after the long idle
      push(descriptor(3, 2, 1, 0, 1));
      for (int q = 0; q < num_lanes; q++)
        u_cu.retire(q * CUS_PER_LANE + 1, u_cu.first_alive(q * CUS_PER_LANE + 1));
      fork
        request(14, 7, 4, ALL_CUS, handshake);
        reg_read(ADDR_STATUS, data);
        tap_idcode();
      join
      check(data[STATUS_QUIESCENT] == 1'b0, "STATUS quiescent with every record resident");
      wait_lifted(2000, "idle wake-up request");
      wait_launched(2000, "idle wake-up launch");
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0404, 32'h0000_FFFF, "PREEMPT_COUNT after wake-up");
      verify("idle wake-up");

      // full again, two descriptors waiting for room and a save waiting for sv_ready
      waiting = NUM_CU * NUM_RECORDS - model.resident_total();
      for (int i = 0; i < waiting + 2; i++)
        push(descriptor(9, 2, 1, 0, 1));
      while (model.queued_total() > 2 || u_source.backlog() > 0)
        @(negedge fclk);
      u_cu.sv_mode = SV_HELD;
      request(13, 6, 1, ALL_CUS, handshake);
      wait_save(50, "idle with a held save");
      count_idle_rises(last_activity, 600, rises);
      $display("bench: %0d macro clock rises in 600 cycles from %0d cycles after the last activity, with a save held and 2 descriptors waiting",
               rises, IDLE_AFTER);
      check(rises == 0, $sformatf("%0d macro clock rises with a save held and descriptors waiting", rises));
      check(model.queued_total() == 2 && model.formed == 1, "idle with a held save: the block moved");
      verify("idle with a held save");
      u_cu.sv_mode = SV_READY;
      wait_lifted(500, "idle held save");
      drain("idle drain");
      verify("idle drain");
    endtask

    task test_latency();
      int worst_launch;
      int worst_save;
      longint handshake;
      longint count;
      int latency;
      worst_launch = 0;
      worst_save = 0;

      // one resident wave per CU, with the request masked to that CU
      for (int c = 0; c < num_cu; c++) begin
        restrict_cus(cu_bit(c));
        u_cu.hold = 1'b1;
        push(small_descriptor(c % 8, 1));
        wait_launched(100, "latency on every CU");
        cycles(75);
        request(15, 7, 1, 20'(1) << c, handshake);
        wait_save(100, $sformatf("latency on CU %0d", c));
        latency = int'(model.first_save_time - handshake);
        check(latency <= 6, $sformatf("save on CU %0d came %0d cycles after the request", c, latency));
        if (latency > worst_save)
          worst_save = latency;
        wait_lifted(500, "latency on every CU");
        cycles(20);
      end
      restore_caps();
      drain("latency on every CU");

      // single descriptors on an empty block
      for (int i = 0; i < 8; i++) begin
        cycles(30 + wrc_bench_util::random_range(0, 40));
        count = model.launch_count;
        push(small_descriptor(i, wrc_bench_util::random_range(0, 7)));
        wait_launches(count + 1, 100, "latency single");
        latency = model.last_latency;
        if (latency > worst_launch)
          worst_launch = latency;
      end

      // a descriptor right after a launch of its context
      for (int i = 0; i < 4; i++) begin
        cycles(40);
        count = model.launch_count;
        push(small_descriptor(9, 3));
        wait_launches(count + 1, 100, "latency back to back");
        push(small_descriptor(9, 3));
        wait_launches(count + 2, 100, "latency back to back");
        latency = model.last_latency;
        if (latency > worst_launch)
          worst_launch = latency;
      end
      drain("latency launches");

      // saves of waves resident for a while
      u_cu.hold = 1'b1;
      for (int i = 0; i < 8; i++)
        push(small_descriptor(i, 1));
      wait_launched(200, "latency residents");
      cycles(150);
      for (int i = 0; i < 3; i++) begin
        request(15, 7, 1, ALL_CUS, handshake);
        wait_save(100, "latency resident save");
        latency = int'(model.first_save_time - handshake);
        if (latency > worst_save)
          worst_save = latency;
        wait_lifted(500, "latency resident save");
        cycles(80);
      end
      drain("latency residents");

      // a request in the cycle after a launch
      u_cu.hold = 1'b1;
      for (int i = 0; i < 6; i++) begin
        cycles(75 + wrc_bench_util::random_range(0, 63));
        count = model.launch_count;
        push(small_descriptor(5, 0));
        wait_launches(count + 1, 100, "latency after launch");
        request(15, 7, 1, 20'(1) << model.last_cu, handshake);
        check(handshake == model.last_launch + 1, "pq_ready was low on an idle block");
        wait_save(100, "latency after launch");
        latency = int'(model.first_save_time - handshake);
        if (latency > worst_save)
          worst_save = latency;
        wait_lifted(500, "latency after launch");
      end
      drain("latency after launch");

      // a request in the cycle after the kept victim retires
      restrict_cus(16'h0020);
      for (int i = 0; i < 3; i++) begin
        int victim;
        u_cu.hold = 1'b1;
        push(descriptor(1, 1, 1, 0, 1));
        push(descriptor(2, 2, 1, 0, 1));
        push(descriptor(3, 3, 1, 0, 1));
        wait_launched(200, "latency retire");
        cycles(150);
        victim = -1;
        for (int r = 0; r < num_records; r++)
          if (u_cu.alive[5][r] && desc_priority(u_cu.wave[5][r]) == 1)
            victim = r;
        if (victim < 0)
          fail("no priority-1 wave on CU 5");
        count = model.event_count;
        u_cu.retire(5, victim);
        wait_events(count + 1, 50, "latency retire");
        request(15, 7, 1, 20'h0020, handshake);
        wait_save(100, "latency after retire");
        latency = int'(model.first_save_time - handshake);
        if (latency > worst_save)
          worst_save = latency;
        wait_lifted(500, "latency after retire");
        drain("latency after retire");
      end
      restore_caps();
      verify("latency");

      $display("FIGURE launch_latency_cycles %0d", worst_launch);
      $display("FIGURE save_latency_cycles %0d", worst_save);
      check(worst_launch <= 8, $sformatf("launch latency %0d cycles, more than 8", worst_launch));
      check(worst_save <= 6, $sformatf("save latency %0d cycles, more than 6", worst_save));
    endtask

    // quiescent block, BIST over both ports, then a refused start
    task test_bist();
      logic [NUM_MACROS-1:0] expected_pass;
      tap_status_t status;
      logic [63:0] data;
      int taken;
      int first_taken;
      longint start;
      expected_pass = ~wrc_bench_util::fault_mask(fault_name);

      // before any run
      check_read(ADDR_BIST_PASS, '0, '1, "BIST_PASS before any run");
      check_read(ADDR_BIST_START, '0, '1, "BIST_START reads");
      check_read(ADDR_STATUS, '0, 32'h0000_008F, "STATUS before any run");
      tap_idcode_after_reset();
      tap_idcode();
      tap_status(status);
      check(status == '0, $sformatf("TAP BIST_STATUS before any run reads %h", status));
      tap_status_length();

      // bypass, by its own code and by an unused one
      for (int i = 0; i < 2; i++) begin
        logic [3:0] code;
        code = i == 0 ? IR_BYPASS : 4'b0101;
        tap_instruction(code);
        u_tap.scan_dr(9, 64'h0A5, data);
        check(data[8:0] == {8'hA5, 1'b0}, $sformatf("BYPASS with code %b returns %h", code, data[8:0]));
      end

      // traffic first, so the banks hold sums
      for (int i = 0; i < 96; i++)
        push(small_descriptor(i % 16, i % 8));
      drain("bist traffic");
      verify("bist traffic");

      // start over AHB-Lite
      bist_over_ahb(taken);
      first_taken = taken;
      $display("FIGURE bist_cycles %0d", taken);
      check(taken <= 1500, $sformatf("BIST took %0d cycles, more than 1500", taken));
      check_bist_result(expected_pass, "BIST over AHB-Lite");
      verify("after BIST");

      // traffic after BIST, from cleared banks
      for (int i = 0; i < 64; i++)
        push(small_descriptor(i % 16, i % 8));
      drain("after BIST");
      verify("traffic after BIST");

      // start over the TAP
      bist_active = 1'b1;
      tap_start(1'b1);
      start = model.now;
      do begin
        tap_status(status);
        check(model.now - start < 20000, "TAP-started BIST never done");
      end while (!status[TAP_DONE]);
      bist_active = 1'b0;
      model.bist_done();
      check_bist_result(expected_pass, "BIST over the TAP");

      // both sides at once make one run
      tap_start(1'b0);
      bist_active = 1'b1;
      fork
        tap_start(1'b1);
        begin
          cycles(70);
          bist_over_ahb(taken);
        end
      join
      check(taken < first_taken + first_taken / 2, $sformatf("starts from both sides took %0d cycles", taken));
      check_bist_result(expected_pass, "BIST from both sides");
      verify("after BIST from both sides");

      // a start with traffic present is refused and changes nothing else
      u_cu.hold = 1'b1;
      for (int i = 0; i < 24; i++)
        push(small_descriptor(i % 16, 1));
      wait_launched(200, "bist refusal");
      reg_write(ADDR_BIST_START, 32'h1);
      cycles(4);
      check_read(ADDR_STATUS, (32'h1 << STATUS_BIST_REFUSED) | (32'h1 << STATUS_BIST_DONE), 32'h0000_0087,
                 "STATUS after a refused start");
      check_read(ADDR_BIST_PASS, 32'(expected_pass), '1, "BIST_PASS after a refused start");
      for (int i = 0; i < 200; i += 20) begin
        check_read(ADDR_STATUS, '0, 32'h1 << STATUS_BIST_RUNNING, "BIST ran after a refused start");
        cycles(20);
      end
      tap_status(status);
      check(status[TAP_REFUSED] == 1'b1 && status[TAP_RUNNING] == 1'b0,
            $sformatf("TAP BIST_STATUS after refusal reads %h", status));
      for (int i = 0; i < 64; i++)
        push(small_descriptor(i % 16, i % 8));
      drain("bist refusal");
      verify("after a refused start");
    endtask

    task test_bist_fault();
      int taken;
      real everywhere_ns;
      logic [NUM_MACROS-1:0] faulty;
      faulty = wrc_bench_util::fault_mask(fault_name);
      if (fault_name == "" || faulty == '0)
        fail($sformatf("+sram_fault=%s names no macro", fault_name));
      $display("bench: fault planted in macros %b", faulty);
      bist_over_ahb(taken);
      check(taken <= 1500, $sformatf("BIST took %0d cycles, more than 1500", taken));
      check_bist_result(~faulty, "BIST with a planted fault");

      // from +sram_fault_everywhere_ns on, every macro fails; this run starts over the TAP
      if ($value$plusargs("sram_fault_everywhere_ns=%f", everywhere_ns)) begin
        tap_status_t status;
        longint start;
        $display("bench: fault planted in every macro from %0.0f ns", everywhere_ns);
        check($realtime < everywhere_ns * 1ns, "the fault in every macro was planted before the first run ended");
        while ($realtime < everywhere_ns * 1ns + 100ns)
          cycles(1);
        bist_active = 1'b1;
        tap_start(1'b1);
        start = model.now;
        do begin
          tap_status(status);
          check(model.now - start < 20000, "TAP-started BIST never done");
        end while (!status[TAP_DONE]);
        bist_active = 1'b0;
        model.bist_done();
        check_bist_result('0, "BIST with a fault in every macro");
      end
    endtask

    // wave of one slot with a given deadline and save cost
    function logic [127:0] weighted(int ctx, int prio, int deadline, int cost);
      logic [95:0] payload;
      payload = {wrc_bench_util::random_word(), wrc_bench_util::random_word(), wrc_bench_util::random_word()};
      return make_desc(ctx, prio, deadline, 1, 0, 1, cost, payload[84:0]);
    endfunction

    // lowest record of the CU that the model holds free
    function int lowest_free_record(int cu);
      for (int r = 0; r < num_records; r++)
        if (!model.records[cu][r].busy)
          return r;
      return -1;
    endfunction

    // One low-priority wave in record 0 among waves of priority 6. A request of
    // priority 5 may save only record 0, and its save is held by sv_ready while
    // record 0 retires. A negative delay retires it once the save is seen; any
    // other races the retire against the forming of the save. The save is then
    // taken while the lane carries an event every cycle.
    task held_save(int cu, int delay);
      longint handshake;
      longint count;
      int ignored;
      int next_record;
      string what;
      what = $sformatf("held save on CU %0d", cu);

      restrict_cus(cu_bit(cu));
      u_cu.hold = 1'b1;
      push(descriptor(1, 1, 1, 0, 1));
      for (int i = 0; i < 15; i++)
        push(descriptor(2, 6, 1, 0, 1));
      wait_launched(200, what);
      cycles(80);
      ignored = u_cu.saves_ignored;

      u_cu.sv_mode = SV_HELD;
      request(9, 5, 1, 20'(1) << cu, handshake);
      if (delay < 0) begin
        wait_save(50, what);
        check(save_record(sv_cmd) == 0, $sformatf("%s: the save names record %0d, not record 0", what,
                                                 save_record(sv_cmd)));
      end else
        cycles(delay);
      u_cu.retire(cu, 0);
      cycles(30);
      check(delay >= 0 || model.records[cu][0].parked, $sformatf("%s: retire not held behind the save", what));
      check_read(addr_cu_resident(cu), model.expected_resident(cu), '1, {what, ": CU_RESIDENT"});
      check_read(addr_cu_free(cu), model.expected_free(cu), '1, {what, ": CU_FREE"});
      if (model.formed == 1)
        check_read(ADDR_STATUS, (32'd9 << 12) | (32'd5 << 8) | (32'h3 << STATUS_REQUEST_ACTIVE), 32'h0000_F7F0,
                   {what, ": STATUS while a save is held"});

      // a new wave takes the lowest free record, never the held one
      next_record = lowest_free_record(cu);
      count = model.launch_count;
      push(descriptor(9, 5, 1, 0, 1));
      wait_launches(count + 1, 100, what);
      check(model.last_cu == cu && model.last_record == next_record,
            $sformatf("%s: the wave went to CU %0d record %0d, not record %0d", what, model.last_cu,
                      model.last_record, next_record));

      // events on the same lane in every cycle around the save handshake
      count = model.event_count;
      for (int r = 1; r <= 12; r++)
        u_cu.retire(cu, r);
      wait_events(count + 2, 50, what);
      u_cu.sv_mode = SV_READY;
      wait_lifted(500, what);
      if (model.formed == 1) begin
        check(delay >= 0 || u_cu.saves_ignored > ignored,
              $sformatf("%s: the CU array did not see the late save of a retired wave", what));
        check_read(ADDR_PREEMPT_COUNT, 32'h0000_0101, 32'h0000_FFFF, {what, ": PREEMPT_COUNT"});
      end
      cycles(60);
      check_read(addr_cu_resident(cu), model.expected_resident(cu), '1, {what, ": CU_RESIDENT after the save"});
      check_read(addr_cu_free(cu), model.expected_free(cu), '1, {what, ": CU_FREE after the save"});
      for (int word = 0; word < 2; word++)
        check_read(addr_release(1, cu, word), model.expected_sum(RELEASE, 1, cu, word), '1,
                   {what, ": RELEASE after the save"});

      // two more waves on that CU take the lowest free records in turn
      for (int i = 0; i < 2; i++) begin
        next_record = lowest_free_record(cu);
        count = model.launch_count;
        push(descriptor(1, 1, 1, 0, 1));
        wait_launches(count + 1, 100, what);
        check(model.last_record == next_record, $sformatf("%s: record %0d given out, not record %0d", what,
                                                         model.last_record, next_record));
        cycles(4);
      end
      restore_caps();
      drain(what);
      verify(what);
    endtask

    // Two cheap waves are kept as victim and runner-up; a third, dearer one is
    // launched first (record 0) or last. Once both kept waves retire, a request
    // masked to the CU must still find the third one, whether it comes just
    // after the events are taken or after the CU has settled.
    task victim_after_frees(int cu, bit dear_last, bit request_at_once);
      longint handshake;
      longint count;
      string what;
      what = $sformatf("victim after frees on CU %0d", cu);

      restrict_cus(cu_bit(cu));
      u_cu.hold = 1'b1;
      if (!dear_last)
        push(descriptor(3, 2, 1, 0, 1));
      push(descriptor(4, 1, 1, 0, 1));
      push(descriptor(5, 1, 1, 0, 1));
      if (dear_last)
        push(descriptor(3, 2, 1, 0, 1));
      wait_launched(100, what);
      cycles(100);

      count = model.event_count;
      for (int r = 0; r < 3; r++)
        if (u_cu.alive[cu][r] && desc_context(u_cu.wave[cu][r]) != 3)
          u_cu.retire(cu, r);
      wait_events(count + 2, 50, what);
      cycles(request_at_once ? 4 : 150);
      request(12, 5, 1, 20'(1) << cu, handshake);
      wait_lifted(600, what);
      check(model.formed == 1, $sformatf("%s: %0d saves, although a wave of priority 2 stayed resident", what,
                                         model.formed));
      drain(what);
    endtask

    // Waves A and B (records 0 and 1) are the CU's kept victim and runner-up.
    // B retires, a wave of priority 7 takes record 1 and A retires, so a
    // request of priority 4 masked to the CU has nothing to save.
    task stale_runner_up(int cu);
      longint handshake;
      longint count;
      string what;
      what = $sformatf("stale runner-up on CU %0d", cu);
      restrict_cus(cu_bit(cu));
      u_cu.hold = 1'b1;
      push(descriptor(3, 1, 1, 0, 1));
      wait_launched(100, {what, ": A"});
      push(descriptor(4, 2, 1, 0, 1));
      wait_launched(100, {what, ": B"});
      check(u_cu.alive[cu][0] && u_cu.alive[cu][1], {what, ": waves not in records 0 and 1"});
      cycles(140);
      count = model.event_count;
      u_cu.retire(cu, 1);
      wait_events(count + 1, 50, {what, ": B retires"});
      cycles(60);
      count = model.launch_count;
      push(descriptor(5, 7, 1, 0, 1));
      wait_launches(count + 1, 100, {what, ": C"});
      check(model.last_record == 1, $sformatf("%s: priority-7 wave took record %0d, not 1", what, model.last_record));
      cycles(3);
      count = model.event_count;
      u_cu.retire(cu, 0);
      wait_events(count + 1, 50, {what, ": A retires"});
      request(12, 4, 1, 20'(1) << cu, handshake);
      wait_lifted(400, what);
      check(model.formed == 0, {what, ": save command for a wave of priority 7"});
      restore_caps();
      drain(what);
      verify(what);
    endtask

    // CUs a and b share a wave table bank (banks 2 and 7). Each holds one
    // wave of priority 1, its kept victim, and both events are sent at one
    // edge E when the CUs sit on two lanes (wrc20), back to back on one lane
    // otherwise. Waves of priority 6 then take the freed records, and a
    // request of priority 4 masked to the pair must end in a shortfall.
    task bank_pair_events(int a, int b, bit early);
      longint handshake;
      longint event_edge;
      longint launches;
      longint events;
      longint change;
      longint first_launch;
      int latency;
      int record_a;
      int record_b;
      logic [NUM_CU-1:0] pair;
      logic [127:0] wave_a;
      logic [127:0] wave_b;
      bit two_lanes;
      string what;
      what = $sformatf("events on CUs %0d and %0d of wave table bank %0d", a, b, a / 2);
      pair = cu_bit(a) | cu_bit(b);
      two_lanes = a / CUS_PER_LANE != b / CUS_PER_LANE;

      // One slot on each CU of the pair, none elsewhere, so that the new
      // waves wait for the freed records. With two slots they launch at once.
      write_caps(~pair, {10'b0, 6'd0, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      write_caps(pair, {10'b0, 6'(early ? 2 : 1), 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      u_cu.hold = 1'b1;
      push(descriptor(3, 1, 1, 0, 1));
      push(descriptor(3, 1, 1, 0, 1));
      wait_launched(100, {what, ": old waves"});
      latency = model.last_latency;
      record_a = u_cu.first_alive(a);
      record_b = u_cu.first_alive(b);
      check(record_a >= 0 && record_b >= 0, {what, ": an old wave is missing"});
      cycles(160);

      // both events at E, the new waves aimed at E+4 and E+5
      wait_lanes_idle(what);
      event_edge = model.now + 8;
      wave_a = descriptor(5, 6, 1, 0, 1);
      wave_b = descriptor(6, 6, 1, 0, 1);
      launches = model.launch_count;
      events = model.event_count;
      for (longint at = event_edge + 4 - latency; at <= event_edge; at++)
        if (at == event_edge + 4 - latency || at == event_edge + 5 - latency || at == event_edge) begin
          before_edge(at, what);
          if (at == event_edge + 4 - latency)
            push(wave_a);
          if (at == event_edge + 5 - latency)
            push(wave_b);
          if (at == event_edge) begin
            u_cu.retire(a, record_a);
            u_cu.retire(b, record_b);
          end
        end
      wait_events(events + 2, 50, what);
      check(cu_event_edge[a] == event_edge && cu_event_edge[b] == event_edge + (two_lanes ? 0 : 1),
            $sformatf("%s: events sent in cycles %0d and %0d, not %0d and %0d", what, cu_event_edge[a],
                      cu_event_edge[b], event_edge, event_edge + (two_lanes ? 0 : 1)));
      wait_launches(launches + 1, 100, {what, ": new waves"});
      first_launch = model.last_launch;
      wait_launches(launches + 2, 100, {what, ": new waves"});
      if (!early)
        check(u_cu.alive[a][record_a] && u_cu.alive[b][record_b] && u_cu.wave[a][record_a] !== u_cu.wave[b][record_b],
              $sformatf("%s: the new waves did not take records %0d and %0d of their CUs", what, record_a, record_b));
      $display("bench: %s sent in cycle %0d, new waves launched in cycles %0d and %0d", what, event_edge,
               first_launch, model.last_launch);

      // nothing below priority 4 is left on the pair
      request(12, 4, 2, 20'(pair), handshake);
      change = model.last_launch > handshake ? model.last_launch : handshake;
      wait_lifted(400, what);
      check(model.formed == 0, $sformatf("%s: %0d saves where no wave of lower priority is resident", what,
                                         model.formed));
      check(model.lifted_time - change <= 140 + 4,
            $sformatf("%s: shortfall found %0d cycles after the last change", what, model.lifted_time - change));
      check_read(ADDR_STATUS, 32'h1 << STATUS_SHORTFALL, 32'h0000_00F0, {what, ": STATUS after the request"});
      check_read(ADDR_PREEMPT_COUNT, 32'h0, 32'h0000_FFFF, {what, ": PREEMPT_COUNT"});
      restore_caps();
      drain(what);
      verify(what);
    endtask

    // preference across lanes: lowest priority, then lowest weight
    task save_preference(int x, int y, int prio_x, int cost_x, int deadline_x, int prio_y, int cost_y,
                         int deadline_y, bit x_first);
      longint handshake;
      string what;
      what = $sformatf("save preference between CU %0d and CU %0d", x, y);
      restrict_cus(cu_bit(x) | cu_bit(y));
      u_cu.hold = 1'b1;
      write_caps(cu_bit(y), {10'b0, 6'd0, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      push(weighted(3, prio_x, deadline_x, cost_x));
      wait_launched(100, what);
      write_caps(cu_bit(y), RESET_CAP);
      write_caps(cu_bit(x), {10'b0, 6'd0, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      push(weighted(4, prio_y, deadline_y, cost_y));
      wait_launched(100, what);
      cycles(160);
      u_cu.sv_mode = SV_HELD;
      request(12, 7, 1, 20'(cu_bit(x) | cu_bit(y)), handshake);
      wait_save(50, what);
      check(save_cu(sv_cmd) == (x_first ? x : y), $sformatf("%s: the save names CU %0d", what, save_cu(sv_cmd)));
      u_cu.sv_mode = SV_READY;
      wait_lifted(500, what);
      restore_caps();
      drain(what);
    endtask

    task test_preempt();
      longint handshake;
      longint count;

      // The first save of a request masked to a CU of lane 2 and a CU of
      // another lane names the lower priority, then the lower weight. Both
      // deadlines are large or 0, so the weight orders alike whether it is
      // taken as signed or not.
      for (int q = 0; q < num_lanes; q++)
        if (q != 2) begin
          save_preference(2 * CUS_PER_LANE, q * CUS_PER_LANE + 1, 1, 10, 0, 2, 10, 0, 1'b1);
          save_preference(2 * CUS_PER_LANE, q * CUS_PER_LANE + 1, 2, 10, 0, 1, 10, 0, 1'b0);
          save_preference(2 * CUS_PER_LANE, q * CUS_PER_LANE + 1, 3, 10, 0, 3, 200, 0, 1'b1);
          save_preference(2 * CUS_PER_LANE, q * CUS_PER_LANE + 1, 3, 200, 0, 3, 10, 0, 1'b0);
          save_preference(2 * CUS_PER_LANE, q * CUS_PER_LANE + 1, 5, 0, 16'h8000, 5, 0, 16'h0400, 1'b1);
          save_preference(2 * CUS_PER_LANE, q * CUS_PER_LANE + 1, 5, 0, 16'h0400, 5, 0, 16'h8000, 1'b0);
          save_preference(2 * CUS_PER_LANE, q * CUS_PER_LANE + 1, 4, 0, 16'h4000, 4, 0, 16'h6000, 1'b0);
          save_preference(2 * CUS_PER_LANE, q * CUS_PER_LANE + 1, 6, 0, 16'h6000, 6, 0, 16'h4000, 1'b1);
        end

      // saves, blocked contexts and the lift
      u_cu.hold = 1'b1;
      for (int i = 0; i < 24; i++)
        push(small_descriptor(i % 4, 1 + i % 3));
      wait_launched(200, "preempt residents");
      cycles(80);
      request(8, 6, 5, ALL_CUS, handshake);
      for (int i = 0; i < 8; i++)
        push(small_descriptor(i % 4, 1 + i % 3));
      for (int i = 0; i < 3; i++)
        push(small_descriptor(8, 6));
      wait_lifted(1000, "preempt basic");
      check(model.formed == 5, $sformatf("%0d saves for a request of 5", model.formed));
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0505, 32'h0000_FFFF, "PREEMPT_COUNT after 5 saves");
      check_read(ADDR_STATUS, '0, 32'h0000_00F0, "STATUS after the lift");
      wait_launched(500, "preempt blocked contexts");
      drain("preempt basic");
      verify("preempt basic");

      // a save held by sv_ready keeps its record across the retire, on every CU
      for (int c = 0; c < num_cu; c++)
        held_save(c, -1);
      for (int q = 0; q < num_lanes; q++)
        held_save(q * CUS_PER_LANE + 3 - q % 2, q);

      // the wave behind the kept victims, on every CU
      for (int pass = 0; pass < 2; pass++)
        for (int c = 0; c < num_cu; c++)
          victim_after_frees(c, 1'((c + pass) % 2), 1'((c / 2 + pass) % 2));
      restore_caps();
      verify("victims after frees");

      // a request larger than the eligible waves; waves of its own priority are not eligible
      restrict_cus(16'h0008);
      u_cu.hold = 1'b1;
      push(descriptor(2, 1, 2, 1, 1));
      push(descriptor(2, 1, 2, 1, 2));
      push(descriptor(4, 6, 2, 1, 1));
      push(descriptor(4, 6, 2, 1, 1));
      wait_launched(200, "shortfall residents");
      cycles(80);
      request(10, 6, 4, 20'h0008, handshake);
      // A descriptor picked up to 3 cycles after the handshake may still
      // launch, so this one comes later to be sure it is blocked
      cycles(4);
      push(descriptor(2, 1, 1, 0, 1));
      wait_lifted(600, "shortfall");
      check(model.formed == 2, $sformatf("%0d saves where 2 waves were eligible", model.formed));
      check(model.lifted_time - model.last_event <= 140 + EVENT_SETTLE,
            "shortfall found more than 140 cycles after the last change");
      check_read(ADDR_STATUS, 32'h1 << STATUS_SHORTFALL, 32'h0000_00F0, "STATUS after a shortfall");
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0202, 32'h0000_FFFF, "PREEMPT_COUNT after a shortfall");
      wait_launched(200, "shortfall blocked context");
      restore_caps();
      drain("shortfall");
      verify("shortfall");

      // no eligible wave on an idle block
      request(11, 3, 2, ALL_CUS, handshake);
      wait_lifted(400, "idle request");
      check(model.lifted_time - handshake <= 140 + 4, "shortfall on an idle block took more than 140 cycles");
      check(model.formed == 0, "save command on an idle block");
      check_read(ADDR_STATUS, (32'h1 << STATUS_SHORTFALL) | (32'h1 << STATUS_QUIESCENT), 32'h0001_00F0,
                 "STATUS after an idle request");

      // a lower-priority descriptor of the requesting context is not blocked
      u_cu.hold = 1'b1;
      for (int i = 0; i < 4; i++)
        push(small_descriptor(0, 1));
      wait_launched(200, "own descriptor residents");
      cycles(80);
      u_cu.sv_mode = SV_HELD;
      request(6, 6, 2, ALL_CUS, handshake);
      wait_save(50, "own descriptor");
      push(small_descriptor(6, 2));
      wait_launched(40, "lower-priority descriptor of the requesting context");
      u_cu.sv_mode = SV_READY;
      wait_lifted(600, "own descriptor");
      drain("own descriptor");
      verify("own descriptor");

      // a stale runner-up must not name the wave that took its record
      stale_runner_up(0);
      stale_runner_up(NUM_CU - 1);

      // two lanes on one wave table bank in wrc20, one lane in wrc
      bank_pair_events(4, 5, 1'b0);
      bank_pair_events(14, 15, 1'b0);
      bank_pair_events(4, 5, 1'b1);
      bank_pair_events(14, 15, 1'b1);

      // PREEMPT_CLEAR ends a request whose save is held
      u_cu.hold = 1'b1;
      for (int i = 0; i < 8; i++)
        push(small_descriptor(i % 4, 1));
      wait_launched(200, "clear residents");
      cycles(80);
      u_cu.sv_mode = SV_HELD;
      request(7, 6, 3, ALL_CUS, handshake);
      wait_save(50, "clear");
      push(small_descriptor(0, 1));
      cycles(40);
      check(model.queue[0].size() == 1, "a blocked context launched");
      reg_write(ADDR_PREEMPT_CLEAR, 32'h1);
      wait_launched(100, "blocked context after PREEMPT_CLEAR");
      check_read(ADDR_STATUS, '0, 32'h0000_00B0, "STATUS after PREEMPT_CLEAR");
      cycles(30);
      u_cu.sv_mode = SV_READY;
      wait_lifted(200, "PREEMPT_CLEAR");
      drain("PREEMPT_CLEAR");
      verify("PREEMPT_CLEAR");
    endtask

    // The CU windows have room for 32 CUs. Those at or above NUM_CU are
    // unmapped: they read 0 and writes to them are ignored.
    task beyond_last_cu(string what);
      string names[5];
      names = '{"CU_CAP", "CU_FREE", "CU_RESIDENT", "CHARGE", "RELEASE"};
      for (int c = num_cu; c < 32; c++)
        u_ahb.add(NONSEQ, 1'b1, addr_cu_cap(c), 32'hFFFF_FFFF);
      u_ahb.run();
      for (int c = num_cu; c < 32; c++) begin
        u_ahb.add(NONSEQ, 1'b0, addr_cu_cap(c), '0);
        u_ahb.add(NONSEQ, 1'b0, addr_cu_free(c), '0);
        u_ahb.add(NONSEQ, 1'b0, addr_cu_resident(c), '0);
        u_ahb.add(NONSEQ, 1'b0, addr_charge(c % 8, c, c % 2), '0);
        u_ahb.add(NONSEQ, 1'b0, addr_release(c % 8, c, c % 2), '0);
      end
      u_ahb.run();
      foreach (u_ahb.results[i])
        if (u_ahb.results[i] !== '0)
          fail($sformatf("%s: %s of CU %0d, beyond the last CU, reads %h", what, names[i % 5], num_cu + i / 5,
                         u_ahb.results[i]));
    endtask

    task test_registers();
      logic [31:0] data;
      logic [31:0] first;
      longint first_edge;
      longint handshake;
      logic [15:0] unmapped[9];

      // identification and reset values
      check_read(ADDR_ID, ID_VALUE, '1, "ID");
      check_read(ADDR_STATUS, 32'h1 << STATUS_QUIESCENT, 32'h0001_F7FF, "STATUS after reset");
      check_read(ADDR_BIST_START, '0, '1, "BIST_START");
      check_read(ADDR_BIST_PASS, '0, '1, "BIST_PASS");
      check_read(ADDR_PREEMPT_COUNT, '0, 32'h0000_FFFF, "PREEMPT_COUNT");
      check_read(ADDR_LAUNCH_COUNT, '0, '1, "LAUNCH_COUNT");
      check_read(ADDR_EVENT_COUNT, '0, '1, "EVENT_COUNT");
      check_read(ADDR_EVENT_ERROR, '0, '1, "EVENT_ERROR");
      for (int c = 0; c < num_cu; c++) begin
        check_read(addr_cu_cap(c), RESET_CAP, '1, "CU_CAP reset");
        check_read(addr_cu_free(c), {8'(RESET_CAP_SLOTS), 8'(RESET_CAP_SCRATCH), 16'(RESET_CAP_REG)}, '1,
                   "CU_FREE reset");
        check_read(addr_cu_resident(c), '0, '1, "CU_RESIDENT reset");
      end

      // TIME counts cycles
      reg_read(ADDR_TIME, first);
      first_edge = u_ahb.result_edges[0];
      cycles(37);
      reg_read(ADDR_TIME, data);
      check(16'(data[15:0] - first[15:0]) == 16'(u_ahb.result_edges[0] - first_edge),
            $sformatf("TIME advanced %0d in %0d cycles", 16'(data[15:0] - first[15:0]),
                      u_ahb.result_edges[0] - first_edge));

      // capacity fields
      reg_write(addr_cu_cap(3), 32'hFFFF_FFFF);
      check_read(addr_cu_cap(3), 32'h0020_7FFF, '1, "CU_CAP of all ones");
      check_read(addr_cu_free(3), 32'h207F_00FF, '1, "CU_FREE of all ones");
      reg_write(addr_cu_cap(3), 32'h0021_4080);
      check_read(addr_cu_cap(3), RESET_CAP, '1, "CU_CAP with 33 slots");
      reg_write(addr_cu_cap(3), 32'h0);
      // CU_FREE may show a capacity change up to 4 cycles after the write
      cycles(4);
      check_read(addr_cu_free(3), '0, '1, "CU_FREE of zero capacity");
      reg_write(addr_cu_cap(3), RESET_CAP);

      // a capacity of its own on every CU, so that no window can alias another
      for (int c = 0; c < num_cu; c++)
        u_ahb.add(NONSEQ, 1'b1, addr_cu_cap(c), {10'b0, 6'(c + 1), 1'b0, 7'(60 - c), 8'(120 - 3 * c)});
      u_ahb.run();
      cycles(4);
      verify("a capacity of its own on every CU");
      beyond_last_cu("a capacity of its own on every CU");
      verify("own capacities after writes beyond the last CU");
      restore_caps();
      cycles(4);

      // every size is a word access; BUSY and IDLE do nothing
      u_ahb.add(NONSEQ, 1'b1, addr_cu_cap(5) + 16'd2, 32'h0010_5020, 3'd0);
      u_ahb.run();
      check_read(addr_cu_cap(5), 32'h0010_5020, '1, "CU_CAP written by a byte transfer");
      u_ahb.add(BUSY, 1'b1, addr_cu_cap(5), 32'hFFFF_FFFF);
      u_ahb.add(2'b00, 1'b1, addr_cu_cap(5), 32'hFFFF_FFFF);
      u_ahb.run();
      check_read(addr_cu_cap(5), 32'h0010_5020, '1, "CU_CAP after BUSY and IDLE transfers");
      u_ahb.add(NONSEQ, 1'b0, addr_cu_cap(4), '0, 3'd2, 3'd3);
      u_ahb.add(BUSY, 1'b0, addr_cu_cap(5), '0, 3'd2, 3'd3);
      u_ahb.add(SEQ, 1'b0, addr_cu_cap(5), '0, 3'd2, 3'd3);
      u_ahb.add(SEQ, 1'b0, addr_cu_cap(6), '0, 3'd2, 3'd3);
      u_ahb.add(SEQ, 1'b1, addr_cu_cap(7), 32'h0008_1010, 3'd2, 3'd3);
      u_ahb.run();
      check(u_ahb.results[0] == RESET_CAP && u_ahb.results[1] == 32'h0010_5020 && u_ahb.results[2] == RESET_CAP,
            "burst reads of CU_CAP");
      check_read(addr_cu_cap(7), 32'h0008_1010, '1, "CU_CAP written in a burst");
      reg_write(addr_cu_cap(5), RESET_CAP);
      reg_write(addr_cu_cap(7), RESET_CAP);

      // unmapped and read-only addresses
      unmapped = '{16'h002C, 16'h0030, 16'h0080, 16'h00FC, 16'h0400, 16'h1000, 16'h4000, 16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        check_read(unmapped[i], '0, '1, "unmapped address");
      end
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      check_read(ADDR_CTRL, 32'h1, '1, "CTRL after writing all ones");
      reg_write(ADDR_CTRL, 32'h0);
      check_read(ADDR_CTRL, 32'h0, '1, "CTRL after writing 0");
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_LAUNCH_COUNT, 32'h1234);
      reg_write(addr_cu_free(0), 32'h0);
      reg_write(addr_cu_resident(0), 32'hFFFF_FFFF);
      reg_write(addr_charge(0, 0, 0), 32'h1111);
      reg_write(addr_release(0, 0, 1), 32'h2222);
      verify("registers at reset");
      check_read(ADDR_ID, ID_VALUE, '1, "ID after a write");

      // residents, charges and free counters
      u_cu.hold = 1'b1;
      for (int i = 0; i < 40; i++)
        push(descriptor(i % 8, wrc_bench_util::random_range(0, 7), wrc_bench_util::random_range(0, 31), wrc_bench_util::random_range(0, 15), wrc_bench_util::random_range(1, 4)));
      wait_launched(400, "register residents");
      cycles(20);
      verify("registers with residents");
      beyond_last_cu("registers with residents");
      verify("registers after writes beyond the last CU");

      // capacity writes together with launches
      for (int i = 0; i < 64; i++)
        push(descriptor(8 + i % 8, 3, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 2), wrc_bench_util::random_range(1, 2)));
      cycles(5);
      write_caps('1, {10'b0, 6'd20, 1'b0, 7'd40, 8'd100});
      write_caps('1, {10'b0, 6'd32, 1'b0, 7'd50, 8'd110});
      wait_launched(600, "capacity writes in traffic");
      cycles(20);
      verify("capacity writes in traffic");

      // a capacity below its use leaves a negative counter that fits nothing
      reg_write(addr_cu_cap(model.last_cu), {10'b0, 6'd32, 1'b0, 7'd50, 8'd0});
      cycles(20);
      for (int i = 0; i < 24; i++)
        push(descriptor(1, 2, 0, 0, 1));
      wait_launched(400, "negative counter");
      cycles(20);
      verify("negative counter");
      restore_caps();
      drain("registers");

      // full CHARGE and RELEASE readout
      for (int k = 0; k < num_contexts; k++)
        for (int c = 0; c < num_cu; c++)
          for (int word = 0; word < 2; word++) begin
            u_ahb.add(NONSEQ, 1'b0, addr_charge(k, c, word), '0);
            u_ahb.add(NONSEQ, 1'b0, addr_release(k, c, word), '0);
          end
      u_ahb.run();
      for (int k = 0; k < num_contexts; k++)
        for (int c = 0; c < num_cu; c++)
          for (int word = 0; word < 2; word++) begin
            int i;
            i = (k * NUM_CU * 2 + c * 2 + word) * 2;
            if (u_ahb.results[i] !== model.expected_sum(CHARGE, k, c, word) ||
                u_ahb.results[i + 1] !== model.expected_sum(RELEASE, k, c, word))
              fail($sformatf("CHARGE/RELEASE[%0d][%0d] word %0d read %h/%h, the model has %h/%h", k, c, word,
                             u_ahb.results[i], u_ahb.results[i + 1], model.expected_sum(CHARGE, k, c, word),
                             model.expected_sum(RELEASE, k, c, word)));
          end
      verify("registers after drain");

      // request status and counts
      u_cu.hold = 1'b1;
      for (int i = 0; i < 4; i++)
        push(small_descriptor(i, 1));
      wait_launched(200, "register request residents");
      cycles(80);
      u_cu.sv_mode = SV_HELD;
      request(12, 5, 2, ALL_CUS, handshake);
      wait_save(50, "register request");
      check_read(ADDR_STATUS, 32'h0000_C530, 32'h0001_F7F0, "STATUS with a request active");
      u_cu.sv_mode = SV_READY;
      wait_lifted(500, "register request");
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0202, 32'h0000_FFFF, "PREEMPT_COUNT");
      check_read(ADDR_STATUS, '0, 32'h0000_00F0, "STATUS after the request");
      drain("register request");
      verify("registers end");
      banks_cleared("registers");
    endtask

    // rst_n after traffic: the bank clear leaves every CHARGE and RELEASE word 0
    task banks_cleared(string what);
      int touched;
      touched = 0;
      for (int k = 0; k < num_contexts; k++)
        for (int c = 0; c < num_cu; c++)
          if (model.touched[k][c])
            touched++;
      drive_reset(1'b0);
      cycles(6);
      drive_reset(1'b1);
      wait_accepting();
      calibrate_time();
      for (int k = 0; k < num_contexts; k++)
        for (int c = 0; c < num_cu; c++)
          for (int word = 0; word < 2; word++) begin
            u_ahb.add(NONSEQ, 1'b0, addr_charge(k, c, word), '0);
            u_ahb.add(NONSEQ, 1'b0, addr_release(k, c, word), '0);
          end
      u_ahb.run();
      foreach (u_ahb.results[i])
        if (u_ahb.results[i] !== '0)
          fail($sformatf("%s: %s[%0d][%0d] word %0d reads %h after rst_n", what, choose(i % 2, "RELEASE", "CHARGE"),
                         i / (4 * NUM_CU), (i / 4) % NUM_CU, (i / 2) % 2, u_ahb.results[i]));
      $display("bench: %s: CHARGE and RELEASE read 0 after rst_n, %0d entries held sums before it", what, touched);
    endtask

    task test_limits();
      longint handshake;
      longint count;
      int first;
      int sent;

      // queue full: the 17th descriptor holds the port
      write_caps('1, {10'b0, 6'd32, 1'b0, 7'd64, 8'd8});
      u_cu.hold = 1'b1;
      push(descriptor(2, 3, 16, 0, 1));
      for (int i = 0; i < QUEUE_DEPTH; i++)
        push(descriptor(2, 3, 1, 0, 1));
      push(descriptor(3, 3, 1, 0, 1));
      cycles(300);
      check(model.queue[2].size() == QUEUE_DEPTH + 1, $sformatf("context 2 holds %0d descriptors, not 17",
                                                             model.queue[2].size()));
      check(u_source.backlog() == 1 && ld_ready === 1'b0, "a descriptor was taken behind a full queue");
      check(model.launch_count == 0, "a descriptor launched ahead of its waiting head");
      reg_write(addr_cu_cap(9), RESET_CAP);
      wait_launched(400, "full queue");
      drain("full queue");
      verify("full queue");

      // a head that fits nowhere holds its context only
      write_caps('1, {10'b0, 6'd32, 1'b0, 7'd64, 8'd8});
      u_cu.hold = 1'b0;
      u_cu.life_min = 10;
      u_cu.life_max = 60;
      push(descriptor(4, 3, 20, 0, 1));
      for (int i = 0; i < 4; i++)
        push(descriptor(4, 3, 1, 0, 1));
      for (int i = 0; i < 200; i++)
        push(descriptor(5, 3, wrc_bench_util::random_range(0, 2), wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(1, 2)));
      cycles(400);
      check(model.queue[4].size() == 5, "context 4 launched past its waiting head");
      check(model.queue[5].size() == 0, "context 5 stalled behind context 4");
      reg_write(addr_cu_cap(12), RESET_CAP);
      wait_launched(400, "waiting head");
      restore_caps();
      drain("waiting head");
      verify("waiting head");

      // freed room for one of two waiting contexts goes to the higher priority
      begin
        int pairs[4][4];
        pairs = '{'{3, 4, 10, 2}, '{12, 6, 5, 1}, '{7, 5, 0, 3}, '{14, 3, 2, 0}};
        foreach (pairs[i]) begin
          int high;
          int low;
          high = pairs[i][0];
          low = pairs[i][2];
          restrict_cus(16'h0200);
          reg_write(addr_cu_cap(9), {10'b0, 6'd1, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
          u_cu.hold = 1'b1;
          push(descriptor(1, 4, 1, 0, 1));
          wait_launched(100, "room for one");
          push(descriptor(low, pairs[i][3], 1, 0, 1));
          cycles(10);
          push(descriptor(high, pairs[i][1], 1, 0, 1));
          cycles(100);
          check(model.queue[low].size() == 1 && model.queue[high].size() == 1,
                "a context launched on a CU without room");
          count = model.launch_count;
          u_cu.retire(9, 0);
          wait_launches(count + 1, 100, "room for one");
          check(model.queue[high].size() == 0 && model.queue[low].size() == 1,
                $sformatf("context %0d of priority %0d took the room before context %0d of priority %0d", low,
                          pairs[i][3], high, pairs[i][1]));
          cycles(50);
          check(model.queue[low].size() == 1, "a context launched on a CU without room");
          u_cu.retire(9, 0);
          wait_launches(count + 2, 100, "room for the second");
          restore_caps();
          drain("room for one");
        end
      end
      verify("room for one");

      // one CU filled exactly
      restrict_cus(16'h0080);
      reg_write(addr_cu_cap(7), {10'b0, 6'd8, 1'b0, 7'd30, 8'd62});
      u_cu.hold = 1'b1;
      for (int i = 0; i < 3; i++)
        push(descriptor(6, 2, 31, 15, 4));
      cycles(200);
      check(model.queue[6].size() == 1, "third maximum wave launched on a full CU");
      verify("a CU filled exactly");
      check_read(addr_cu_free(7), '0, '1, "CU_FREE of a full CU");
      count = model.launch_count;
      u_cu.retire(7, 0);
      wait_launches(count + 1, 200, "maximum wave after a retire");
      drain("full CU");
      restore_caps();
      verify("full CU");

      // one lane at full rate on its credits
      restrict_cus(lane_cus(1));
      u_cu.hold = 1'b1;
      for (int i = 0; i < 64; i++)
        push(small_descriptor(i % 16, 2));
      wait_launched(400, "lane burst residents");
      cycles(20);
      lane_edges[1].delete();
      log_on = 1'b1;
      u_cu.retire_all();
      wait_quiet(1000, "lane burst");
      log_on = 1'b0;
      first = 8;
      sent = lane_edges[1].size() - first;
      check(rate(sent, lane_edges[1][first], lane_edges[1][lane_edges[1].size() - 1]) >= 0.95,
            $sformatf("lane 1 took %0d events in %0d cycles", sent,
                      lane_edges[1][lane_edges[1].size() - 1] - lane_edges[1][first] + 1));
      restore_caps();
      verify("lane burst");

      // the largest request, with mask bits beyond the CUs
      u_cu.hold = 1'b1;
      for (int i = 0; i < 40; i++)
        push(small_descriptor(i % 8, 1));
      wait_launched(400, "large request residents");
      cycles(80);
      request(13, 6, 15, 20'hFFFFF, handshake);
      wait_lifted(2000, "large request");
      check(model.formed == 15, $sformatf("%0d saves for a request of 15", model.formed));
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0F0F, 32'h0000_FFFF, "PREEMPT_COUNT of 15");

      // a request for no saves completes at once
      request(13, 6, 0, ALL_CUS, handshake);
      wait_lifted(40, "request for no saves");
      check(model.formed == 0, "save command for a request of 0");
      drain("large request");
      verify("large request");
    endtask

    // traffic that runs by itself until stopped
    task start_traffic(int count, int gap);
      u_cu.hold = 1'b0;
      u_cu.life_min = 20;
      u_cu.life_max = 200;
      u_source.gap_percent = gap;
      for (int i = 0; i < count; i++) begin
        int ctx;
        ctx = wrc_bench_util::random_range(0, 11);
        push(descriptor(ctx, ctx % 7, wrc_bench_util::random_range(0, 6), wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(1, 4)));
      end
    endtask

    task watch_no_bist(int length, bit done_expected, string what);
      for (int i = 0; i < length; i += 50) begin
        check_read(ADDR_STATUS, 32'(done_expected) << STATUS_BIST_DONE, 32'h0000_0083, what);
        cycles(50);
      end
    endtask

    task test_reset_fclk();
      tap_status_t status;
      longint handshake;
      logic [31:0] marker;
      int taken;

      // BIST over the TAP leaves its request bit at 1
      bist_active = 1'b1;
      tap_idcode_after_reset();
      tap_start(1'b1);
      do
        tap_status(status);
      while (!status[TAP_DONE]);
      bist_active = 1'b0;
      model.bist_done();
      check_bist_result('1, "BIST over the TAP");

      for (int round = 0; round < 2; round++) begin
        start_traffic(800, 20);
        cycles(300 + 137 * round);
        if (round == 1) begin
          u_cu.sv_mode = SV_HELD;
          request(15, 7, 3, ALL_CUS, handshake);
          wait_save(100, "save held at reset");
        end

        // reset in mid-traffic
        drive_reset(1'b0);
        cycles(6);
        u_cu.sv_mode = SV_READY;
        marker = {10'b0, 6'd24, 1'b0, 7'd60, 8'd112 + 8'(round)};
        drive_reset(1'b1);
        fork
          reg_write(addr_cu_cap(7), marker);
          request(15, 7, 2, ALL_CUS, handshake);
          tap_idcode();
          wait_accepting();
        join
        check_read(addr_cu_cap(7), marker, '1, "AHB-Lite write in the first cycle after rst_n");
        calibrate_time();
        tap_status(status);
        check(status == '0, $sformatf("TAP BIST_STATUS after rst_n reads %h", status));
        watch_no_bist(800, 1'b0, "BIST status after rst_n");
        wait_lifted(4000, "request after rst_n");
        drain("after rst_n");
        verify($sformatf("after rst_n %0d", round));
        reg_write(addr_cu_cap(7), RESET_CAP);
      end
      $display("bench: first acceptance %0d cycles after rst_n", worst_first_accept);
    endtask

    task test_reset_tck();
      tap_status_t status;
      logic [31:0] data;
      int taken;

      // BIST over AHB-Lite on a quiescent block
      bist_over_ahb(taken);
      check_bist_result('1, "BIST over AHB-Lite");

      for (int round = 0; round < 2; round++) begin
        start_traffic(800, 20);
        cycles(400);

        // TAP reset in mid-traffic, then an access in its first cycle
        u_tap.pulse_reset();
        fork
          tap_idcode_after_reset();
          reg_read(ADDR_STATUS, data);
        join
        tap_status(status);
        check(status[NUM_MACROS-1:0] == '1 && status[TAP_DONE] == 1'b1 && status[TAP_RUNNING] == 1'b0,
              $sformatf("TAP BIST_STATUS after tap_trst_n reads %h", status));
        watch_no_bist(600, 1'b1, "BIST status after tap_trst_n");
        drain("after tap_trst_n");
        verify($sformatf("after tap_trst_n %0d", round));

        // tap_tms is ignored at the first two tck edges after tap_trst_n rises.
        // With 0 at edge 2 and 1 at edge 3 the TAP is still in Test-Logic-Reset
        // and then goes to Run-Test/Idle; one that left reset an edge early
        // would now be shifting IDCODE.
        begin
          logic out;
          u_tap.pulse_reset();
          u_tap.step(1'b0, 1'b0, out);
          u_tap.step(1'b1, 1'b0, out);
          u_tap.step(1'b0, 1'b0, out);
          u_tap.step(1'b0, 1'b0, out);
          for (int i = 0; i < 4; i++) begin
            u_tap.step(1'b0, 1'b0, out);
            check(out === 1'b0, "TAP left Test-Logic-Reset before the third tck edge after tap_trst_n");
          end
          tap_idcode();
        end

        // a fresh TAP start still works, and leaves its request bit at 1
        if (round == 0) begin
          bist_active = 1'b1;
          tap_start(1'b1);
          do
            tap_status(status);
          while (!status[TAP_DONE] || status[TAP_RUNNING]);
          bist_active = 1'b0;
          model.bist_done();
          check_bist_result('1, "BIST over the TAP after tap_trst_n");
        end
      end
    endtask

    // Frees at the end of a victim-list sweep. A retire of the kept victim
    // (record 0) wakes the CU's idle scanner, which then reads the CU's 32
    // records once. Records 1 and 2 hold the next two victims, record 2 the
    // dearer by its deadline and cost, and record 2 is freed an offset later;
    // the right offset puts that free on the last of those reads. The request
    // that follows must save record 1 and then still find the dearer eligible
    // wave in record 30.
    task free_at_sweep_end(int cu, int offset);
      longint handshake;
      string what;
      what = $sformatf("free %0d cycles into a sweep on CU %0d", offset, cu);

      restrict_cus(cu_bit(cu));
      u_cu.hold = 1'b1;
      push(descriptor(8, 0, 1, 0, 1));
      push(weighted(4, 1, 16'hFF00, 0));
      push(weighted(5, 1, 16'h0100, 255));
      for (int i = 0; i < 27; i++)
        push(descriptor(6, 7, 0, 0, 1));
      push(descriptor(3, 2, 1, 0, 1));
      wait_launched(200, what);
      cycles(250);

      u_cu.retire(cu, 0);
      cycles(offset);
      u_cu.retire(cu, 2);
      request(14, 7, 3, 20'(1) << cu, handshake);
      wait_lifted(1000, what);
      check(model.records[cu][1].save_formed && model.records[cu][30].save_formed,
            $sformatf("%s: the waves in records 1 and 30 were not both saved", what));
      restore_caps();
      drain(what);
    endtask

    task test_hazards();
      longint count;
      real others;
      longint handshake;
      logic [31:0] data;

      // frees at the end of a sweep, on every CU. In this design the scanner
      // reads a bank's even CU first, and these offsets put the second free
      // on the last read of the CU's records; the checks hold for any offset.
      for (int c = 0; c < num_cu; c++)
        for (int offset = -1; offset <= 1; offset++)
          free_at_sweep_end(c, (c % 2 == 0 ? 34 : 66) + offset);
      verify("frees at the end of a sweep");

      // a head that fits nowhere squashes every younger pick of its context
      write_caps('1, {10'b0, 6'd3, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      u_cu.hold = 1'b1;
      for (int i = 0; i < 12; i++)
        push(descriptor(1, 4, 1, 0, i == 3 ? 4 : 1));
      cycles(200);
      check(model.queue[1].size() == 9, $sformatf("%0d of context 1 launched, not 3", 12 - model.queue[1].size()));
      reg_write(addr_cu_cap(6), RESET_CAP);
      wait_launched(200, "squash");
      write_caps('1, {10'b0, 6'd3, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      for (int i = 0; i < 8; i++)
        push(descriptor(1, 4, 1, 0, i == 0 ? 4 : 1));
      cycles(200);
      check(model.queue[1].size() == 8, "context 1 launched past a head that fits nowhere");
      reg_write(addr_cu_cap(11), RESET_CAP);
      wait_launched(200, "squash at the head");
      restore_caps();
      drain("squash");
      verify("squash");

      // a starved high-priority context leaves the rate of the others
      write_caps('1, {10'b0, 6'(RESET_CAP_SLOTS), 1'b0, 7'(RESET_CAP_SCRATCH), 8'd30});
      u_cu.hold = 1'b0;
      u_cu.life_min = 20;
      u_cu.life_max = 60;
      push(descriptor(7, 7, 31, 0, 1));
      cycles(20);
      launch_edges.delete();
      log_on = 1'b1;
      count = model.launch_count;
      for (int i = 0; i < 1400; i++)
        push(descriptor(i % 4, 2, wrc_bench_util::random_range(0, 2), wrc_bench_util::random_range(0, 1), 1));
      wait_launches(count + 1400, 4000, "others beside a starved context");
      log_on = 1'b0;
      others = rate(1200, launch_edges[100], launch_edges[1299]);
      $display("bench: other contexts launch %0.3f per cycle beside a waiting context", others);
      check(others >= 0.9, $sformatf("other contexts launch only %0.3f per cycle", others));
      check(model.queue[7].size() == 1, "a wave launched on a CU without room");
      reg_write(addr_cu_cap(0), RESET_CAP);
      wait_launched(300, "starved context after room");
      restore_caps();
      drain("starved context");
      verify("starved context");

      // same-entry charges in successive launches
      restrict_cus(16'h0020);
      u_cu.hold = 1'b1;
      begin
        int order[16];
        order = '{1, 1, 2, 1, 2, 2, 1, 2, 2, 2, 1, 1, 1, 2, 2, 1};
        foreach (order[i])
          push(descriptor(order[i], 3, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), wrc_bench_util::random_range(1, 2)));
      end
      wait_launched(200, "same-entry charges");
      cycles(20);
      verify("same-entry charges");

      // same-entry events 1, 2 and 3 cycles apart, with and without other entries between
      begin
        int ones[$];
        int twos[$];
        int order[$];
        for (int r = 0; r < num_records; r++)
          if (u_cu.alive[5][r])
            if (desc_context(u_cu.wave[5][r]) == 1)
              ones.push_back(r);
            else
              twos.push_back(r);
        // 1a 1b | 1c 2a 1d | 1e 2b 2c 1f | 1g - 1h | 2d - - 2e | 2f 2g 2h
        order = '{1, 1, 1, 2, 1, 1, 2, 2, 1, 1, 0, 1, 2, 0, 0, 2, 2, 2, 2};
        foreach (order[i])
          if (order[i] == 0)
            u_cu.pause(1);
          else if (order[i] == 1 && ones.size() > 0)
            u_cu.retire(5, ones.pop_front());
          else if (order[i] == 2 && twos.size() > 0)
            u_cu.retire(5, twos.pop_front());
      end
      wait_quiet(400, "same-entry events");
      verify("same-entry events");

      // launch and retire on one entry in the same cycles, read while it changes
      u_cu.hold = 1'b1;
      for (int i = 0; i < 10; i++)
        push(descriptor(1, 3, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), 1));
      wait_launched(200, "entry overlap residents");
      cycles(20);
      count = model.launch_count;
      for (int i = 0; i < 10; i++)
        push(descriptor(1, 3, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), 1));
      wait_launches(count + 1, 50, "entry overlap");
      for (int r = 0; r < num_records; r++)
        if (u_cu.alive[5][r] && model.records[5][r].launch_time < model.now - 10)
          u_cu.retire(5, r);
      for (int i = 0; i < 6; i++) begin
        longint from_time;
        from_time = model.now;
        u_ahb.add(NONSEQ, 1'b0, addr_charge(1, 5, i % 2), '0);
        u_ahb.add(NONSEQ, 1'b0, addr_release(1, 5, i % 2), '0);
        u_ahb.run();
        model.check_sum_later(CHARGE, 1, 5, i % 2, u_ahb.results[0], from_time, model.now);
        model.check_sum_later(RELEASE, 1, 5, i % 2, u_ahb.results[1], from_time, model.now);
      end
      wait_launched(200, "entry overlap");
      cycles(20);
      verify("launch and retire on one entry");

      // back-to-back events on one entry on every lane at once
      restrict_cus(cu_bit(1) | cu_bit(CUS_PER_LANE + 1) | cu_bit(2 * CUS_PER_LANE + 1) |
                   cu_bit(3 * CUS_PER_LANE + 1));
      u_cu.hold = 1'b1;
      for (int i = 0; i < 32; i++)
        push(descriptor(3, 3, wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), 1));
      wait_launched(200, "lane entries");
      cycles(20);
      u_cu.retire_all();
      wait_quiet(400, "lane entries");
      restore_caps();
      drain("hazards");
      verify("same-entry events on every lane");
    endtask

    // An action taken now, at a rising edge, is seen by the block at the next
    // edge. This waits for the edge before the given one.
    task before_edge(longint target, string what);
      @(negedge fclk);
      if (model.now > target - 2)
        fail($sformatf("%s: the bench missed edge %0d", what, target));
      while (model.now < target - 2)
        @(negedge fclk);
      @(posedge fclk);
    endtask

    function int record_of(int cu, logic [127:0] desc);
      for (int r = 0; r < num_records; r++)
        if (u_cu.alive[cu][r] && u_cu.wave[cu][r] === desc)
          return r;
      fail($sformatf("wave %h is not resident on CU %0d", desc, cu));
      return 0;
    endfunction

    int launch_latency;
    int worst_answer;
    int steps;
    int group_cu[NUM_BANKS];
    int record_a[NUM_BANKS];
    logic [127:0] wave_e[NUM_BANKS];

    function logic [127:0] shortfall_wave(int ctx, int prio, int deadline, int cost, int reg_granules,
                                          int scratch_granules, int slots);
      logic [95:0] payload;
      payload = {wrc_bench_util::random_word(), wrc_bench_util::random_word(), wrc_bench_util::random_word()};
      return make_desc(ctx, prio, deadline, reg_granules, scratch_granules, slots, cost, payload[84:0]);
    endfunction

    // Group position p gets NUM_BANKS - p register and as many scratch
    // granules (8 - p at 16 CUs). Its E
    // takes all the register granules and its D all the scratch granules. The
    // E and the D of each step launch in position order, so each fits only
    // its own CU, because the earlier CUs have given theirs away and the later
    // ones have fewer. CUs outside the group get no slots.
    task shortfall_caps(int slots);
      logic [31:0] value[NUM_CU];
      for (int c = 0; c < num_cu; c++)
        value[c] = {10'b0, 6'd0, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)};
      for (int p = 0; p < NUM_BANKS; p++)
        value[group_cu[p]] = {10'b0, 6'(slots), 1'b0, 7'(NUM_BANKS - p), 8'(NUM_BANKS - p)};
      for (int c = 0; c < num_cu; c++)
        u_ahb.add(NONSEQ, 1'b1, addr_cu_cap(c), value[c]);
      u_ahb.run();
    endtask

    // A takes two slots, so each CU with three or fewer free gets one
    task shortfall_new_a(string what);
      for (int p = 0; p < NUM_BANKS; p++)
        push(shortfall_wave(1, 1, wrc_bench_util::random_range(0, 65535), wrc_bench_util::random_range(0, 255),
                            0, 0, 2));
      wait_launched(100, what);
      for (int p = 0; p < NUM_BANKS; p++) begin
        record_a[p] = -1;
        for (int r = 0; r < num_records; r++)
          if (u_cu.alive[group_cu[p]][r] && desc_context(u_cu.wave[group_cu[p]][r]) == 1)
            record_a[p] = r;
        check(record_a[p] >= 0, $sformatf("%s: CU %0d got no wave A", what, group_cu[p]));
      end
    endtask

    // One step at one offset on every CU of the group. The CUs hold A, B and
    // C (cheapest first) and have seen no event for 160 cycles, so the block
    // is idle and every scanner has stopped. E, dearer than C, then launches
    // on each CU and restarts its bank's scanner. A retires offset cycles
    // after E's launch, and D, cheaper than B, launches gap cycles after A's
    // event. Once D has retired, a request masked to the CU must be answered
    // with a shortfall within 6 cycles, because B is still known.
    task shortfall_step(int offset, int gap);
      logic [127:0] wave_d[NUM_BANKS];
      longint launch_e[NUM_BANKS];
      longint event_a[NUM_BANKS];
      longint first;
      longint launches;
      longint events;
      longint count;
      int record_d[NUM_BANKS];
      string what;
      what = $sformatf("shortfall with A retired %0d cycles after E and D %0d cycles after A", offset, gap);

      // D of priority 1, or of B's priority and lighter, by turns
      for (int p = 0; p < NUM_BANKS; p++) begin
        wave_e[p] = shortfall_wave(NUM_CONTEXTS - NUM_BANKS + p, 5, 0, 255, NUM_BANKS - p, 0, 1);
        if ((p + offset) % 2 == 0)
          wave_d[p] = shortfall_wave(p, 2, 0, 10, 0, NUM_BANKS - p, 1);
        else
          wave_d[p] = shortfall_wave(p, 1, 0, wrc_bench_util::random_range(0, 255), 0, NUM_BANKS - p, 1);
      end

      // The first E is taken 20 cycles after the block has gone idle. The Es
      // launch 3 cycles apart, so lane neighbours (positions p and p + 4)
      // retire A 12 cycles apart, more than the 8 quiet cycles that a lane
      // needs before A's event. An E whose descriptor would meet a D on the
      // ld_ port moves one cycle on.
      first = last_activity + IDLE_AFTER + 20 + launch_latency;
      if (first < model.now + 4 + launch_latency)
        first = model.now + 4 + launch_latency;
      for (int p = 0; p < NUM_BANKS; p++) begin
        launch_e[p] = p == 0 ? first : launch_e[p - 1] + 3;
        for (int q = 0; q < p; q++)
          if (launch_e[p] == launch_e[q] + offset + gap)
            launch_e[p]++;
        event_a[p] = launch_e[p] + offset;
      end

      // E, A's retire and D, edge by edge
      launches = model.launch_count;
      events = model.event_count;
      for (longint at = launch_e[0] - launch_latency; at <= event_a[NUM_BANKS - 1] + gap; at++) begin
        bit due;
        due = 1'b0;
        for (int p = 0; p < NUM_BANKS; p++)
          if (at == launch_e[p] - launch_latency || at == event_a[p] || at == event_a[p] + gap - launch_latency)
            due = 1'b1;
        if (due) begin
          before_edge(at, what);
          for (int p = 0; p < NUM_BANKS; p++) begin
            if (at == launch_e[p] - launch_latency)
              push(wave_e[p]);
            if (at == event_a[p] + gap - launch_latency)
              push(wave_d[p]);
            if (at == event_a[p])
              u_cu.retire(group_cu[p], record_a[p]);
          end
        end
      end
      wait_launches(launches + 2 * NUM_BANKS, 100, what);

      for (int p = 0; p < NUM_BANKS; p++) begin
        int cu;
        int record_e;
        longint late;
        cu = group_cu[p];
        record_e = record_of(cu, wave_e[p]);
        check(record_launch_edge[cu][record_e] == launch_e[p],
              $sformatf("%s on CU %0d: E launched in cycle %0d, not %0d", what, cu,
                        record_launch_edge[cu][record_e], launch_e[p]));
        check(cu_event_edge[cu] == event_a[p], $sformatf("%s on CU %0d: A's event went out in cycle %0d, not %0d",
                                                         what, cu, cu_event_edge[cu], event_a[p]));
        record_d[p] = record_of(cu, wave_d[p]);
        late = record_launch_edge[cu][record_d[p]] - event_a[p];
        check(late == gap, $sformatf("%s on CU %0d: D launched %0d cycles after A's event", what, cu, late));
      end

      // D retires, then one request per CU, priority 2 as B's
      before_edge(model.now + 3, what);
      for (int p = 0; p < NUM_BANKS; p++)
        u_cu.retire(group_cu[p], record_d[p]);
      wait_events(events + 2 * NUM_BANKS, 50, what);
      cycles(10);
      for (int p = 0; p < NUM_BANKS; p++) begin
        string where;
        int answer;
        where = $sformatf("%s on CU %0d", what, group_cu[p]);
        count = u_request.taken_count;
        u_request.push(make_request(15, 2, 1 + steps % 3, 20'(1) << group_cu[p]));
        while (u_request.taken_count == count)
          @(negedge fclk);
        wait_lifted(300, where);
        answer = int'(model.lifted_time - model.request_time);
        check(answer <= 6, $sformatf("%s: pq_ready rose %0d cycles after the handshake, not within 6", where, answer));
        check(model.formed == 0, $sformatf("%s: %0d saves for waves of the request's priority", where, model.formed));
        check_read(ADDR_STATUS, 32'h1 << STATUS_SHORTFALL, 32'h0000_00F0, {where, ": STATUS"});
        if (answer > worst_answer)
          worst_answer = answer;
        steps++;
      end

      // next A, then E retires, which starts the next quiet period
      shortfall_new_a(what);
      count = model.event_count;
      for (int p = 0; p < NUM_BANKS; p++)
        u_cu.retire(group_cu[p], record_of(group_cu[p], wave_e[p]));
      wait_events(count + NUM_BANKS, 50, what);
    endtask

    // The CUs of one parity run side by side, one per wave table bank. They
    // take their positions lane by lane in turn, lanes with more of them
    // first, so that CUs of one lane are 4 positions apart. B and C stay
    // resident for the whole group.
    task shortfall_group(int parity);
      int gaps[3];
      int count[NUM_LANES];
      int lanes[$];
      int n;
      string what;
      gaps = '{5, 8, 13};
      what = $sformatf("shortfall on the %s CUs", parity ? "odd" : "even");
      for (int q = 0; q < num_lanes; q++) begin
        count[q] = 0;
        for (int c = q * CUS_PER_LANE; c < (q + 1) * CUS_PER_LANE; c++)
          if (c % 2 == parity)
            count[q]++;
      end
      for (int most = CUS_PER_LANE; most > 0; most--)
        for (int q = 0; q < num_lanes; q++)
          if (count[q] == most)
            lanes.push_back(q);
      n = 0;
      for (int rank = 0; n < NUM_BANKS; rank++)
        foreach (lanes[i]) begin
          int seen;
          seen = 0;
          for (int c = lanes[i] * CUS_PER_LANE; c < (lanes[i] + 1) * CUS_PER_LANE; c++)
            if (c % 2 == parity) begin
              if (seen == rank) begin
                group_cu[n] = c;
                n++;
              end
              seen++;
            end
        end
      begin
        string text;
        text = "";
        foreach (group_cu[p])
          text = {text, $sformatf(" %0d", group_cu[p])};
        $display("bench: %s: positions on CUs%s", what, text);
      end

      u_cu.hold = 1'b1;
      shortfall_caps(1);
      for (int p = 0; p < NUM_BANKS; p++)
        push(shortfall_wave(2, 2, 0, 200, 0, 0, 1));
      wait_launched(100, what);
      shortfall_caps(2);
      for (int p = 0; p < NUM_BANKS; p++)
        push(shortfall_wave(3, 3, wrc_bench_util::random_range(0, 65535), wrc_bench_util::random_range(0, 255),
                            0, 0, 1));
      wait_launched(100, what);
      shortfall_caps(4);
      shortfall_new_a(what);
      shortfall_caps(6);

      for (int offset = 0; offset <= 69; offset++)
        shortfall_step(offset, 4);

      // later launches of D, at fewer offsets
      for (int g = 0; g < 3; g++)
        for (int offset = 5 * g; offset <= 69; offset += 16)
          shortfall_step(offset, gaps[g]);
      restore_caps();
      drain(what);
    endtask

    task test_shortfall();
      logic [127:0] warm;
      longint start;
      worst_answer = 0;
      steps = 0;

      // one wave on an idle CU gives the launch latency
      restrict_cus(16'h0020);
      u_cu.hold = 1'b1;
      warm = weighted(6, 3, 0, 0);
      before_edge(model.now + 4, "shortfall latency");
      push(warm);
      wait_launches(1, 100, "shortfall latency");
      launch_latency = model.last_latency;
      u_cu.retire(5, record_of(5, warm));
      wait_events(1, 50, "shortfall latency");
      $display("bench: launch latency %0d cycles on an idle block", launch_latency);

      start = model.now;
      shortfall_group(0);
      shortfall_group(1);
      $display("bench: shortfall on every CU with A retired 0 to 69 cycles after E and D 4 cycles after A, and at 14 offsets with D 5, 8 or 13 cycles after A: %0d requests in %0d cycles, pq_ready again within %0d cycles",
               steps, model.now - start, worst_answer);
      verify("shortfall");
    endtask

    task test_random();
      int duration;
      int hold_until;
      int prio_of[NUM_CONTEXTS];
      duration = 12000;
      void'($value$plusargs("cycles=%d", duration));
      for (int k = 0; k < num_contexts; k++)
        prio_of[k] = wrc_bench_util::random_range(0, 6);
      u_source.gap_percent = 25;
      u_source.noise = 1'b1;
      u_cu.noise = 1'b1;
      u_cu.hold = 1'b0;
      u_cu.life_min = 5;
      u_cu.life_max = 300;
      u_cu.save_delay_max = 20;
      u_cu.sv_mode = SV_RANDOM;
      hold_until = 0;

      for (int t = 0; t < duration; t++) begin
        @(negedge fclk);
        if (u_source.backlog() < 6 && wrc_bench_util::random_chance(70)) begin
          int ctx;
          ctx = wrc_bench_util::random_range(0, 13);
          if (wrc_bench_util::random_chance(1))
            prio_of[ctx] = wrc_bench_util::random_range(0, 6);
          push(descriptor(ctx, prio_of[ctx], wrc_bench_util::random_range(0, 8), wrc_bench_util::random_range(0, 4), wrc_bench_util::random_range(1, 4)));
        end

        if (t == hold_until)
          u_cu.sv_mode = SV_RANDOM;
        if (wrc_bench_util::random_chance(1) && wrc_bench_util::random_chance(5)) begin
          u_cu.sv_mode = SV_HELD;
          hold_until = t + wrc_bench_util::random_range(20, 120);
        end

        if (!model.request_active() && !request_claimed && pq_valid === 1'b0 && wrc_bench_util::random_chance(1) &&
            wrc_bench_util::random_chance(20)) begin
          int ctx;
          int prio;
          int saves;
          logic [19:0] mask;
          ctx = wrc_bench_util::random_range(14, 15);
          prio = wrc_bench_util::random_range(3, 7);
          saves = wrc_bench_util::random_range(0, 8);
          mask = 20'(wrc_bench_util::random_word());
          for (int i = wrc_bench_util::random_range(0, 3); i > 0; i--)
            push(descriptor(ctx, prio, wrc_bench_util::random_range(0, 4), wrc_bench_util::random_range(0, 2), 1));
          // claimed before the fork, since a forked process may start a cycle late
          request_claimed = 1'b1;
          fork
            begin
              longint handshake;
              request(ctx, prio, saves, mask, handshake);
              request_claimed = 1'b0;
            end
          join_none
        end

        if (!u_ahb.running && !ahb_claimed && wrc_bench_util::random_chance(3)) begin
          int pick;
          pick = wrc_bench_util::random_range(0, 19);
          ahb_claimed = 1'b1;
          fork
            begin
              longint from_time;
              logic [31:0] data;
              int k;
              int c;
              int word;
              k = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
              c = wrc_bench_util::random_range(0, NUM_CU - 1);
              word = wrc_bench_util::random_range(0, 1);
              from_time = model.now;
              if (pick == 0 && model.request_active())
                reg_write(ADDR_PREEMPT_CLEAR, 32'h1);
              else if (pick == 1)
                reg_write(addr_cu_cap(c), {10'b0, 6'(wrc_bench_util::random_range(4, 40)), 1'b0, 7'(wrc_bench_util::random_range(4, 90)),
                                           8'(wrc_bench_util::random_range(8, 200))});
              else if (pick < 8) begin
                reg_read(addr_charge(k, c, word), data);
                model.check_sum_later(CHARGE, k, c, word, data, from_time, model.now);
              end else if (pick < 14) begin
                reg_read(addr_release(k, c, word), data);
                model.check_sum_later(RELEASE, k, c, word, data, from_time, model.now);
              end else if (pick < 17) begin
                reg_read(ADDR_ID, data);
                if (data !== ID_VALUE)
                  fail("ID read wrong in traffic");
              end else begin
                reg_read(ADDR_EVENT_ERROR, data);
                if (data !== '0)
                  fail($sformatf("EVENT_ERROR reads %h in traffic with correct events", data));
              end
              ahb_claimed = 1'b0;
            end
          join_none
        end
      end

      // stop and settle
      while (pq_valid === 1'b1 || u_ahb.running || ahb_claimed || request_claimed)
        @(negedge fclk);
      u_cu.sv_mode = SV_READY;
      restore_caps();
      drain("random");
      verify("random end");
    endtask


    // event protocol errors

    int fresh_next[NUM_CU];

    function void fresh_records();
      for (int c = 0; c < num_cu; c++)
        fresh_next[c] = NUM_RECORDS - 1;
    endfunction

    // a record of the CU that has held no wave since reset, from the top down
    function int fresh_record(int cu);
      int rec;
      rec = fresh_next[cu];
      fresh_next[cu]--;
      if (rec < 0 || model.records[cu][rec].used_once || model.records[cu][rec].tainted)
        fail($sformatf("no fresh record left on CU %0d", cu));
      return rec;
    endfunction

    function logic [23:0] stray_event(bit save_done, int cu, int rec, int ctx);
      return make_raw_event(save_done, cu, rec, ctx, wrc_bench_util::random_range(0, 31),
                            wrc_bench_util::random_range(0, 15), wrc_bench_util::random_range(1, 4));
    endfunction

    // every lane empty, its credits back and no pause pending, so that an
    // event sent now is applied 3 edges later
    task wait_lanes_idle(string what);
      int n;
      bit idle;
      n = 0;
      do begin
        idle = model.errors_settled();
        for (int q = 0; q < num_lanes; q++)
          if (u_cu.outbox_size(q) > 0 || model.credits[q] != LANE_CREDITS || model.now <= model.lane_fuzzy_until[q] ||
              model.lane_last_max[q] >= model.now)
            idle = 1'b0;
        if (!idle) begin
          @(negedge fclk);
          n++;
          if (n > 2000)
            fail($sformatf("%s: lanes still busy after %0d cycles", what, n));
        end
      end while (!idle);
    endtask

    task clear_event_error(string what);
      reg_write(ADDR_EVENT_ERROR, 32'h1);
      expect_no_event_error({what, ": after the clear"});
    endtask

    // One stray event on each lane of the set, all sampled at one edge. The
    // fields of the lowest lane come back.
    task stray_same_edge(input logic [3:0] lanes, input string what, output int lane, output int cu,
                         output int rec, output int ctx);
      longint at_edge;
      wait_lanes_idle(what);
      at_edge = model.now + 3;
      before_edge(at_edge, what);
      for (int q = num_lanes - 1; q >= 0; q--)
        if (lanes[q]) begin
          lane = q;
          cu = q * CUS_PER_LANE + wrc_bench_util::random_range(0, CUS_PER_LANE - 1);
          rec = fresh_record(cu);
          ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
          u_cu.inject(stray_event(wrc_bench_util::random_chance(50), cu, rec, ctx), q);
        end
      cycles(2);
      for (int q = 0; q < num_lanes; q++)
        if (lanes[q] && model.lane_last_sent[q] != at_edge)
          fail($sformatf("%s: lane %0d sent in cycle %0d, not %0d", what, q, model.lane_last_sent[q], at_edge));
    endtask

    // One error of a kind on one CU: 0 a second retire, 1 a save-done after
    // the retire, 2 an event for a record that never held a wave.
    task error_of_kind(int cu, int kind, bit save_done);
      int lane;
      int rec;
      int ctx;
      int waves;
      longint count;
      logic [23:0] ev;
      logic [31:0] expected;
      string what;
      string names[3];
      names = '{"second retire", "save-done after the retire", "event for a record never launched"};
      what = $sformatf("%s on CU %0d", names[kind], cu);
      lane = cu / CUS_PER_LANE;

      // waves on the CU, the last of which takes the error
      if (kind < 2) begin
        restrict_cus(cu_bit(cu));
        u_cu.hold = 1'b1;
        waves = 1 + (cu + kind) % 4;
        for (int i = 0; i < waves; i++)
          push(descriptor(wrc_bench_util::random_range(0, NUM_CONTEXTS - 1), wrc_bench_util::random_range(0, 6),
                          wrc_bench_util::random_range(0, 3), wrc_bench_util::random_range(0, 1), 1));
        wait_launched(200, what);
      end

      if (kind == 2) begin
        rec = fresh_record(cu);
        ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
        ev = stray_event(save_done, cu, rec, ctx);
      end else begin
        rec = model.last_record;
        ctx = desc_context(u_cu.wave[cu][rec]);
        ev = make_event(kind == 1, cu, rec, u_cu.wave[cu][rec]);
      end
      expected = event_error_word(1'b1, lane, cu, rec, ctx, 1);

      // its own event first
      if (kind < 2) begin
        count = model.event_count;
        u_cu.retire(cu, rec);
        wait_events(count + 1, 50, what);
        expect_no_event_error({what, ": the first event"});
      end

      u_cu.inject(ev, lane);
      expect_event_error(expected, what);
      clear_event_error(what);
    endtask

    // A second event on every CU for a record that every other CU holds, with
    // the records beside it held on its own CU
    task errors_among_residents();
      restart("errors among residents");
      u_cu.hold = 1'b1;
      for (int i = 0; i < (NUM_CU + 6) * NUM_CU; i++)
        push(descriptor(i % 12, 1 + i % 5, wrc_bench_util::random_range(0, 2), 0, 1));
      wait_launched(1500, "errors among residents");
      for (int c = 0; c < num_cu; c++) begin
        int rec;
        longint count;
        logic [31:0] expected;
        string what;
        rec = 4 + c;
        what = $sformatf("second event for CU %0d record %0d among residents", c, rec);
        for (int d = 0; d < num_cu; d++)
          check(u_cu.held(d, rec) && (d != c || (u_cu.held(c, rec - 1) && u_cu.held(c, rec + 1))),
                $sformatf("%s: CU %0d does not hold the records around it", what, d));
        expected = event_error_word(1'b1, c / CUS_PER_LANE, c, rec, desc_context(u_cu.wave[c][rec]), 1);
        count = model.event_count;
        u_cu.retire(c, rec);
        wait_events(count + 1, 50, what);
        u_cu.inject(make_event(1'(c % 2), c, rec, u_cu.wave[c][rec]), c / CUS_PER_LANE);
        expect_event_error(expected, what);
        clear_event_error(what);
      end
      drain("errors among residents");
      verify("errors among residents");
    endtask

    // Amounts other than the launch's are not reported, while a second event
    // for that wave still is
    task wrong_amounts();
      logic [23:0] ev;
      logic [31:0] expected;
      longint count;
      int cu;
      int rec;
      string what;
      cu = 7;
      what = "an event with other amounts than the launch's";
      restart(what);
      restrict_cus(cu_bit(cu));
      u_cu.hold = 1'b1;
      push(descriptor(5, 2, 1, 0, 1));
      push(descriptor(13, 2, 9, 4, 2));
      wait_launched(200, what);
      rec = model.last_record;
      ev = make_event(1'b0, cu, rec, u_cu.wave[cu][rec]);
      ev[10:9] = ev[10:9] + 2'd1;
      ev[19:15] = ev[19:15] + 5'd3;
      ev[23:20] = ev[23:20] + 4'd5;
      expected = event_error_word(1'b1, cu / CUS_PER_LANE, cu, rec, desc_context(u_cu.wave[cu][rec]), 1);
      count = model.event_count;
      u_cu.forget(cu, rec);
      u_cu.inject(ev, cu / CUS_PER_LANE);
      wait_events(count + 1, 50, what);
      expect_no_event_error(what);
      check_read(addr_cu_resident(cu), 32'(0), 32'(1) << rec, {what, ": CU_RESIDENT"});
      u_cu.inject(make_event(1'b1, cu, rec, u_cu.wave[cu][rec]), cu / CUS_PER_LANE);
      expect_event_error(expected, {what, ", then a second event"});
      clear_event_error(what);
      restore_caps();
      drain(what);
    endtask

    // An erroneous event may leave free room on a CU whose capacity is 0, so
    // each CU starts from rst_n to keep the waves on it.
    task error_kinds();
      for (int q = 0; q < num_lanes; q++)
        for (int side = 0; side < 2; side++) begin
          int field;
          int cu;
          field = side == 0 ? q : CUS_PER_LANE - 1 - q;
          if (side == 1 && field == q)
            field = (field + 1) % CUS_PER_LANE;
          cu = q * CUS_PER_LANE + field;
          restart($sformatf("error kinds on CU %0d", cu));
          for (int kind = 0; kind < 3; kind++)
            error_of_kind(cu, kind, 1'((q + side + kind) % 2));
          restore_caps();
          drain("error kinds");
          verify($sformatf("error kinds on CU %0d", cu));
        end
    endtask

    // errors on several lanes at one edge, with the flag clear and set
    task errors_same_edge();
      logic [3:0] sets[10];
      bit clear_before[10];
      int lane;
      int cu;
      int rec;
      int ctx;
      int count;
      logic [31:0] expected;
      sets = '{4'b1010, 4'b1101, 4'b1111, 4'b0001, 4'b1100, 4'b1110, 4'b1111, 4'b0111, 4'b0011, 4'b1000};
      clear_before = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
      count = 0;
      expected = '0;
      foreach (sets[i]) begin
        int n;
        string what;
        what = $sformatf("errors on lanes %b at one edge", sets[i]);
        n = $countones(sets[i]);
        if (clear_before[i]) begin
          clear_event_error(what);
          count = 0;
        end
        stray_same_edge(sets[i], what, lane, cu, rec, ctx);
        if (count == 0)
          expected = event_error_word(1'b1, lane, cu, rec, ctx, 0);
        count += n;
        expected[31:24] = 8'(count);
        expect_event_error(expected, what);
      end
      clear_event_error("errors at one edge");
    endtask

    // a known error in the register, on one lane
    task one_error(int lane, string what, output logic [31:0] word);
      int cu;
      int rec;
      int ctx;
      stray_same_edge(4'(1) << lane, what, lane, cu, rec, ctx);
      word = event_error_word(1'b1, lane, cu, rec, ctx, 1);
    endtask

    // writes that leave the register alone, and writes that clear it
    task clear_writes();
      logic [31:0] previous;
      logic [15:0] others[9];
      others = '{16'h0028, 16'h0020, 16'h0010, 16'h4024, 16'h8024, 16'h1024, 16'h0224, 16'h2024, 16'h3024};

      one_error(2, "writes that do not clear", previous);
      expect_event_error(previous, "a first error");
      reg_write(ADDR_EVENT_ERROR, 32'h0);
      expect_event_error(previous, "EVENT_ERROR after writing 0");
      reg_write(ADDR_EVENT_ERROR, 32'hFFFF_FFFE);
      expect_event_error(previous, "EVENT_ERROR after writing all ones but bit 0");
      foreach (others[i])
        reg_write(others[i], 32'h1);
      reg_write(ADDR_CTRL, 32'h0);
      reg_write(addr_cu_cap(9), RESET_CAP | 32'h1);
      reg_write(addr_cu_cap(9), RESET_CAP);
      expect_event_error(previous, "EVENT_ERROR after writing 1 to other words");
      u_ahb.add(BUSY, 1'b1, ADDR_EVENT_ERROR, 32'h1);
      u_ahb.add(2'b00, 1'b1, ADDR_EVENT_ERROR, 32'h1);
      u_ahb.run();
      expect_event_error(previous, "EVENT_ERROR after BUSY and IDLE transfers");

      // a halfword write to the upper half is a word access
      u_ahb.add(NONSEQ, 1'b1, ADDR_EVENT_ERROR + 16'd2, 32'h1, 3'd1);
      u_ahb.run();
      expect_no_event_error("EVENT_ERROR after a halfword write of 1");

      // writes of 1 with the flag clear leave it clear
      reg_write(ADDR_EVENT_ERROR, 32'h1);
      reg_write(ADDR_EVENT_ERROR, 32'hFFFF_FFFF);
      expect_no_event_error("EVENT_ERROR after clears of a clear register");
    endtask

    // An error taken by the register an offset from the edge at which a clear
    // takes effect (2 edges after the write's address phase). On an empty
    // lane the register takes it 4 edges after the event is sent. At offset 0
    // two lanes err together and both are kept.
    task clear_at_edge(int offset);
      logic [31:0] previous;
      logic [31:0] expected;
      longint write_edge;
      longint event_edge;
      logic [3:0] lanes;
      int lane;
      int cu;
      int rec;
      int ctx;
      string what;
      what = $sformatf("error %0d edges after the clear", offset);
      lanes = offset == 0 ? 4'b1010 : 4'(1) << ((offset + 4) % 4);

      one_error(0, what, previous);
      wait_lanes_idle(what);
      write_edge = model.now + 8;
      event_edge = write_edge + 2 + offset - 4;
      fork
        begin
          before_edge(event_edge, what);
          for (int q = num_lanes - 1; q >= 0; q--)
            if (lanes[q]) begin
              lane = q;
              cu = q * CUS_PER_LANE + wrc_bench_util::random_range(0, CUS_PER_LANE - 1);
              rec = fresh_record(cu);
              ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
              u_cu.inject(stray_event(q % 2 == 1, cu, rec, ctx), q);
            end
        end
        begin
          while (model.now < write_edge - 1)
            @(negedge fclk);
          reg_write(ADDR_EVENT_ERROR, 32'h1);
        end
      join
      cycles(4);
      check(model.clears.size() > 0 && model.clears[model.clears.size() - 1] == write_edge + 2,
            $sformatf("%s: the write's address phase missed cycle %0d", what, write_edge));
      for (int q = 0; q < num_lanes; q++)
        check(!lanes[q] || model.lane_last_sent[q] == event_edge,
              $sformatf("%s: lane %0d sent in cycle %0d, not %0d", what, q, model.lane_last_sent[q], event_edge));

      if (offset < 0)
        expected = '0;
      else
        expected = event_error_word(1'b1, lane, cu, rec, ctx, $countones(lanes));
      expect_event_error(expected, what);
      if (expected[0])
        clear_event_error(what);
    endtask

    // Runs the bus script so that its first address phase is at the given
    // edge. Returns after the script is done.
    task script_at(longint target, string what);
      @(negedge fclk);
      if (model.now > target - 1)
        fail($sformatf("%s: the bench missed edge %0d for the bus", what, target));
      while (model.now < target - 1)
        @(negedge fclk);
      u_ahb.run();
      if (u_ahb.address_edges.size() == 0 || u_ahb.address_edges[0] != target)
        fail($sformatf("%s: the first address phase came in cycle %0d, not %0d", what,
                       u_ahb.address_edges.size() > 0 ? u_ahb.address_edges[0] : -1, target));
    endtask

    // The last read of a script against an expected word, and against the
    // model's EVENT_ERROR after the read's address phase. For STATUS only
    // bit 7 is compared.
    task check_error_read(logic [15:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      logic [31:0] predicted;
      longint read_edge;
      bit exact;
      int last;
      last = u_ahb.results.size() - 1;
      data = u_ahb.results[last];
      read_edge = u_ahb.address_edges[last];
      if (addr == ADDR_STATUS) begin
        if (data[STATUS_EVENT_ERROR] !== expected[0])
          fail($sformatf("%s: STATUS read in cycle %0d has bit 7 %b, expected %b", what, read_edge,
                         data[STATUS_EVENT_ERROR], expected[0]));
      end else if (data !== expected)
        fail($sformatf("%s: EVENT_ERROR read in cycle %0d reads %h, expected %h", what, read_edge, data, expected));
      settle_errors(what);
      model.event_error_at(read_edge, predicted, exact);
      if (!exact || predicted !== expected)
        fail($sformatf("%s: the model has EVENT_ERROR %h%s after cycle %0d, the test expects %h", what, predicted,
                       exact ? "" : " (not exact)", read_edge, expected));
    endtask

    // A read whose address phase is an offset from the edge at which the
    // register takes an error, with the flag clear or already set
    task read_near_error(logic [15:0] addr, int offset, bit flag_set);
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [23:0] ev;
      longint event_edge;
      int lane;
      int cu;
      int rec;
      int ctx;
      string what;
      what = $sformatf("%s read %0d edges from the edge that takes an error%s",
                       addr == ADDR_STATUS ? "STATUS" : "EVENT_ERROR", offset, flag_set ? ", flag set" : "");
      clear_event_error(what);
      old_word = '0;
      if (flag_set) begin
        one_error(3, what, old_word);
        expect_event_error(old_word, {what, ": the first error"});
      end

      lane = (offset + 1 + 3 * int'(flag_set)) % NUM_LANES;
      cu = lane * CUS_PER_LANE + wrc_bench_util::random_range(0, CUS_PER_LANE - 1);
      rec = fresh_record(cu);
      ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
      ev = stray_event(wrc_bench_util::random_chance(50), cu, rec, ctx);
      new_word = flag_set ? old_word : event_error_word(1'b1, lane, cu, rec, ctx, 0);
      new_word[31:24] = old_word[31:24] + 8'd1;

      wait_lanes_idle(what);
      event_edge = model.now + 3;
      before_edge(event_edge, what);
      u_cu.inject(ev, lane);
      u_ahb.add(NONSEQ, 1'b0, addr, '0);
      script_at(event_edge + 4 + longint'(offset), what);
      check(model.lane_last_sent[lane] == event_edge,
            $sformatf("%s: lane %0d sent in cycle %0d, not %0d", what, lane, model.lane_last_sent[lane], event_edge));
      check_error_read(addr, offset < 0 ? old_word : new_word, what);
      expect_event_error(new_word, {what, ": afterwards"});
    endtask

    // A read whose address phase is an offset from the edge at which a clear
    // takes effect, the write and the read in one script. With an error taken
    // at that same edge, the read from then on returns that error alone.
    task read_near_clear(logic [15:0] addr, int offset, bit with_error);
      logic [31:0] old_word;
      logic [31:0] new_word;
      longint write_edge;
      int lane;
      int cu;
      int rec;
      int ctx;
      string what;
      what = $sformatf("%s read %0d edges from the clear%s", addr == ADDR_STATUS ? "STATUS" : "EVENT_ERROR",
                       offset, with_error ? ", an error at the clear" : "");
      clear_event_error(what);
      one_error(offset + 1, what, old_word);
      stray_same_edge(4'b0101, what, lane, cu, rec, ctx);
      old_word[31:24] = 8'd3;
      expect_event_error(old_word, {what, ": before the clear"});

      new_word = '0;
      wait_lanes_idle(what);
      write_edge = model.now + 8;
      if (with_error) begin
        lane = 2 - offset;
        cu = lane * CUS_PER_LANE + wrc_bench_util::random_range(0, CUS_PER_LANE - 1);
        rec = fresh_record(cu);
        ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
        new_word = event_error_word(1'b1, lane, cu, rec, ctx, 1);
        before_edge(write_edge + 2 - 4, what);
        u_cu.inject(stray_event(1'(offset + 1), cu, rec, ctx), lane);
      end
      u_ahb.add(NONSEQ, 1'b1, ADDR_EVENT_ERROR, 32'h1);
      for (int i = 0; i < offset + 1; i++)
        u_ahb.add(2'b00, 1'b0, ADDR_EVENT_ERROR, '0);
      u_ahb.add(NONSEQ, 1'b0, addr, '0);
      script_at(write_edge, what);
      check(u_ahb.address_edges[1] == write_edge + 2 + longint'(offset),
            $sformatf("%s: the read's address phase came in cycle %0d", what, u_ahb.address_edges[1]));
      check(!with_error || model.lane_last_sent[lane] == write_edge - 2,
            $sformatf("%s: lane %0d sent in cycle %0d, not %0d", what, lane, model.lane_last_sent[lane],
                      write_edge - 2));
      check_error_read(addr, offset < 0 ? old_word : new_word, what);
      expect_event_error(new_word, {what, ": afterwards"});
      if (with_error)
        clear_event_error(what);
    endtask

    task reads_at_edges();
      for (int offset = -1; offset <= 1; offset++) begin
        read_near_error(ADDR_EVENT_ERROR, offset, 1'b0);
        read_near_error(ADDR_STATUS, offset, 1'b0);
        read_near_error(ADDR_EVENT_ERROR, offset, 1'b1);
      end
      for (int offset = -1; offset <= 1; offset++)
        for (int with_error = 0; with_error < 2; with_error++) begin
          read_near_clear(ADDR_EVENT_ERROR, offset, 1'(with_error));
          read_near_clear(ADDR_STATUS, offset, 1'(with_error));
        end
    endtask

    // An event on lane q whose CU field lies beyond the lane (4 to 7 at 16
    // CUs, 5 to 7 at 20), alone or with an event for a record never launched
    // on another lane at the same edge. The reported
    // CU is the lane's first CU plus the field, beyond the lane.
    task outside_lane(int q, int field, int other, int rec);
      logic [23:0] ev;
      logic [31:0] expected;
      longint event_edge;
      int ctx;
      int other_cu;
      int other_rec;
      int other_ctx;
      string what;
      what = $sformatf("event on lane %0d for CU field %0d", q, field);
      if (other >= 0)
        what = $sformatf("%s with an error on lane %0d", what, other);

      ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
      ev = make_raw_event(wrc_bench_util::random_chance(50), 0, rec, ctx, wrc_bench_util::random_range(0, 31),
                          wrc_bench_util::random_range(0, 15), wrc_bench_util::random_range(1, 4));
      ev[3:1] = 3'(field);
      expected = event_error_word(1'b1, q, q * CUS_PER_LANE + field, rec, ctx, 1);

      wait_lanes_idle(what);
      event_edge = model.now + 3;
      before_edge(event_edge, what);
      u_cu.inject(ev, q);
      if (other >= 0) begin
        other_cu = other * CUS_PER_LANE + wrc_bench_util::random_range(0, CUS_PER_LANE - 1);
        other_rec = fresh_record(other_cu);
        other_ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
        u_cu.inject(stray_event(wrc_bench_util::random_chance(50), other_cu, other_rec, other_ctx), other);
        if (other < q)
          expected = event_error_word(1'b1, other, other_cu, other_rec, other_ctx, 1);
        expected[31:24] = 8'd2;
      end
      cycles(2);
      check(model.lane_last_sent[q] == event_edge && (other < 0 || model.lane_last_sent[other] == event_edge),
            $sformatf("%s: the events were not sent in cycle %0d", what, event_edge));
      expect_event_error(expected, what);
      clear_event_error(what);
    endtask

    // Every lane and every field beyond it, each lane from its own reset
    // because the effect of such an event on the counters is not specified
    task errors_outside_lane();
      logic [31:0] expected;
      logic [23:0] ev;
      for (int q = 0; q < num_lanes; q++) begin
        restart($sformatf("events outside lane %0d", q));
        for (int field = CUS_PER_LANE; field < 2 * CUS_PER_LANE && field < 8; field++) begin
          outside_lane(q, field, -1, 2 * field - 2 * CUS_PER_LANE);
          outside_lane(q, field, (q + 1 + field % 3) % NUM_LANES, 2 * field - 2 * CUS_PER_LANE + 1);
        end
        verify($sformatf("events outside lane %0d", q));
      end

      // all four lanes at one edge
      restart("events outside every lane");
      wait_lanes_idle("events outside every lane");
      before_edge(model.now + 3, "events outside every lane");
      for (int q = num_lanes - 1; q >= 0; q--) begin
        int ctx;
        ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
        ev = make_raw_event(1'(q % 2), 0, 9 + q, ctx, 2, 1, 1);
        ev[3:1] = 3'(CUS_PER_LANE + (q + 2) % (8 - CUS_PER_LANE));
        u_cu.inject(ev, q);
        expected = event_error_word(1'b1, q, q * CUS_PER_LANE + int'(ev[3:1]), 9 + q, ctx, 4);
      end
      expect_event_error(expected, "events outside every lane");
      restart("after the events outside every lane");
    endtask

    // A second event for a wave whose record has meanwhile been given to a
    // new wave finds the record resident. It is not reported and frees the
    // new wave's record, so the new wave's own event is then an error.
    task event_after_reuse(int cu);
      logic [127:0] first;
      logic [127:0] second;
      longint count;
      int lane;
      int rec;
      string what;
      what = $sformatf("second event after its record was given again on CU %0d", cu);
      lane = cu / CUS_PER_LANE;

      restrict_cus(cu_bit(cu));
      u_cu.hold = 1'b1;
      for (int i = 0; i < cu % 3; i++)
        push(descriptor(0, 1, 1, 0, 1));
      first = descriptor(4 + lane, 2, 3, 1, 1);
      push(first);
      wait_launched(100, what);
      rec = model.last_record;
      count = model.event_count;
      u_cu.retire(cu, rec);
      wait_events(count + 1, 50, what);
      cycles(20);
      expect_no_event_error({what, ": the wave's own event"});

      second = descriptor(8 + lane, 3, 7, 2, 2);
      count = model.launch_count;
      push(second);
      wait_launches(count + 1, 100, what);
      check(model.last_cu == cu && model.last_record == rec,
            $sformatf("%s: the new wave went to CU %0d record %0d, not record %0d", what, model.last_cu,
                      model.last_record, rec));
      cycles(10);

      count = model.event_count;
      u_cu.inject(make_event(1'(cu % 2), cu, rec, first), lane);
      wait_events(count + 1, 50, what);
      expect_no_event_error(what);
      check_read(addr_cu_resident(cu), 32'(0), 32'(1) << rec, {what, ": CU_RESIDENT"});

      count = model.event_count;
      u_cu.retire(cu, rec);
      wait_events(count + 1, 50, what);
      expect_event_error(event_error_word(1'b1, lane, cu, rec, desc_context(second), 1),
                         {what, ", then the new wave's own event"});
      clear_event_error(what);
      restore_caps();
      drain(what);
    endtask

    // An event whose context is not the launch's is the wave's event and is
    // not reported. A second event then reports the context that it carries.
    task other_context(int cu);
      logic [127:0] desc;
      logic [23:0] ev;
      longint count;
      int lane;
      int rec;
      int ctx;
      string what;
      what = $sformatf("an event with another context on CU %0d", cu);
      lane = cu / CUS_PER_LANE;

      restrict_cus(cu_bit(cu));
      u_cu.hold = 1'b1;
      desc = descriptor(cu % NUM_CONTEXTS, 2, 5, 3, 2);
      push(desc);
      wait_launched(100, what);
      rec = model.last_record;

      ev = make_event(1'(cu % 2), cu, rec, desc);
      ev[14:11] = ev[14:11] + 4'd5;
      count = model.event_count;
      u_cu.forget(cu, rec);
      u_cu.inject(ev, lane);
      wait_events(count + 1, 50, what);
      expect_no_event_error(what);
      check_read(addr_cu_resident(cu), 32'(0), 32'(1) << rec, {what, ": CU_RESIDENT"});

      ev = make_event(1'(cu % 2 == 0), cu, rec, desc);
      ctx = (desc_context(desc) + 9) % NUM_CONTEXTS;
      ev[14:11] = 4'(ctx);
      u_cu.inject(ev, lane);
      expect_event_error(event_error_word(1'b1, lane, cu, rec, ctx, 1), {what, ", then a second event"});
      clear_event_error(what);
      restore_caps();
      drain(what);
    endtask

    // An erroneous event may leave free room on a CU whose capacity is 0, so
    // each case starts from rst_n.
    task records_not_waves();
      int cus[4];
      cus = '{2, 5, 8, NUM_CU - 1};
      foreach (cus[i]) begin
        restart($sformatf("record given again on CU %0d", cus[i]));
        event_after_reuse(cus[i]);
        restart($sformatf("another context on CU %0d", cus[(i + 1) % 4]));
        other_context(cus[(i + 1) % 4]);
      end
      verify("records, not waves");
    endtask

    // An event for the record of a launch still to come, sent offset cycles
    // before the launch command. On an empty lane it is applied 3 edges after
    // it is sent, and the record is resident from 2 edges before the launch.
    // At offsets 4 and 5, waves in the same record of other CUs retire at the
    // same edge on the other lanes, and one edge earlier on the same lane.
    task event_before_launch(int cu, int offset, int latency);
      logic [127:0] desc;
      longint accept_edge;
      longint launch_edge;
      longint event_edge;
      longint count;
      int lane;
      int rec;
      int neighbour[NUM_LANES];
      string what;
      what = $sformatf("event %0d cycles before the launch on CU %0d", offset, cu);
      lane = cu / CUS_PER_LANE;

      wait_lanes_idle(what);
      desc = descriptor(8 + (cu + offset) % 8, 2, wrc_bench_util::random_range(0, 31),
                        wrc_bench_util::random_range(0, 15), wrc_bench_util::random_range(1, 4));
      rec = lowest_free_record(cu);
      for (int q = 0; q < num_lanes; q++) begin
        neighbour[q] = -1;
        if (offset == 4 || offset == 5)
          for (int c = q * CUS_PER_LANE; c < (q + 1) * CUS_PER_LANE; c++)
            if (c != cu && u_cu.held(c, rec))
              neighbour[q] = c;
        if ((offset == 4 || offset == 5) && neighbour[q] < 0)
          fail($sformatf("%s: no other CU of lane %0d holds record %0d", what, q, rec));
      end
      accept_edge = model.now + 4;
      launch_edge = accept_edge + latency;
      event_edge = launch_edge - offset;
      count = model.launch_count;
      before_edge(accept_edge, what);
      push(desc);
      if (neighbour[lane] >= 0) begin
        before_edge(event_edge - 1, what);
        u_cu.retire(neighbour[lane], rec);
      end
      if (event_edge > accept_edge)
        before_edge(event_edge, what);
      u_cu.inject(make_event(offset % 2 == 1, cu, rec, desc), lane);
      for (int q = 0; q < num_lanes; q++)
        if (q != lane && neighbour[q] >= 0)
          u_cu.retire(neighbour[q], rec);
      wait_launches(count + 1, 50, what);
      check(model.last_cu == cu && model.last_record == rec && record_launch_edge[cu][rec] == launch_edge &&
            model.lane_last_sent[lane] == event_edge,
            $sformatf("%s: launch on CU %0d record %0d in cycle %0d, event in cycle %0d", what, model.last_cu,
                      model.last_record, record_launch_edge[cu][rec], model.lane_last_sent[lane]));

      if (offset <= 4) begin
        // the early event is the wave's own
        expect_no_event_error(what);
        u_cu.forget(cu, rec);
        check_read(addr_cu_resident(cu), model.expected_resident(cu), '1, {what, ": CU_RESIDENT"});
        if (!model.cu_tainted[cu])
          check_read(addr_cu_free(cu), model.expected_free(cu), '1, {what, ": CU_FREE"});
      end else begin
        // an error, and the record stays with the launched wave until its own event
        expect_event_error(event_error_word(1'b1, lane, cu, rec, desc_context(desc), 1), what);
        check_read(addr_cu_resident(cu), 32'(1) << rec, 32'(1) << rec, {what, ": CU_RESIDENT"});
        count = model.event_count;
        u_cu.retire(cu, rec);
        wait_events(count + 1, 50, what);
        expect_event_error(event_error_word(1'b1, lane, cu, rec, desc_context(desc), 1),
                           {what, ": the wave's own event"});
        check_read(addr_cu_resident(cu), 32'(0), 32'(1) << rec, {what, ": CU_RESIDENT after the event"});
        clear_event_error(what);
      end
    endtask

    task events_before_launch();
      int latency;
      logic [127:0] warm;
      u_cu.hold = 1'b1;

      // launch latency on an idle block
      restrict_cus(16'h0002);
      warm = descriptor(1, 2, 1, 0, 1);
      before_edge(model.now + 4, "launch latency");
      push(warm);
      wait_launches(model.launch_count + 1, 100, "launch latency");
      latency = model.last_latency;
      u_cu.retire(1, record_of(1, warm));
      $display("bench: launch latency %0d cycles on an idle block", latency);

      for (int q = 0; q < num_lanes; q++) begin
        int cu;
        int offsets[5];
        cu = q * CUS_PER_LANE + (q + 1) % CUS_PER_LANE;
        offsets = '{q, 3, 4, 5, 6 + q % 2};
        if (q > 0)
          restart($sformatf("events before their launch on CU %0d", cu));
        u_cu.hold = 1'b1;
        restrict_cus(~cu_bit(cu));
        for (int i = 0; i < 6 * (NUM_CU - 1); i++)
          push(descriptor(i % 8, 1, 0, 0, 1));
        wait_launched(400, "waves on the other CUs");
        restrict_cus(cu_bit(cu));
        for (int i = 0; i < q; i++)
          push(descriptor(q, 1, 0, 0, 1));
        wait_launched(100, "waves below the test record");
        foreach (offsets[i])
          event_before_launch(cu, offsets[i], latency);
        restore_caps();
        drain("events before their launch");
        verify($sformatf("events before their launch on CU %0d", cu));
      end
    endtask

    // Errors on four CUs, one a lane, among launches and events on the other
    // CUs. The four keep the waves that they hold at the start and take no
    // new one, so an erroneous event there never meets a launch.
    task errors_in_traffic();
      logic [NUM_CU-1:0] chosen;
      int chosen_cu[4];
      logic [31:0] expected;
      longint handshake;
      int count;
      foreach (chosen_cu[q])
        chosen_cu[q] = q * CUS_PER_LANE + (q + 1) % CUS_PER_LANE;
      chosen = '0;
      foreach (chosen_cu[i])
        chosen[chosen_cu[i]] = 1'b1;

      restrict_cus(chosen);
      u_cu.hold = 1'b1;
      for (int i = 0; i < 40; i++)
        push(small_descriptor(i % 12, 1 + i % 3));
      wait_launched(300, "waves on the chosen CUs");
      write_caps(chosen, {10'b0, 6'd0, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      write_caps(~chosen, RESET_CAP);
      u_cu.hold_cu = chosen;

      start_traffic(2000, 0);
      u_cu.life_max = 100;
      u_cu.sv_mode = SV_RANDOM;
      cycles(300);
      for (int q = 0; q < num_lanes; q++)
        lane_edges[q].delete();
      log_on = 1'b1;
      expected = '0;
      count = 0;
      for (int i = 0; i < 24; i++) begin
        int q;
        int cu;
        int rec;
        int kind;
        int ctx;
        bit error;
        q = i % 4;
        cu = chosen_cu[(i + i / 4) % 4];
        kind = (i / 4 + i) % 4;
        if (i == 6)
          request(15, 7, 6, ~chosen, handshake);

        // a held wave of the CU for kinds 0, 1 and 3
        rec = -1;
        for (int r = 0; r < num_records; r++)
          if (u_cu.held(cu, r))
            rec = r;
        if (rec < 0)
          kind = 2;

        error = kind != 3;
        if (kind == 2) begin
          rec = fresh_record(cu);
          ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
          u_cu.inject(make_raw_event(q % 2 == 1, cu, rec, ctx, 2, 1, 1), cu / CUS_PER_LANE);
        end else begin
          ctx = desc_context(u_cu.wave[cu][rec]);
          u_cu.retire(cu, rec);
          if (kind < 2)
            u_cu.inject(make_event(kind == 1, cu, rec, u_cu.wave[cu][rec]), cu / CUS_PER_LANE);
        end
        if (error) begin
          if (count == 0)
            expected = event_error_word(1'b1, cu / CUS_PER_LANE, cu, rec, ctx, 0);
          count++;
          expected[31:24] = 8'(count);
        end
        cycles(40 + wrc_bench_util::random_range(0, 20));

        if (i % 8 == 7) begin
          expect_event_error(expected, $sformatf("%0d errors in traffic", count));
          reg_write(ADDR_EVENT_ERROR, 32'h1);
          expect_no_event_error("EVENT_ERROR cleared in traffic");
          expected = '0;
          count = 0;
        end
      end
      log_on = 1'b0;
      check(model.launch_count > 1000 && model.cu_tainted[0] == 1'b0,
            $sformatf("%0d launches in traffic", model.launch_count));
      for (int q = 0; q < num_lanes; q++)
        check(lane_edges[q].size() > 200, $sformatf("lane %0d carried %0d events while errors were sent", q,
                                                   lane_edges[q].size()));
      $display("bench: errors among %0d, %0d, %0d and %0d events on the lanes", lane_edges[0].size(),
               lane_edges[1].size(), lane_edges[2].size(), lane_edges[3].size());
      u_cu.sv_mode = SV_READY;
      wait_launched(4000, "traffic with errors");
      wait_lifted(2000, "traffic with errors");
      restore_caps();
      drain("traffic with errors");
      verify("traffic with errors");
    endtask

    // rst_n with an access in the first cycle after it
    task restart(string what);
      logic [31:0] data;
      drive_reset(1'b0);
      cycles(6);
      drive_reset(1'b1);
      fork
        reg_read(ADDR_EVENT_ERROR, data);
        wait_accepting();
      join
      if (data !== '0)
        fail($sformatf("%s: EVENT_ERROR reads %h in the first cycle after rst_n", what, data));
      calibrate_time();
      fresh_records();
    endtask

    // more than 255 errors, on records that never held a wave
    task error_count_limit();
      logic [31:0] expected;
      int lane;
      int cu;
      int rec;
      int ctx;
      int sent;
      restart("before the error count");

      // 250 errors, every lane at full rate from one edge
      wait_lanes_idle("250 errors");
      before_edge(model.now + 3, "250 errors");
      sent = 0;
      for (int i = 0; i < 63; i++)
        for (int q = 0; q < num_lanes; q++)
          if (sent < 250) begin
            int c;
            int r;
            int k;
            c = q * CUS_PER_LANE + (i + q) % CUS_PER_LANE;
            r = fresh_record(c);
            k = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
            u_cu.inject(stray_event(1'((i + q) % 2), c, r, k), q);
            if (sent == 0)
              expected = event_error_word(1'b1, q, c, r, k, 0);
            sent++;
          end
      expected[31:24] = 8'd250;
      expect_event_error(expected, "250 errors");

      // 254, then 255 by two at one edge, then no further
      stray_same_edge(4'b1111, "254 errors", lane, cu, rec, ctx);
      expected[31:24] = 8'd254;
      expect_event_error(expected, "254 errors");
      stray_same_edge(4'b0110, "256 errors", lane, cu, rec, ctx);
      expected[31:24] = 8'd255;
      expect_event_error(expected, "256 errors");
      stray_same_edge(4'b1111, "260 errors", lane, cu, rec, ctx);
      expect_event_error(expected, "260 errors");
      for (int i = 0; i < 40; i++) begin
        int c;
        c = wrc_bench_util::random_range(0, NUM_CU - 1);
        u_cu.inject(stray_event(1'(i % 2), c, fresh_record(c), i % NUM_CONTEXTS), c / CUS_PER_LANE);
      end
      expect_event_error(expected, "300 errors");

      // the count starts again after a clear
      clear_event_error("300 errors");
      stray_same_edge(4'b1011, "errors after a full count", lane, cu, rec, ctx);
      expect_event_error(event_error_word(1'b1, lane, cu, rec, ctx, 3), "errors after a full count");

      // rst_n clears it
      restart("after 300 errors");
      expect_no_event_error("EVENT_ERROR after rst_n");
    endtask

    task test_event_errors();
      model.allow_errors = 1'b1;
      u_source.noise = 1'b1;
      u_cu.noise = 1'b1;
      fresh_records();
      expect_no_event_error("EVENT_ERROR after reset");
      events_before_launch();
      error_kinds();
      errors_among_residents();
      wrong_amounts();
      clear_writes();
      errors_same_edge();
      for (int offset = -2; offset <= 2; offset++)
        clear_at_edge(offset);
      reads_at_edges();
      verify("clears");
      errors_outside_lane();
      records_not_waves();
      restart("before the traffic");
      errors_in_traffic();
      error_count_limit();
      verify("event errors");
    endtask

    // A second event for record 0 while its retire is held behind a save
    // that waits for sv_ready.
    task second_event_while_held(int cu, bit save_done);
      longint handshake;
      longint count;
      int lane;
      int ctx;
      string what;
      what = $sformatf("second event for a held record on CU %0d", cu);
      lane = cu / CUS_PER_LANE;

      u_cu.hold = 1'b1;
      restrict_cus(~cu_bit(cu));
      for (int i = 0; i < 2 * (NUM_CU - 1); i++)
        push(descriptor(2, 6, 1, 0, 1));
      wait_launched(200, what);
      restrict_cus(cu_bit(cu));
      push(descriptor(3 + lane, 1, 1, 0, 1));
      for (int i = 0; i < 7; i++)
        push(descriptor(2, 6, 1, 0, 1));
      wait_launched(200, what);
      cycles(80);
      ctx = desc_context(u_cu.wave[cu][0]);

      u_cu.sv_mode = SV_HELD;
      request(9, 5, 1, 20'(1) << cu, handshake);
      wait_save(50, what);
      check(save_record(sv_cmd) == 0, $sformatf("%s: the save names record %0d", what, save_record(sv_cmd)));
      count = model.event_count;
      u_cu.retire(cu, 0);
      wait_events(count + 1, 50, what);
      cycles(10);
      check(model.records[cu][0].parked, $sformatf("%s: the retire is not held", what));

      // record 0 of every other CU retires while this one is held
      count = model.event_count;
      for (int c = 0; c < num_cu; c++)
        if (c != cu) begin
          check(u_cu.held(c, 0), $sformatf("%s: CU %0d holds no wave in record 0", what, c));
          u_cu.retire(c, 0);
        end
      wait_events(count + NUM_CU - 1, 50, what);
      expect_no_event_error({what, ": the held retire and other CUs' record 0"});

      u_cu.inject(make_event(save_done, cu, 0, u_cu.wave[cu][0]), lane);
      cycles(20);
      expect_event_error(event_error_word(1'b1, lane, cu, 0, ctx, 1), what);
      check_read(ADDR_STATUS, (32'h3 << STATUS_REQUEST_ACTIVE) | (32'h1 << STATUS_EVENT_ERROR), 32'h0000_00B0,
                 {what, ": STATUS with the save held"});

      // the held retire was checked when it was taken, not again now
      u_cu.sv_mode = SV_READY;
      wait_lifted(500, what);
      cycles(30);
      expect_event_error(event_error_word(1'b1, lane, cu, 0, ctx, 1), {what, ": after the save is taken"});
      clear_event_error(what);
      restore_caps();
      drain(what);
    endtask

    // A second event for record 0 while its retire is held behind a save,
    // sent an offset from the save handshake. With an empty lane it is taken
    // 3 edges after it is sent, so offset -2 puts the take in the cycle after
    // the handshake, unless the held release takes that cycle. Every offset
    // gives exactly one error, because the held retire is not checked again.
    task second_event_near_save(int cu, int offset);
      logic [23:0] ev;
      logic [31:0] data;
      longint handshake;
      longint save_edge;
      longint event_edge;
      longint count;
      int lane;
      int ctx;
      string what;
      what = $sformatf("second event for a held record on CU %0d, sent %0d edges from the save handshake", cu,
                       offset);
      lane = cu / CUS_PER_LANE;

      restart(what);
      restrict_cus(cu_bit(cu));
      u_cu.hold = 1'b1;
      push(descriptor(3 + lane, 1, 1, 0, 1));
      for (int i = 0; i < 5; i++)
        push(descriptor(2, 6, 1, 0, 1));
      wait_launched(200, what);
      cycles(80);
      ctx = desc_context(u_cu.wave[cu][0]);

      u_cu.sv_mode = SV_HELD;
      request(9, 5, 1, 20'(1) << cu, handshake);
      wait_save(50, what);
      check(save_record(sv_cmd) == 0, $sformatf("%s: the save names record %0d", what, save_record(sv_cmd)));
      count = model.event_count;
      u_cu.retire(cu, 0);
      wait_events(count + 1, 50, what);
      cycles(10);
      check(model.records[cu][0].parked, $sformatf("%s: the retire is not held", what));
      expect_no_event_error({what, ": the held retire"});

      ev = make_event(1'(cu % 2), cu, 0, u_cu.wave[cu][0]);
      wait_lanes_idle(what);
      save_edge = model.now + 8;
      event_edge = save_edge + longint'(offset);
      if (event_edge <= save_edge) begin
        before_edge(event_edge, what);
        u_cu.inject(ev, lane);
        if (save_edge > event_edge)
          before_edge(save_edge, what);
        u_cu.sv_mode = SV_READY;
      end else begin
        before_edge(save_edge, what);
        u_cu.sv_mode = SV_READY;
        before_edge(event_edge, what);
        u_cu.inject(ev, lane);
      end

      // STATUS just after the edge that takes the error if the lane took the
      // event 3 edges after it was sent, for the record only
      u_ahb.add(NONSEQ, 1'b0, ADDR_STATUS, '0);
      script_at(event_edge + 4, what);
      data = u_ahb.results[0];
      check(save_taken_edge == save_edge && model.lane_last_sent[lane] == event_edge,
            $sformatf("%s: save taken in cycle %0d and event sent in cycle %0d, not %0d and %0d", what,
                      save_taken_edge, model.lane_last_sent[lane], save_edge, event_edge));
      $display("bench: %s: STATUS bit 7 is %b after cycle %0d", what, data[STATUS_EVENT_ERROR], event_edge + 4);

      wait_lifted(500, what);
      cycles(30);
      expect_event_error(event_error_word(1'b1, lane, cu, 0, ctx, 1), what);
      clear_event_error(what);
      restore_caps();
      drain(what);
    endtask

    // Events for records already freed while a request is in force: first by
    // a retire while a save waits for sv_ready, then by their save-done once
    // the request is complete and the block stays up for a descriptor of its
    // context that fits nowhere. Erroneous events give back room, so the
    // register capacity leaves that descriptor short by more than they can.
    task events_after_saves();
      longint handshake;
      logic [NUM_CU-1:0] mask;
      logic [31:0] expected;
      int records_saved[$];
      int cus_saved[$];
      int count;
      string what;
      what = "events for freed records during a request";
      mask = 16'h0210;

      write_caps(~mask, {10'b0, 6'd0, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      write_caps(mask, {10'b0, 6'd32, 1'b0, 7'(RESET_CAP_SCRATCH), 8'd20});
      u_cu.hold = 1'b1;
      for (int i = 0; i < 12; i++)
        push(descriptor(4 + i % 3, 1, 1, 0, 1));
      wait_launched(200, what);
      cycles(80);
      u_cu.sv_mode = SV_HELD;
      request(12, 6, 4, 20'(mask), handshake);
      push(descriptor(12, 6, 31, 0, 1));
      wait_save(50, what);

      // on each CU two retires, then a save-done for one freed record and a retire for the other
      count = 0;
      for (int i = 0; i < 4; i++) begin
        int c;
        int r;
        longint events;
        c = i < 2 ? 4 : 9;
        r = -1;
        for (int k = 0; k < num_records; k++)
          if (u_cu.held(c, k) && !model.records[c][k].save_formed)
            r = k;
        check(r >= 0, $sformatf("%s: no wave left to retire on CU %0d", what, c));
        events = model.event_count;
        u_cu.retire(c, r);
        wait_events(events + 1, 50, what);
        cycles(10);
        u_cu.inject(make_event(i % 2 == 0, c, r, u_cu.wave[c][r]), c / CUS_PER_LANE);
        cycles(20);
        if (i == 0)
          expected = event_error_word(1'b1, c / CUS_PER_LANE, c, r, desc_context(u_cu.wave[c][r]), 0);
        count++;
      end
      expected[31:24] = 8'(count);
      expect_event_error(expected, {what, ": with a save held"});
      check_read(ADDR_STATUS, (32'h3 << STATUS_REQUEST_ACTIVE) | (32'h1 << STATUS_EVENT_ERROR), 32'h0000_00B0,
                 {what, ": STATUS with a save held"});

      u_cu.sv_mode = SV_RANDOM;
      while (model.answered < 4) begin
        @(negedge fclk);
        if (model.now - handshake > 2000)
          fail($sformatf("%s: %0d of 4 saves answered", what, model.answered));
      end
      cycles(20);
      expect_event_error(expected, {what, ": save-done events"});
      check_read(ADDR_STATUS, (32'h1 << STATUS_BLOCK_ACTIVE) | (32'h1 << STATUS_EVENT_ERROR), 32'h0000_00A0,
                 {what, ": STATUS with the block up"});
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0404, 32'h0000_FFFF, {what, ": PREEMPT_COUNT"});

      // a save-done, a retire and a save-done for records freed by their save
      for (int c = 0; c < num_cu; c++)
        for (int r = 0; r < num_records; r++)
          if (model.records[c][r].save_formed && !model.records[c][r].busy) begin
            cus_saved.push_back(c);
            records_saved.push_back(r);
          end
      check(cus_saved.size() == 4, $sformatf("%s: %0d saved records", what, cus_saved.size()));
      for (int i = 0; i < 3; i++) begin
        int c;
        int r;
        c = cus_saved[i];
        r = records_saved[i];
        u_cu.inject(make_event(i != 1, c, r, model.records[c][r].desc), c / CUS_PER_LANE);
        cycles(30);
      end
      expected[31:24] = 8'(count + 3);
      expect_event_error(expected, {what, ": after the saves"});
      check_read(ADDR_STATUS, (32'h1 << STATUS_BLOCK_ACTIVE) | (32'h1 << STATUS_EVENT_ERROR), 32'h0000_00A0,
                 {what, ": STATUS after the errors"});

      reg_write(ADDR_PREEMPT_CLEAR, 32'h1);
      u_cu.sv_mode = SV_READY;
      restore_caps();
      wait_launched(200, what);
      wait_lifted(200, what);
      clear_event_error(what);
      drain(what);
    endtask

    task test_event_errors_preempt();
      longint handshake;
      int near_cus[5];
      model.allow_errors = 1'b1;
      u_source.noise = 1'b1;
      u_cu.noise = 1'b1;
      fresh_records();
      near_cus = '{1, NUM_CU - 3, 6, 11, 4};

      // correct save-done events never flag
      u_cu.hold = 1'b1;
      for (int i = 0; i < 48; i++)
        push(small_descriptor(i % 6, 1 + i % 3));
      wait_launched(300, "save-done residents");
      cycles(80);
      u_cu.sv_mode = SV_RANDOM;
      request(8, 6, 12, ALL_CUS, handshake);
      wait_lifted(2000, "save-done events");
      check(model.formed == 12, $sformatf("%0d saves for a request of 12", model.formed));
      expect_no_event_error("save-done events");
      drain("save-done events");
      verify("save-done events");

      // retires held behind a save, racing and not
      held_save(5, -1);
      held_save(NUM_CU - 2, 2);
      expect_no_event_error("held retires");

      second_event_while_held(2, 1'b0);
      restart("second event for a held record");
      second_event_while_held(11, 1'b1);
      foreach (near_cus[i])
        second_event_near_save(near_cus[i], i - 4);
      restart("second event for a held record");
      events_after_saves();
      verify("event errors in preemption");
    endtask

    task test_event_errors_reset();
      logic [31:0] expected;
      logic [31:0] data;
      logic [3:0] sets[3];
      int lane;
      int cu;
      int rec;
      int ctx;
      model.allow_errors = 1'b1;
      u_source.noise = 1'b1;
      u_cu.noise = 1'b1;
      fresh_records();
      sets = '{4'b1111, 4'b1010, 4'b1000};

      // rst_n clears a set register, and errors are found from the first credit on
      one_error(1, "before rst_n", expected);
      expect_event_error(expected, "before rst_n");
      foreach (sets[i]) begin
        string what;
        int n;
        what = $sformatf("errors on lanes %b in the first cycle after rst_n", sets[i]);
        n = 0;
        drive_reset(1'b0);
        cycles(6);
        drive_reset(1'b1);
        fresh_records();
        for (int q = num_lanes - 1; q >= 0; q--)
          if (sets[i][q]) begin
            lane = q;
            cu = q * CUS_PER_LANE + (i + q) % CUS_PER_LANE;
            rec = fresh_record(cu);
            ctx = wrc_bench_util::random_range(0, NUM_CONTEXTS - 1);
            u_cu.inject(stray_event(1'(i % 2), cu, rec, ctx), q);
            n++;
          end
        fork
          reg_read(ADDR_EVENT_ERROR, data);
          wait_accepting();
        join
        if (data !== '0)
          fail($sformatf("%s: EVENT_ERROR reads %h in the first cycle after rst_n", what, data));
        cycles(4);
        for (int q = 0; q < num_lanes; q++)
          check(!sets[i][q] || model.lane_last_sent[q] == first_accept_edge + 1,
                $sformatf("%s: lane %0d sent in cycle %0d, the first credit came in cycle %0d", what, q,
                          model.lane_last_sent[q], first_accept_edge));
        expected = event_error_word(1'b1, lane, cu, rec, ctx, n);
        expect_event_error(expected, what);
        calibrate_time();
      end

      // tap_trst_n leaves it; errors during the TAP reset and in the first
      // cycle after it still count, and the read in that cycle sees the first
      fork
        u_tap.pulse_reset();
        begin
          wait (tap_trst_n === 1'b0);
          @(negedge fclk);
          u_cu.inject(stray_event(1'b0, 2 * CUS_PER_LANE + 1, fresh_record(2 * CUS_PER_LANE + 1), 4), 2);
        end
      join
      u_cu.inject(stray_event(1'b1, 3 * CUS_PER_LANE + 2, fresh_record(3 * CUS_PER_LANE + 2), 11), 3);
      expected[31:24] = expected[31:24] + 8'd1;
      fork
        tap_idcode_after_reset();
        begin
          reg_read(ADDR_EVENT_ERROR, data);
          check(data === expected, $sformatf("EVENT_ERROR reads %h in the first cycle after tap_trst_n, not %h", data,
                                             expected));
        end
      join
      expected[31:24] = expected[31:24] + 8'd1;
      expect_event_error(expected, "after tap_trst_n");
      clear_event_error("after tap_trst_n");
      one_error(3, "after tap_trst_n and a clear", expected);
      expect_event_error(expected, "after tap_trst_n and a clear");

      // rst_n in traffic with the flag set; no launch reaches records 24 to 31
      restart("before traffic");
      one_error(0, "before traffic", expected);
      write_caps('1, {10'b0, 6'd24, 1'b0, 7'(RESET_CAP_SCRATCH), 8'(RESET_CAP_REG)});
      start_traffic(900, 20);
      cycles(250);
      for (int i = 0; i < 4; i++) begin
        int c;
        c = CUS_PER_LANE * i + (i + 2) % CUS_PER_LANE;
        u_cu.inject(make_raw_event(1'(i % 2), c, fresh_record(c), 2 * i + 1, 3, 1, 1), i);
        cycles(15);
      end
      expected[31:24] = 8'd5;
      expect_event_error(expected, "errors in traffic before rst_n");
      restart("rst_n in traffic");
      expect_no_event_error("after rst_n in traffic");
      wait_launched(4000, "traffic after rst_n");
      drain("traffic after rst_n");
      verify("traffic after rst_n");
    endtask


    // launch pause

    localparam logic [31:0] ALL_PASS = 32'((64'd1 << NUM_MACROS) - 1);

    // a string by a condition; a ? : of two literals pads the shorter one
    function string choose(bit condition, string chosen, string other);
      if (condition)
        return chosen;
      return other;
    endfunction

    function void trace_start();
      trace_accept_edges.delete();
      trace_accept_descs.delete();
      trace_wait_edges.delete();
      trace_launch_edges.delete();
      trace_launch_descs.delete();
      trace_pq_ready_edges.delete();
      trace_ld_low_edges.delete();
      trace_on = 1'b1;
    endfunction

    function longint accept_edge_of(logic [127:0] desc);
      foreach (trace_accept_descs[i])
        if (trace_accept_descs[i] === desc)
          return trace_accept_edges[i];
      return -1;
    endfunction

    function longint launch_edge_of(logic [127:0] desc);
      foreach (trace_launch_descs[i])
        if (trace_launch_descs[i] === desc)
          return trace_launch_edges[i];
      return -1;
    endfunction

    function int launches_between(longint first, longint last);
      int n;
      n = 0;
      foreach (trace_launch_edges[i])
        if (trace_launch_edges[i] >= first && trace_launch_edges[i] <= last)
          n++;
      return n;
    endfunction

    function string edge_list(longint edges[$], longint first, longint last);
      string text;
      text = "";
      foreach (edges[i])
        if (edges[i] >= first && edges[i] <= last)
          text = {text, $sformatf(" %0d", edges[i])};
      return text == "" ? " none" : text;
    endfunction

    // A CTRL write whose address phase is at the given edge, then idle
    // phases and STATUS reads, one every other edge. The reads are in
    // u_ahb.results[1:] and address_edges[1:].
    task ctrl_script(bit value, longint target, int idles, int reads, string what);
      u_ahb.add(NONSEQ, 1'b1, ADDR_CTRL, 32'(value));
      for (int i = 0; i < idles; i++)
        u_ahb.add(2'b00, 1'b0, ADDR_STATUS, '0);
      for (int i = 0; i < reads; i++)
        u_ahb.add(NONSEQ, 1'b0, ADDR_STATUS, '0);
      script_at(target, what);
    endtask

    task write_ctrl(input bit value, output longint address_edge);
      reg_write(ADDR_CTRL, 32'(value));
      address_edge = u_ahb.address_edges[0];
    endtask

    // STATUS bit 17 of the reads of the last script, logged. Before the write
    // takes effect the bit holds old_bit, and after it new_bit, which a pause
    // reaches at once on a block with nothing picked (idle) and otherwise 5
    // cycles after it takes effect at the latest.
    task check_stopped_reads(bit old_bit, bit new_bit, bit idle, string what);
      longint write_edge;
      write_edge = u_ahb.address_edges[0];
      for (int i = 1; i < u_ahb.results.size(); i++) begin
        longint at;
        bit stopped;
        at = u_ahb.address_edges[i];
        stopped = u_ahb.results[i][STATUS_LAUNCHES_STOPPED];
        $display("bench: %s: CTRL written in cycle %0d, STATUS read in cycle %0d (write + %0d) has bit 17 = %0d",
                 what, write_edge, at, at - write_edge, stopped);
        if (at < write_edge + PAUSE_EFFECT)
          check(stopped == old_bit, $sformatf("%s: bit 17 read in cycle %0d is %0d before the write took effect",
                                             what, at, stopped));
        else if (!new_bit)
          check(!stopped, $sformatf("%s: bit 17 read in cycle %0d is 1 after launches resumed", what, at));
        else if (idle || at >= write_edge + PAUSE_EFFECT + PAUSE_STOPPED_BY)
          check(stopped, $sformatf("%s: bit 17 read in cycle %0d is 0%s", what, at,
                                   choose(idle, " with nothing picked", ", 7 or more cycles after the write")));
      end
    endtask

    function int first_launch_index(longint first);
      foreach (trace_launch_edges[i])
        if (trace_launch_edges[i] >= first)
          return i;
      return -1;
    endfunction

    // stream of small descriptors from six contexts, priorities 1 to 3
    task stream(int count);
      u_cu.hold = 1'b0;
      u_cu.life_min = 20;
      u_cu.life_max = 120;
      u_source.gap_percent = 0;
      for (int i = 0; i < count; i++)
        push(small_descriptor(i % 6, 1 + (i % 6) % 3));
    endtask

    // pause under full load, with picks in flight and queues that fill
    task test_pause_load();
      longint write_edge;
      longint resume_edge;
      longint last_taken;
      longint stall_from;
      int first_launch;
      int full_context;
      int taken_before;
      string what;
      what = "pause under load";

      stream(900);
      wait_launches(200, 2000, what);
      trace_start();
      check(u_source.backlog() > 400 && ld_ready === 1'b1, "pause under load: the stream is not running");

      // CTRL = 1 with STATUS reads at write + 1, 3, 5, 7 and 9
      ctrl_script(1'b1, model.now + 4, 0, 5, what);
      write_edge = u_ahb.address_edges[0];
      check_stopped_reads(1'b0, 1'b1, 1'b0, what);
      cycles(20);
      $display("bench: %s: CTRL = 1 written in cycle %0d, takes effect in cycle %0d; launches in cycles %0d to %0d:%s",
               what, write_edge, write_edge + 2, write_edge + 1, write_edge + 8,
               edge_list(trace_launch_edges, write_edge + 1, write_edge + 8));
      check(launches_between(write_edge + 3, write_edge + 8) > 0,
            $sformatf("%s: no pick was in flight when the pause took effect in cycle %0d", what, write_edge + 2));

      // descriptors are taken until one finds its queue full
      while (trace_wait_edges.size() == 0 || trace_wait_edges[$] < write_edge) begin
        @(negedge fclk);
        check(model.now < write_edge + 400, $sformatf("%s: ld_ready never fell", what));
      end
      stall_from = trace_wait_edges[$];
      foreach (trace_wait_edges[i])
        if (trace_wait_edges[i] >= write_edge && trace_wait_edges[i] < stall_from)
          stall_from = trace_wait_edges[i];
      last_taken = trace_accept_edges[$];
      full_context = desc_context(trace_accept_descs[$]);
      taken_before = trace_accept_edges.size();
      $display("bench: %s: descriptors taken in every cycle up to cycle %0d, ld_ready low from cycle %0d",
               what, last_taken, stall_from);
      check(stall_from == last_taken + 1,
            $sformatf("%s: ld_ready fell in cycle %0d, the last descriptor was taken in cycle %0d", what, stall_from,
                      last_taken));
      for (int k = 0; k < 6; k++) begin
        $display("bench: %s: context %0d holds %0d descriptors", what, k, model.queue[k].size());
        check(k == full_context ? model.queue[k].size() == QUEUE_DEPTH + 1 : model.queue[k].size() <= QUEUE_DEPTH,
              $sformatf("%s: context %0d holds %0d descriptors when ld_ready falls", what, k, model.queue[k].size()));
      end

      // nothing taken and nothing launched while paused
      cycles(150);
      check(trace_accept_edges.size() == taken_before, $sformatf("%s: a descriptor was taken behind the full queue", what));
      check(ld_ready === 1'b0 && u_source.backlog() > 0, $sformatf("%s: ld_ready rose while paused", what));
      check(launches_between(write_edge + 9, model.now) == 0, $sformatf("%s: launch while paused", what));
      verify(what);

      // resume: the head of a priority-3 context within 7 cycles of Q
      write_ctrl(1'b0, resume_edge);
      cycles(12);
      first_launch = first_launch_index(resume_edge);
      check(first_launch >= 0, $sformatf("%s: no launch within 12 cycles of the resume", what));
      $display("bench: %s: CTRL = 0 written in cycle %0d (Q = %0d), first launch in cycle %0d, context %0d", what,
               resume_edge, resume_edge + 2, trace_launch_edges[first_launch],
               desc_context(trace_launch_descs[first_launch]));
      check(trace_launch_edges[first_launch] <= resume_edge + 9,
            $sformatf("%s: first launch after the resume in cycle %0d, not by cycle %0d", what,
                      trace_launch_edges[first_launch], resume_edge + 9));
      check(desc_priority(trace_launch_descs[first_launch]) == 3,
            $sformatf("%s: the first launch after the resume is not of a priority-3 context", what));
      trace_on = 1'b0;
      wait_launched(4000, what);
      drain(what);
      verify(what);
    endtask

    // STATUS bit 17 around the edges of a pause
    task test_pause_status();
      longint write_edge;
      longint launches;
      string side;
      string what;

      // idle block: odd then even offsets, pausing and resuming
      for (int parity = 1; parity >= 0; parity--) begin
        side = choose(parity, "odd", "even");
        what = $sformatf("bit 17 on an idle block, %s offsets", side);
        u_ahb.add(NONSEQ, 1'b0, ADDR_STATUS, '0);
        script_at(model.now + 4, what);
        check(!u_ahb.results[0][STATUS_LAUNCHES_STOPPED], {what, ": bit 17 is 1 before the pause"});
        ctrl_script(1'b1, model.now + 3, 1 - parity, 5, what);
        check_stopped_reads(1'b0, 1'b1, 1'b1, what);
        cycles(20);
        ctrl_script(1'b0, model.now + 3, 1 - parity, 4, what);
        check_stopped_reads(1'b1, 1'b0, 1'b1, what);
        cycles(20);
      end

      // under load: every offset from the write to 11 cycles after it
      for (int parity = 1; parity >= 0; parity--) begin
        side = choose(parity, "odd", "even");
        what = $sformatf("bit 17 under load, %s offsets", side);
        stream(300);
        wait_launches(model.launch_count + 100, 1000, what);
        trace_start();
        ctrl_script(1'b1, model.now + 3, 1 - parity, 6, what);
        write_edge = u_ahb.address_edges[0];
        check_stopped_reads(1'b0, 1'b1, 1'b0, what);
        cycles(10);
        $display("bench: %s: launches from cycle %0d on:%s", what, write_edge + 1,
                 edge_list(trace_launch_edges, write_edge + 1, model.now));
        ctrl_script(1'b0, model.now + 3, 1 - parity, 4, what);
        check_stopped_reads(1'b1, 1'b0, 1'b0, what);
        trace_on = 1'b0;
        wait_launched(2000, what);
        drain(what);
      end

      // a write of the value the bit holds changes nothing
      what = "CTRL written with its own value";
      write_ctrl(1'b1, write_edge);
      launches = model.launch_count;
      push(small_descriptor(4, 5));
      cycles(30);
      ctrl_script(1'b1, model.now + 3, 0, 4, what);
      check_stopped_reads(1'b1, 1'b1, 1'b1, what);
      cycles(40);
      check(model.queue[4].size() == 1 && model.launch_count == launches, {what, ": the held descriptor launched"});
      ctrl_script(1'b0, model.now + 3, 0, 2, what);
      check_stopped_reads(1'b1, 1'b0, 1'b1, what);
      ctrl_script(1'b0, model.now + 3, 0, 2, what);
      check_stopped_reads(1'b0, 1'b0, 1'b1, what);
      wait_launched(100, what);
      drain(what);
      verify("bit 17");
    endtask

    // resume: the head of the most urgent context first, the latency
    // bound for descriptors taken from the write's next cycle on
    task test_pause_resume();
      logic [127:0] queued[$];
      logic [127:0] urgent;
      longint write_edge;
      longint resume_edge;
      longint taken;
      longint rises;
      int contexts[3];
      int priorities[3];
      int first;
      int previous;
      string what;
      contexts = '{2, 5, 9};
      priorities = '{1, 4, 6};
      u_cu.hold = 1'b1;

      // descriptors of three contexts queued through a pause, the block idle meanwhile
      what = "resume after a quiet pause";
      write_ctrl(1'b1, write_edge);
      for (int i = 0; i < 12; i++) begin
        queued.push_back(small_descriptor(contexts[i % 3], priorities[i % 3]));
        push(queued[i]);
      end
      cycles(30);
      check(model.queued_total() == 12 && model.launch_count == 0, {what, ": a queued descriptor launched"});
      count_idle_rises(last_activity, 300, rises);
      $display("bench: %s: %0d macro clock rises in 300 cycles from %0d cycles after the last activity, 12 descriptors held",
               what, rises, IDLE_AFTER);
      check(rises == 0, $sformatf("%s: %0d macro clock rises with descriptors held by the pause", what, rises));
      check_read(ADDR_STATUS, 32'h1 << STATUS_LAUNCHES_STOPPED, 32'h0003_0000, {what, ": STATUS"});

      trace_start();
      u_ahb.add(NONSEQ, 1'b1, ADDR_CTRL, 32'h0);
      script_at(model.now + 4, what);
      resume_edge = u_ahb.address_edges[0];
      wait_launches(12, 200, what);
      first = first_launch_index(resume_edge);
      check(first >= 0, {what, ": no launch after the resume"});
      $display("bench: %s: CTRL = 0 written in cycle %0d (Q = %0d), launches in cycles%s", what, resume_edge,
               resume_edge + 2, edge_list(trace_launch_edges, resume_edge, model.now));
      check(trace_launch_edges[first] <= resume_edge + 9 && trace_launch_descs[first] === queued[2],
            $sformatf("%s: the head of context 9 did not launch first by cycle %0d", what, resume_edge + 9));
      previous = 7;
      foreach (trace_launch_descs[i]) begin
        check(desc_priority(trace_launch_descs[i]) <= previous,
              $sformatf("%s: a priority-%0d descriptor launched in cycle %0d after one of priority %0d", what,
                        desc_priority(trace_launch_descs[i]), trace_launch_edges[i], previous));
        previous = desc_priority(trace_launch_descs[i]);
      end
      trace_on = 1'b0;
      drain(what);

      // A descriptor of the most urgent context, taken d cycles after the
      // write's address phase, with lower contexts queued through the pause
      // or none. The latency bound holds from d = 1 on.
      for (int d = 0; d <= 4; d++)
        for (int background = 0; background < 2; background++) begin
          longint launched;
          what = $sformatf("descriptor taken %0d cycles after the resume write%s", d,
                           choose(background, ", lower contexts queued", ""));
          u_cu.hold = 1'b1;
          write_ctrl(1'b1, write_edge);
          if (background)
            for (int i = 0; i < 10; i++)
              push(small_descriptor(3 + i % 2, 2));
          cycles(30);
          trace_start();
          urgent = small_descriptor(12, 7);
          u_ahb.add(NONSEQ, 1'b1, ADDR_CTRL, 32'h0);
          resume_edge = model.now + 6;
          fork
            script_at(resume_edge, what);
            begin
              before_edge(resume_edge + d, what);
              push(urgent);
            end
          join
          wait_launched(300, what);
          taken = accept_edge_of(urgent);
          launched = launch_edge_of(urgent);
          $display("bench: %s: CTRL = 0 written in cycle %0d, descriptor taken in cycle %0d, launched in cycle %0d (%0d cycles)",
                   what, resume_edge, taken, launched, launched - taken);
          check(taken == resume_edge + d, $sformatf("%s: taken in cycle %0d, not %0d", what, taken, resume_edge + d));
          if (d >= 1)
            check(launched - taken <= 8, $sformatf("%s: launched %0d cycles after it was taken", what,
                                                   launched - taken));
          trace_on = 1'b0;
          drain(what);
        end
      verify("resume");
    endtask

    // One pause write at edge A with descriptors for empty queues offered
    // from A + first on, one per edge, and a STATUS read at A + read_offset.
    // A launch at P + 6 comes from a pick at P, so a read at A + 6 must
    // then show bit 17 at 0; pick_checked records that such a read was made.
    task pause_edge_case(int first, int count, int read_offset, inout bit pick_checked);
      logic [127:0] descs[$];
      longint taken[$];
      longint launched[$];
      longint write_edge;
      longint resume_edge;
      longint last_early;
      bit stopped;
      bit picked_at_p;
      int urgent;
      int after_resume;
      string what;
      what = $sformatf("pause with descriptors taken at A+%0d%s, STATUS at A+%0d", first,
                       choose(count > 1, $sformatf(" to A+%0d", first + count - 1), ""), read_offset);
      last_early = PAUSE_EFFECT + PAUSE_LAST_LAUNCH;
      u_cu.hold = 1'b1;
      for (int i = 0; i < count; i++)
        descs.push_back(small_descriptor(3 + i, 2 + first + i));
      check(model.queued_total() == 0, {what, ": queues not empty"});

      // CTRL = 1 at A, the descriptors around it, then the resume
      trace_start();
      write_edge = model.now + 6;
      fork
        ctrl_script(1'b1, write_edge, read_offset - 1, 1, what);
        begin
          before_edge(write_edge + first, what);
          foreach (descs[i])
            push(descs[i]);
        end
      join
      cycles(30);
      check(u_ahb.address_edges[1] == write_edge + read_offset,
            $sformatf("%s: STATUS read in cycle %0d, not %0d", what, u_ahb.address_edges[1], write_edge + read_offset));
      stopped = u_ahb.results[1][STATUS_LAUNCHES_STOPPED];
      u_ahb.add(NONSEQ, 1'b1, ADDR_CTRL, 32'h0);
      resume_edge = model.now + 4;
      script_at(resume_edge, what);
      wait_launched(200, what);
      trace_on = 1'b0;
      foreach (descs[i]) begin
        taken.push_back(accept_edge_of(descs[i]));
        launched.push_back(launch_edge_of(descs[i]));
      end
      picked_at_p = launches_between(write_edge + last_early, write_edge + last_early) > 0;
      $display("bench: %s: CTRL = 1 written in cycle %0d (P = %0d), descriptors taken in cycles%s and launched in cycles%s, STATUS read in cycle %0d has bit 17 = %0d, CTRL = 0 written in cycle %0d (Q = %0d)",
               what, write_edge, write_edge + PAUSE_EFFECT, edge_list(taken, 0, model.now),
               edge_list(launched, 0, model.now), write_edge + read_offset, stopped, resume_edge,
               resume_edge + PAUSE_EFFECT);

      // taken at A or A + 1: launched by P + 6 or held to the resume;
      // taken at P or later: held to the resume
      foreach (descs[i]) begin
        longint offer;
        offer = write_edge + first + i;
        check(taken[i] == offer, $sformatf("%s: descriptor taken in cycle %0d, not %0d", what, taken[i], offer));
        if (first + i < PAUSE_EFFECT)
          check(launched[i] <= write_edge + last_early || launched[i] > resume_edge + PAUSE_EFFECT,
                $sformatf("%s: descriptor taken in cycle %0d launched in cycle %0d, after P + 6 and before the resume",
                          what, taken[i], launched[i]));
        else
          check(launched[i] > resume_edge + PAUSE_EFFECT,
                $sformatf("%s: descriptor taken in cycle %0d, at or after P, launched in cycle %0d, before Q = %0d",
                          what, taken[i], launched[i], resume_edge + PAUSE_EFFECT));
      end
      check(launches_between(write_edge + last_early + 1, resume_edge + PAUSE_EFFECT) == 0,
            $sformatf("%s: launch between P + 6 and the resume", what));

      // the most urgent held descriptor first after the resume
      urgent = -1;
      foreach (descs[i])
        if (launched[i] > resume_edge)
          urgent = i;
      if (urgent >= 0) begin
        after_resume = first_launch_index(resume_edge);
        check(after_resume >= 0 && trace_launch_edges[after_resume] <= resume_edge + 9 &&
              trace_launch_descs[after_resume] === descs[urgent],
              $sformatf("%s: the descriptor taken in cycle %0d did not launch first by cycle %0d", what, taken[urgent],
                        resume_edge + 9));
      end

      // bit 17: 1 from P + 5, 0 at A + 6 with a pick at P, 1 with nothing picked
      if (read_offset >= PAUSE_EFFECT + PAUSE_STOPPED_BY)
        check(stopped, $sformatf("%s: bit 17 is 0 in cycle %0d, 5 cycles after P", what, write_edge + read_offset));
      else if (picked_at_p) begin
        check(!stopped, $sformatf("%s: bit 17 is 1 in cycle %0d, before the launch of the pick at P in cycle %0d", what,
                                  write_edge + read_offset, write_edge + last_early));
        pick_checked = 1'b1;
      end else if (first >= PAUSE_EFFECT)
        check(stopped, $sformatf("%s: bit 17 is 0 in cycle %0d with nothing picked", what, write_edge + read_offset));
      drain(what);
    endtask

    // ld_ handshakes at each edge from a pause write to 3 cycles after it
    task test_pause_edges();
      bit pick_checked;
      pick_checked = 1'b0;
      for (int read_offset = 6; read_offset <= 7; read_offset++) begin
        for (int first = 0; first < 4; first++)
          pause_edge_case(first, 1, read_offset, pick_checked);
        pause_edge_case(0, 4, read_offset, pick_checked);
      end
      check(pick_checked, "pause edges: no launch at P + 6, so bit 17 at A + 6 was never checked against a pick at P");
      verify("pause edges");
    endtask

    // Descriptors held by a pause on a quiet block: no macro clock rises from
    // IDLE_AFTER cycles after the last activity to the resume write, and the
    // resume launches the most urgent head first
    task test_pause_idle();
      logic [127:0] queued[$];
      longint write_edge;
      longint quiet_from;
      longint resume_edge;
      longint first_rises;
      longint rises;
      longint count;
      int contexts[3];
      int priorities[3];
      int first;
      int previous;
      string what;
      contexts = '{4, 10, 13};
      priorities = '{3, 6, 2};
      what = "pause on a quiet block";
      u_cu.hold = 1'b1;

      // waves resident, then descriptors queued through a pause
      for (int i = 0; i < 40; i++)
        push(small_descriptor(i % 6, 1 + i % 3));
      wait_launched(500, what);
      count = model.launch_count;
      write_ctrl(1'b1, write_edge);
      for (int i = 0; i < 12; i++) begin
        queued.push_back(small_descriptor(contexts[i % 3], priorities[i % 3]));
        push(queued[i]);
      end
      cycles(30);
      check(model.queued_total() == 12 && model.launch_count == count, {what, ": a queued descriptor launched"});
      check_read(ADDR_STATUS, 32'h1 << STATUS_LAUNCHES_STOPPED, 32'h0003_0000, {what, ": STATUS"});

      // every port quiet up to the resume write
      quiet_from = last_activity;
      while (model.now < quiet_from + IDLE_AFTER - 1)
        @(negedge fclk);
      first_rises = wrc_macro_clocks::rises;
      resume_edge = quiet_from + IDLE_AFTER + 400;
      trace_start();
      u_ahb.add(NONSEQ, 1'b1, ADDR_CTRL, 32'h0);
      fork
        script_at(resume_edge, what);
        begin
          while (model.now < resume_edge - 1)
            @(negedge fclk);
          rises = wrc_macro_clocks::rises - first_rises;
          check(last_activity == quiet_from, $sformatf("%s: activity in cycle %0d, during the quiet window", what,
                                                       last_activity));
        end
      join
      $display("bench: %s: last activity in cycle %0d, %0d macro clock rises in cycles %0d to %0d with 12 descriptors held, CTRL = 0 written in cycle %0d",
               what, quiet_from, rises, quiet_from + IDLE_AFTER, resume_edge - 1, resume_edge);
      check(rises == 0, $sformatf("%s: %0d macro clock rises with descriptors held by the pause", what, rises));

      // the head of context 10 first, then the rest by priority
      wait_launches(count + 12, 300, what);
      first = first_launch_index(resume_edge);
      $display("bench: %s: launches in cycles%s", what, edge_list(trace_launch_edges, resume_edge, model.now));
      check(first >= 0 && trace_launch_edges[first] <= resume_edge + 9 && trace_launch_descs[first] === queued[1],
            $sformatf("%s: the head of context 10 did not launch first by cycle %0d", what, resume_edge + 9));
      previous = 7;
      foreach (trace_launch_descs[i]) begin
        check(desc_priority(trace_launch_descs[i]) <= previous,
              $sformatf("%s: a priority-%0d descriptor launched in cycle %0d after one of priority %0d", what,
                        desc_priority(trace_launch_descs[i]), trace_launch_edges[i], previous));
        previous = desc_priority(trace_launch_descs[i]);
      end
      check(trace_launch_edges.size() == 12, $sformatf("%s: %0d launches after the resume, not 12", what,
                                                     trace_launch_edges.size()));
      trace_on = 1'b0;
      drain(what);
      verify(what);
    endtask

    // preemption while launches are paused
    task test_pause_preempt();
      longint write_edge;
      longint handshake;
      longint clear_edge;
      longint lift_edge;
      longint last_own;
      logic [127:0] own[$];
      string what;

      // saves are sent, and the block waits for the requesting context
      what = "request while paused";
      u_cu.hold = 1'b1;
      for (int i = 0; i < 24; i++)
        push(small_descriptor(i % 4, 1 + i % 3));
      wait_launched(200, what);
      cycles(80);
      write_ctrl(1'b1, write_edge);
      trace_start();
      request(8, 6, 5, ALL_CUS, handshake);
      for (int i = 0; i < 3; i++)
        push(small_descriptor(8, 6));
      for (int i = 0; i < 4; i++)
        push(small_descriptor(1, 2));
      while (model.answered < 5) begin
        @(negedge fclk);
        check(model.now < handshake + 600, $sformatf("%s: %0d saves answered of 5", what, model.answered));
      end
      cycles(300);
      $display("bench: %s: CTRL = 1 written in cycle %0d, request taken in cycle %0d, first save in cycle %0d, %0d saves answered by cycle %0d",
               what, write_edge, handshake, model.first_save_time, model.answered, model.now);
      check(model.formed == 5 && model.queue[8].size() == 3 && model.queue[1].size() == 4,
            $sformatf("%s: %0d saves, %0d and %0d descriptors of contexts 8 and 1 queued", what, model.formed,
                      model.queue[8].size(), model.queue[1].size()));
      check(trace_pq_ready_edges.size() == 0 || trace_pq_ready_edges[$] <= handshake,
            $sformatf("%s: pq_ready high in cycle %0d with the requesting context queued", what, trace_pq_ready_edges[$]));
      check_read(ADDR_STATUS, (32'h1 << STATUS_LAUNCHES_STOPPED) | (32'd8 << 12) | (32'd6 << 8) | (32'h1 << STATUS_BLOCK_ACTIVE),
                 32'h0003_F720, {what, ": STATUS"});
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0505, 32'h0000_FFFF, {what, ": PREEMPT_COUNT"});

      // PREEMPT_CLEAR lifts the block; launches stay paused
      what = "PREEMPT_CLEAR while paused";
      reg_write(ADDR_PREEMPT_CLEAR, 32'h1);
      clear_edge = u_ahb.address_edges[0];
      wait_lifted(100, what);
      lift_edge = model.lifted_time;
      $display("bench: %s: PREEMPT_CLEAR written in cycle %0d, pq_ready high in cycle %0d", what, clear_edge, lift_edge);
      check_read(ADDR_STATUS, 32'h1 << STATUS_LAUNCHES_STOPPED, 32'h0003_0030, {what, ": STATUS"});

      // a second request is taken and completes while paused
      what = "second request while paused";
      request(10, 7, 2, ALL_CUS, handshake);
      wait_lifted(600, what);
      $display("bench: %s: taken in cycle %0d, %0d saves, pq_ready high again in cycle %0d", what, handshake,
               model.formed, model.lifted_time);
      check(model.formed == 2, $sformatf("%s: %0d saves of 2", what, model.formed));
      check(model.queued_total() == 7, $sformatf("%s: %0d descriptors queued, not 7", what, model.queued_total()));
      write_ctrl(1'b0, write_edge);
      wait_launched(200, what);
      trace_on = 1'b0;
      drain(what);
      verify(what);

      // without PREEMPT_CLEAR the block lifts once the requesting context has launched
      what = "request lifted by the resume";
      u_cu.hold = 1'b1;
      for (int i = 0; i < 16; i++)
        push(small_descriptor(i % 4, 1));
      wait_launched(200, what);
      cycles(80);
      write_ctrl(1'b1, write_edge);
      trace_start();
      request(8, 6, 2, ALL_CUS, handshake);
      for (int i = 0; i < 2; i++) begin
        own.push_back(small_descriptor(8, 6));
        push(own[i]);
      end
      push(small_descriptor(2, 1));
      while (model.answered < 2) begin
        @(negedge fclk);
        check(model.now < handshake + 600, $sformatf("%s: %0d saves answered of 2", what, model.answered));
      end
      cycles(200);
      check(trace_pq_ready_edges.size() == 0 || trace_pq_ready_edges[$] <= handshake,
            $sformatf("%s: pq_ready high in cycle %0d with the requesting context queued", what, trace_pq_ready_edges[$]));
      write_ctrl(1'b0, write_edge);
      wait_lifted(200, what);
      last_own = launch_edge_of(own[1]);
      lift_edge = model.lifted_time;
      $display("bench: %s: request taken in cycle %0d, CTRL = 0 written in cycle %0d, context 8 launched in cycles %0d and %0d, pq_ready high in cycle %0d",
               what, handshake, write_edge, launch_edge_of(own[0]), last_own, lift_edge);
      check(last_own > 0 && lift_edge >= last_own - 1,
            $sformatf("%s: pq_ready rose in cycle %0d, before context 8 launched in cycle %0d", what, lift_edge, last_own));
      trace_on = 1'b0;
      wait_launched(200, what);
      drain(what);
      verify(what);
    endtask

    // BIST started over AHB-Lite and polled with CTRL, which the model checks
    task bist_with_ctrl(output int taken);
      longint start;
      longint first_running;
      longint last_running;
      first_running = 0;
      last_running = 0;
      bist_active = 1'b1;
      bist_watch = 1'b1;
      ready_edges.delete();
      reg_write(ADDR_BIST_START, 32'h1);
      start = u_ahb.address_edges[0];
      forever begin
        u_ahb.add(NONSEQ, 1'b0, ADDR_STATUS, '0);
        u_ahb.add(NONSEQ, 1'b0, ADDR_CTRL, '0);
        u_ahb.run();
        if (u_ahb.results[0][STATUS_BIST_RUNNING]) begin
          if (first_running == 0)
            first_running = u_ahb.address_edges[0];
          last_running = u_ahb.address_edges[0];
        end
        check(!u_ahb.results[0][STATUS_BIST_REFUSED], "BIST start refused on a quiescent paused block");
        if (u_ahb.results[0][STATUS_BIST_DONE] && !u_ahb.results[0][STATUS_BIST_RUNNING])
          break;
        check(model.now - start < 6000, "BIST not done 6000 cycles after its start");
      end
      bist_watch = 1'b0;
      check(first_running != 0, "STATUS never showed BIST running");
      foreach (ready_edges[i])
        if (ready_edges[i] > first_running + 2 && ready_edges[i] < last_running - 2)
          fail("ld_ready, pq_ready or a credit was high during BIST");
      taken = int'(u_ahb.address_edges[0] - start);
      bist_active = 1'b0;
      model.bist_done();
    endtask

    // BIST while launches are paused
    task test_pause_bist();
      longint write_edge;
      tap_status_t status;
      int taken;
      string what;

      // a paused, quiescent block runs BIST and keeps LAUNCH_PAUSE
      what = "BIST while paused";
      write_ctrl(1'b1, write_edge);
      check_read(ADDR_STATUS, (32'h1 << STATUS_LAUNCHES_STOPPED) | (32'h1 << STATUS_QUIESCENT), 32'h0003_008F,
                 {what, ": STATUS before"});
      bist_with_ctrl(taken);
      $display("bench: %s: CTRL = 1 written in cycle %0d, BIST done after %0d cycles with CTRL read 1 throughout",
               what, write_edge, taken);
      check(taken <= 1500, $sformatf("%s: BIST took %0d cycles", what, taken));
      check_bist_result('1, what);
      check_read(ADDR_CTRL, 32'h1, '1, {what, ": CTRL after the run"});

      // launches stay paused after it
      for (int i = 0; i < 6; i++)
        push(small_descriptor(i, 1 + i % 3));
      cycles(100);
      check(model.queued_total() == 6 && model.launch_count == 0, {what, ": a descriptor launched after the run"});
      check_read(ADDR_STATUS, (32'h1 << STATUS_LAUNCHES_STOPPED) | (32'h1 << STATUS_BIST_DONE), 32'h0003_008F,
                 {what, ": STATUS with descriptors held"});

      // a start over either port is refused while descriptors are queued
      what = "BIST start while paused with queued descriptors";
      reg_write(ADDR_BIST_START, 32'h1);
      cycles(4);
      for (int i = 0; i < 200; i += 20) begin
        check_read(ADDR_STATUS, (32'h1 << STATUS_BIST_REFUSED) | (32'h1 << STATUS_BIST_DONE) |
                   (32'h1 << STATUS_LAUNCHES_STOPPED), 32'h0003_0087, {what, ": STATUS"});
        cycles(20);
      end
      check_read(ADDR_BIST_PASS, ALL_PASS, '1, {what, ": BIST_PASS"});
      tap_start(1'b0);
      tap_start(1'b1);
      cycles(100);
      tap_status(status);
      $display("bench: %s: TAP BIST_STATUS %h", what, status);
      check(status[TAP_REFUSED] && !status[TAP_RUNNING] && status[NUM_MACROS-1:0] == '1,
            $sformatf("%s: TAP BIST_STATUS reads %h", what, status));
      check_read(ADDR_CTRL, 32'h1, '1, {what, ": CTRL"});
      check(model.queued_total() == 6 && model.launch_count == 0, {what, ": the queued descriptors moved"});
      write_ctrl(1'b0, write_edge);
      wait_launched(200, what);
      drain(what);
      verify(what);

      // a TAP start on a paused, quiescent block
      what = "TAP BIST while paused";
      tap_start(1'b0);
      write_ctrl(1'b1, write_edge);
      bist_active = 1'b1;
      tap_start(1'b1);
      do begin
        tap_status(status);
        check(model.now - write_edge < 20000, {what, ": never done"});
      end while (!status[TAP_DONE] || status[TAP_RUNNING]);
      bist_active = 1'b0;
      model.bist_done();
      check_bist_result('1, what);
      check_read(ADDR_CTRL, 32'h1, '1, {what, ": CTRL after the run"});
      push(small_descriptor(7, 2));
      cycles(60);
      check(model.queued_total() == 1 && model.launch_count == 6, {what, ": a descriptor launched after the run"});
      write_ctrl(1'b0, write_edge);
      wait_launched(100, what);
      drain(what);
      verify(what);
    endtask

    // CTRL: reset value, bit 0 alone, resets
    task test_ctrl();
      logic [31:0] data;
      longint write_edge;
      longint count;
      string what;

      check_read(ADDR_CTRL, '0, '1, "CTRL after reset");
      reg_write(ADDR_CTRL, 32'h1);
      check_read(ADDR_CTRL, 32'h1, '1, "CTRL after writing 1");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      check_read(ADDR_CTRL, 32'h0, '1, "CTRL after writing all ones but bit 0");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      check_read(ADDR_CTRL, 32'h1, '1, "CTRL after writing all ones");
      reg_write(ADDR_CTRL, 32'h0000_0002);
      check_read(ADDR_CTRL, 32'h0, '1, "CTRL after writing bit 1");
      reg_write(ADDR_CTRL, 32'h8000_0001);
      check_read(ADDR_CTRL, 32'h1, '1, "CTRL after writing bits 31 and 0");

      // sizes are ignored; BUSY and IDLE do nothing
      u_ahb.add(NONSEQ, 1'b1, ADDR_CTRL + 16'd3, 32'h0, 3'd0);
      u_ahb.run();
      check_read(ADDR_CTRL, 32'h0, '1, "CTRL after a byte write of 0");
      u_ahb.add(NONSEQ, 1'b1, ADDR_CTRL + 16'd2, 32'h1, 3'd1);
      u_ahb.run();
      check_read(ADDR_CTRL, 32'h1, '1, "CTRL after a halfword write of 1");
      u_ahb.add(BUSY, 1'b1, ADDR_CTRL, 32'h0);
      u_ahb.add(2'b00, 1'b1, ADDR_CTRL, 32'h0);
      u_ahb.run();
      check_read(ADDR_CTRL, 32'h1, '1, "CTRL after BUSY and IDLE transfers");

      // A read in the bus's next transfer returns the value from before the
      // write, and one a cycle later the written value. The second read of
      // each script comes after the first one's wait state.
      for (int value = 0; value < 2; value++)
        for (int gap = 0; gap < 2; gap++) begin
          longint write_at;
          logic [31:0] expected;
          reg_write(ADDR_CTRL, 32'(!value));
          u_ahb.add(NONSEQ, 1'b1, ADDR_CTRL, 32'(value));
          if (gap)
            u_ahb.add(2'b00, 1'b0, ADDR_CTRL, '0);
          u_ahb.add(NONSEQ, 1'b0, ADDR_CTRL, '0);
          u_ahb.add(NONSEQ, 1'b0, ADDR_CTRL, '0);
          u_ahb.run();
          write_at = u_ahb.address_edges[0];
          expected = gap ? 32'(value) : 32'(!value);
          $display("bench: CTRL = %0d written in cycle %0d over %0d, read %h in cycle %0d and %h in cycle %0d", value,
                   write_at, !value, u_ahb.results[1], u_ahb.address_edges[1], u_ahb.results[2],
                   u_ahb.address_edges[2]);
          check(u_ahb.address_edges[1] == write_at + 1 + gap,
                $sformatf("CTRL read in cycle %0d, not %0d", u_ahb.address_edges[1], write_at + 1 + gap));
          check(u_ahb.results[1] === expected,
                $sformatf("CTRL read %h in cycle %0d after writing %0d over %0d in cycle %0d, expected %h",
                          u_ahb.results[1], u_ahb.address_edges[1], value, !value, write_at, expected));
          check(u_ahb.results[2] === 32'(value), $sformatf("CTRL read %h in cycle %0d after writing %0d in cycle %0d",
                                                          u_ahb.results[2], u_ahb.address_edges[2], value, write_at));
        end

      // tap_trst_n leaves CTRL and the pause; a read in its first cycle
      what = "CTRL across tap_trst_n";
      count = model.launch_count;
      push(small_descriptor(3, 2));
      cycles(20);
      u_tap.pulse_reset();
      fork
        tap_idcode_after_reset();
        reg_read(ADDR_CTRL, data);
      join
      check(data === 32'h1, $sformatf("%s: CTRL reads %h in the first cycle after tap_trst_n", what, data));
      cycles(60);
      check(model.launch_count == count && model.queued_total() == 1, {what, ": a descriptor launched while paused"});
      check_read(ADDR_STATUS, 32'h1 << STATUS_LAUNCHES_STOPPED, 32'h0002_0000, {what, ": STATUS"});

      // rst_n in traffic clears it, and descriptors then launch
      what = "CTRL across rst_n";
      start_traffic(300, 20);
      cycles(100);
      check(model.launch_count == count, {what, ": launch while paused"});
      drive_reset(1'b0);
      cycles(6);
      drive_reset(1'b1);
      fork
        reg_read(ADDR_CTRL, data);
        wait_accepting();
      join
      $display("bench: %s: CTRL reads %h in the first cycle after rst_n", what, data);
      check(data === '0, $sformatf("%s: CTRL reads %h in the first cycle after rst_n", what, data));
      calibrate_time();
      check_read(ADDR_STATUS, '0, 32'h0002_0000, {what, ": STATUS"});
      wait_launched(4000, what);
      drain(what);
      count = model.launch_count;
      push(small_descriptor(6, 4));
      wait_launches(count + 1, 100, what);
      check(model.last_latency <= 8, $sformatf("%s: launch %0d cycles after the handshake", what, model.last_latency));
      drain(what);
      verify(what);
    endtask

    // identification of release 2.1
    task test_id();
      logic [31:0] data;
      check(ID_VALUE == ID_SPECIFIED, $sformatf("the model's ID is %h, not %h", ID_VALUE, ID_SPECIFIED));
      check_read(ADDR_ID, ID_SPECIFIED, '1, "ID");
      u_ahb.add(NONSEQ, 1'b0, ADDR_ID + 16'd1, '0, 3'd0);
      u_ahb.add(NONSEQ, 1'b0, ADDR_ID + 16'd2, '0, 3'd1);
      u_ahb.run();
      check(u_ahb.results[0] === ID_SPECIFIED && u_ahb.results[1] === ID_SPECIFIED,
            $sformatf("ID reads %h and %h by byte and halfword", u_ahb.results[0], u_ahb.results[1]));
      reg_write(ADDR_ID, 32'hFFFF_FFFF);
      check_read(ADDR_ID, ID_SPECIFIED, '1, "ID after a write");
      tap_idcode();
      drive_reset(1'b0);
      cycles(6);
      drive_reset(1'b1);
      fork
        reg_read(ADDR_ID, data);
        wait_accepting();
      join
      check(data === ID_SPECIFIED, $sformatf("ID reads %h in the first cycle after rst_n", data));
      $display("bench: ID reads %h", data);
      calibrate_time();
    endtask

    // outcomes of a BIST start, in the order in which a later descriptor meets them
    localparam int REFUSED_AT_ONCE = 0;
    localparam int REFUSED_AFTER_HOLD = 1;
    localparam int STARTED = 2;

    // A start judged on a quiescent block holds the ports and checks
    // quiescence again HOLD_CHECK edges later. The edge after the judged one
    // can still take a descriptor, so ld_ready and pq_ready are seen low from
    // the second edge on. A descriptor taken at either of the first two
    // launches within HOLD_LATENCY cycles.
    localparam int START_EFFECT = 2;
    localparam int HOLD_FROM = 2;
    localparam int HOLD_CHECK = 4;
    localparam int HOLD_LATENCY = 11;

    function string outcome_name(int outcome);
      if (outcome == REFUSED_AT_ONCE)
        return "refused at once";
      if (outcome == REFUSED_AFTER_HOLD)
        return "refused after holding the ports";
      return "ran";
    endfunction

    function longint first_edge_from(longint edges[$], longint from);
      foreach (edges[i])
        if (edges[i] >= from)
          return edges[i];
      return -1;
    endfunction

    // One BIST start whose effect may land at the edge of an ld_ handshake.
    // The descriptor is offered from an offset after the start's AHB-Lite
    // address phase, or after the TAP's entry into Update-DR.
    task bist_meets_descriptor(int offset, bit over_tap, bit paused, string what, output int outcome,
                               output longint handshake);
      logic [127:0] desc;
      logic [31:0] status_before;
      logic [31:0] pass_before;
      logic [31:0] status;
      logic [31:0] pass;
      tap_status_t tap_bits;
      longint start_edge;
      longint judged;
      longint held_from;
      longint first_running;
      longint last_running;
      longint launched;
      longint count;
      int expected;
      int updates;
      bit ran;

      // quiescent, with the status and pass bits of the last start
      reg_read(ADDR_STATUS, status_before);
      check((status_before & 32'h0003_0011) === (32'(paused) << STATUS_LAUNCHES_STOPPED | 32'h1 << STATUS_QUIESCENT),
            $sformatf("%s: STATUS before the start reads %h", what, status_before));
      reg_read(ADDR_BIST_PASS, pass_before);
      desc = small_descriptor(6, 2);
      count = model.launch_count;
      trace_start();
      bist_active = 1'b1;
      bist_watch = 1'b1;
      ready_edges.delete();
      if (over_tap) begin
        tap_start(1'b0);
        updates = u_tap.dr_updates;
        fork
          tap_start(1'b1);
          begin
            while (u_tap.dr_updates == updates)
              @(negedge fclk);
            start_edge = model.now;
            before_edge(start_edge + offset, what);
            push(desc);
          end
        join
      end else begin
        start_edge = model.now + 6;
        u_ahb.add(NONSEQ, 1'b1, ADDR_BIST_START, 32'h1);
        fork
          script_at(start_edge, what);
          begin
            before_edge(start_edge + offset, what);
            push(desc);
          end
        join
      end

      // a run, or a refusal
      first_running = 0;
      last_running = 0;
      ran = 1'b0;
      cycles(20);
      forever begin
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_BIST_RUNNING]) begin
          ran = 1'b1;
          if (first_running == 0)
            first_running = u_ahb.address_edges[0];
          last_running = u_ahb.address_edges[0];
        end else if (ran || model.now > start_edge + 300)
          break;
        check(model.now < start_edge + 6000, {what, ": BIST not done"});
      end
      bist_watch = 1'b0;
      foreach (ready_edges[i])
        if (ready_edges[i] > first_running + 2 && ready_edges[i] < last_running - 2)
          fail({what, ": ld_ready, pq_ready or a credit was high during BIST"});
      bist_active = 1'b0;
      if (ran)
        model.bist_done();
      reg_read(ADDR_BIST_PASS, pass);

      // the descriptor launches once, after the run when there was one
      if (paused) begin
        check(model.launch_count == count, {what, ": launch while paused"});
        reg_write(ADDR_CTRL, 32'h0);
      end
      wait_launched(200, what);
      handshake = accept_edge_of(desc);
      launched = launch_edge_of(desc);
      trace_on = 1'b0;
      check(handshake > 0 && launched > handshake && model.launch_count == count + 1,
            $sformatf("%s: the descriptor was taken in cycle %0d and launched in cycle %0d, %0d launches",
                      what, handshake, launched, model.launch_count - count));

      // The AHB-Lite start is judged 2 edges after its address phase. The
      // TAP's is judged at an edge that the bench cannot see, so it is taken
      // from the first edge with ld_ready low, and a start that never holds
      // the ports must have been refused at once.
      held_from = first_edge_from(trace_ld_low_edges, start_edge);
      if (!over_tap)
        judged = start_edge + START_EFFECT;
      else if (held_from >= 0)
        judged = held_from - HOLD_FROM;
      else
        judged = -1;
      if (judged < 0 || handshake < judged)
        expected = REFUSED_AT_ONCE;
      else if (handshake <= judged + 1)
        expected = REFUSED_AFTER_HOLD;
      else
        expected = STARTED;

      // a refusal at once leaves done and the pass bits; a hold clears them
      if (ran)
        outcome = STARTED;
      else if (status[STATUS_BIST_DONE] === status_before[STATUS_BIST_DONE] && pass === pass_before &&
               (held_from < 0 || held_from > launched))
        outcome = REFUSED_AT_ONCE;
      else
        outcome = REFUSED_AFTER_HOLD;
      $display("bench: %s: start %s in cycle %0d, %s, descriptor offered from cycle %0d, taken in cycle %0d%s, launched in cycle %0d; BIST %s%s",
               what, choose(over_tap, "entered Update-DR", "written"), start_edge,
               {choose(judged < 0, "judged at an edge not seen", $sformatf("judged in cycle %0d", judged)),
                choose(held_from < 0, ", ports never held", $sformatf(", ld_ready low from cycle %0d", held_from))},
               start_edge + offset, handshake,
               choose(judged < 0, "", $sformatf(" (judged %s%0d)", choose(handshake >= judged, "+", ""), handshake - judged)),
               launched, outcome_name(outcome),
               choose(ran, $sformatf(", seen running in cycles %0d to %0d", first_running, last_running), ""));
      check(outcome == expected, $sformatf("%s: BIST %s with the descriptor taken in cycle %0d and the start judged in cycle %0d, expected %s",
                                           what, outcome_name(outcome), handshake, judged, outcome_name(expected)));
      if (!over_tap && handshake <= start_edge)
        check(!ran, $sformatf("%s: BIST ran with a descriptor taken in cycle %0d, before the start was written", what,
                              handshake));
      if (ran)
        check(handshake > last_running, $sformatf("%s: BIST ran with a descriptor taken in cycle %0d", what, handshake));

      // the ports: untouched by a refusal at once, held up to the second
      // check otherwise
      if (expected == REFUSED_AT_ONCE)
        check(held_from < 0 || held_from > launched,
              $sformatf("%s: ld_ready low in cycle %0d after a start refused at once", what, held_from));
      else
        for (longint at = judged + HOLD_FROM; at <= judged + HOLD_CHECK; at++)
          check(first_edge_from(trace_ld_low_edges, at) == at && first_edge_from(trace_pq_ready_edges, at) != at,
                $sformatf("%s: ld_ready or pq_ready high in cycle %0d, while the start judged in cycle %0d holds the ports",
                          what, at, judged));

      // launch latency: the hold adds to the bound, and a pause has none
      if (!paused)
        check(launched - handshake <= (expected == REFUSED_AFTER_HOLD ? HOLD_LATENCY : 8),
              $sformatf("%s: the descriptor taken in cycle %0d launched %0d cycles later", what, handshake,
                        launched - handshake));

      // STATUS and the pass bits over both ports
      if (expected == STARTED)
        check(!status[STATUS_BIST_REFUSED] && status[STATUS_BIST_DONE] && pass === ALL_PASS,
              $sformatf("%s: STATUS %h and BIST_PASS %h after the run", what, status, pass));
      else if (expected == REFUSED_AFTER_HOLD)
        check(status[STATUS_BIST_REFUSED] && !status[STATUS_BIST_DONE] && pass === '0,
              $sformatf("%s: STATUS %h and BIST_PASS %h after a refusal at the second check, done and pass not cleared",
                        what, status, pass));
      else
        check(status[STATUS_BIST_REFUSED] && status[STATUS_BIST_DONE] === status_before[STATUS_BIST_DONE] &&
              pass === pass_before,
              $sformatf("%s: STATUS %h and BIST_PASS %h after a refusal at once, %h and %h before", what, status,
                        pass, status_before, pass_before));
      if (over_tap) begin
        tap_status(tap_bits);
        check(tap_bits[TAP_REFUSED] == !ran && tap_bits[TAP_DONE] == status[STATUS_BIST_DONE] &&
              !tap_bits[TAP_RUNNING] && tap_bits[NUM_MACROS-1:0] == pass[NUM_MACROS-1:0],
              $sformatf("%s: TAP BIST_STATUS %h, STATUS %h, BIST_PASS %h", what, tap_bits, status, pass));
      end
      if (paused)
        reg_write(ADDR_CTRL, 32'h1);
      drain(what);
    endtask

    // Offsets from the start across the edge at which it is judged. The
    // outcome moves once through each of its three kinds, never back, and
    // the sweep must see all three.
    task bist_sweep(bit over_tap, bit paused, int first, int last);
      int outcome;
      int previous;
      bit seen[3];
      longint handshake;
      string port;
      string what;
      previous = REFUSED_AT_ONCE;
      seen = '{default: 1'b0};
      port = choose(over_tap, "TAP", "AHB-Lite");
      if (paused)
        reg_write(ADDR_CTRL, 32'h1);
      for (int offset = first; offset <= last; offset++) begin
        what = $sformatf("%s start, descriptor offered %0d cycles after it%s", port, offset, choose(paused, ", paused", ""));
        bist_meets_descriptor(offset, over_tap, paused, what, outcome, handshake);
        check(outcome >= previous, $sformatf("%s: BIST %s after an earlier offer saw it %s", what, outcome_name(outcome),
                                             outcome_name(previous)));
        previous = outcome;
        seen[outcome] = 1'b1;
      end
      for (int kind = REFUSED_AT_ONCE; kind <= STARTED; kind++)
        check(seen[kind], $sformatf("%s starts%s: no offset from %0d to %0d saw BIST %s", port,
                                    choose(paused, ", paused", ""), first, last, outcome_name(kind)));
      if (paused)
        reg_write(ADDR_CTRL, 32'h0);
    endtask

    // a BIST start and an ld_ handshake at one edge
    task test_bist_ld_edge();
      int taken;
      u_cu.hold = 1'b1;
      bist_over_ahb(taken);
      bist_sweep(1'b0, 1'b0, -2, 6);
      bist_sweep(1'b0, 1'b1, -1, 5);
      bist_sweep(1'b1, 1'b0, 16, 28);
      verify("BIST start at a handshake");
    endtask

  endclass

  wrc_runs runs = new();

  // main

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sram_fault=%s", fault_name));
    wrc_bench_util::random_seed(seed);
    $display("bench: test %s, seed %0d, fclk period %0.6f ns", test, seed, period_ns);

    // A run may name several tests, separated by commas, each from its own reset
    begin
      string names[$];
      int from;
      from = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == ",") begin
          names.push_back(test.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[n]) begin
        if (n > 0)
          runs.defaults();
        fork
          u_tap.pulse_reset();
        join_none
        runs.power_up();

        case (names[n])
          "workload": runs.test_workload();
          "idle": runs.test_idle();
          "latency": runs.test_latency();
          "bist": runs.test_bist();
          "bist_fault": runs.test_bist_fault();
          "preempt": runs.test_preempt();
          "shortfall": runs.test_shortfall();
          "registers": runs.test_registers();
          "limits": runs.test_limits();
          "reset_fclk": runs.test_reset_fclk();
          "reset_tck": runs.test_reset_tck();
          "hazards": runs.test_hazards();
          "random": runs.test_random();
          "event_errors": runs.test_event_errors();
          "event_errors_preempt": runs.test_event_errors_preempt();
          "event_errors_reset": runs.test_event_errors_reset();
          "pause_load": runs.test_pause_load();
          "pause_status": runs.test_pause_status();
          "pause_resume": runs.test_pause_resume();
          "pause_preempt": runs.test_pause_preempt();
          "pause_bist": runs.test_pause_bist();
          "pause_edges": runs.test_pause_edges();
          "pause_idle": runs.test_pause_idle();
          "ctrl": runs.test_ctrl();
          "id": runs.test_id();
          "bist_ld_edge": runs.test_bist_ld_edge();
          default: fail($sformatf("unknown test '%s'", names[n]));
        endcase
        runs.final_event_error(names[n]);
        $display("bench: %s done in cycle %0d", names[n], model.now);
      end
    end

    runs.cycles(20);
    if (wrc_bench_util::failed)
      $finish;
    $display("bench: handshake outputs 0 by edge %0d after each fall of rst_n", latest_clear_edge);
    $display("bench: %s done after %0d cycles", test, model.now);
    $display("BENCH PASS");
    $finish;
  end

endmodule
