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
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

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
  wrc dut (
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
  longint last_activity = 0;
  bit idle_edge = 1'b0;
  longint rises_seen = 0;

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
      if (reset_edges >= 2) begin
        checks_on = 1'b1;
        if (ld_ready !== 1'b0 || pq_ready !== 1'b0 || lc_valid !== 1'b0 || sv_valid !== 1'b0 ||
            rt_credit !== 4'b0 || ahb_hreadyout !== 1'b0)
          fail("a handshake output is not 0 while rst_n is low");
      end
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
    if (lc_valid) begin
      model.on_launch(int'(lc_cu), int'(lc_record), lc_desc);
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
      end
    end else if (sv_seen)
      fail("sv_valid fell before the save command was taken");
    for (int q = 0; q < num_lanes; q++)
      if (rt_credit[q])
        model.on_credit(q);
    for (int q = 0; q < num_lanes; q++)
      if (rt_valid[q]) begin
        model.on_event(q, rt_event[24 * q +: 24]);
        if (log_on)
          lane_edges[q].push_back(model.now);
      end
    if (ld_valid && ld_ready)
      model.on_accept(ld_desc);

    // register writes complete at the end of their data phase
    if (bus_data && ahb_hready) begin
      if (bus_write)
        model.on_register_write(bus_addr, ahb_hwdata);
      bus_data = 1'b0;
    end
    if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      bus_data = 1'b1;
      bus_write = ahb_hwrite;
      bus_addr = ahb_haddr;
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

    // pipelined reads of everything the model knows exactly
    task verify(string what);
      logic [15:0] addr[$];
      logic [31:0] expected[$];
      logic [31:0] mask[$];
      string name[$];
      bit quiescent;

      for (int c = 0; c < num_cu; c++) begin
        addr.push_back(addr_cu_cap(c));
        expected.push_back(model.expected_cap(c));
        mask.push_back('1);
        name.push_back($sformatf("CU_CAP[%0d]", c));
        addr.push_back(addr_cu_free(c));
        expected.push_back(model.expected_free(c));
        mask.push_back('1);
        name.push_back($sformatf("CU_FREE[%0d]", c));
        addr.push_back(addr_cu_resident(c));
        expected.push_back(model.expected_resident(c));
        mask.push_back('1);
        name.push_back($sformatf("CU_RESIDENT[%0d]", c));
      end
      for (int k = 0; k < num_contexts; k++)
        for (int c = 0; c < num_cu; c++)
          if (model.touched[k][c])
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
      quiescent = model.resident_total() == 0 && model.queued_total() == 0 && !model.request_active();
      addr.push_back(ADDR_STATUS);
      expected.push_back(32'(quiescent) << STATUS_QUIESCENT);
      mask.push_back(model.request_active() ? 32'h0001_0001 : 32'h0001_0031);
      name.push_back("STATUS");

      for (int i = 0; i < addr.size(); i++)
        u_ahb.add(NONSEQ, 1'b0, addr[i], '0);
      u_ahb.run();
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

    task tap_status(output logic [23:0] status);
      logic [63:0] data;
      tap_instruction(IR_BIST_STATUS);
      u_tap.scan_dr(24, '0, data);
      status = data[23:0];
      if (status[23] !== 1'b0)
        fail("TAP BIST_STATUS bit 23 is not 0");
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
      logic [23:0] status;
      check_read(ADDR_BIST_PASS, 32'(expected_pass), '1, {what, ": BIST_PASS"});
      check_read(ADDR_STATUS, (32'(expected_pass != '1) << STATUS_BIST_FAILED) | (32'h1 << STATUS_BIST_DONE),
                 32'h0000_000F, {what, ": STATUS after BIST"});
      tap_status(status);
      if (status[19:0] !== expected_pass || status[20] !== 1'b1 || status[21] !== 1'b0 || status[22] !== 1'b0)
        fail($sformatf("%s: TAP BIST_STATUS reads %h, expected pass %h and done", what, status, expected_pass));
    endtask

    // settings that tests change, back to their initial values
    function void defaults();
      u_source.gap_percent = 0;
      u_source.noise = 1'b0;
      u_cu.hold = 1'b0;
      u_cu.life_min = 20;
      u_cu.life_max = 200;
      u_cu.save_delay_min = 1;
      u_cu.save_delay_max = 10;
      u_cu.sv_mode = SV_READY;
      u_cu.noise = 1'b0;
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
      request(15, 7, 6, 20'hFFFF, handshake);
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
        request(14, 7, 4, 20'hFFFF, handshake);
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
      request(13, 6, 1, 20'hFFFF, handshake);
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
        restrict_cus(16'(1) << c);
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
        request(15, 7, 1, 20'hFFFF, handshake);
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
      logic [23:0] status;
      logic [63:0] data;
      int taken;
      int first_taken;
      longint start;
      expected_pass = ~wrc_bench_util::fault_mask(fault_name);

      // before any run
      check_read(ADDR_BIST_PASS, '0, '1, "BIST_PASS before any run");
      check_read(ADDR_BIST_START, '0, '1, "BIST_START reads");
      check_read(ADDR_STATUS, '0, 32'h0000_000F, "STATUS before any run");
      tap_idcode_after_reset();
      tap_idcode();
      tap_status(status);
      check(status == '0, $sformatf("TAP BIST_STATUS before any run reads %h", status));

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
      end while (!status[20]);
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
      check_read(ADDR_STATUS, (32'h1 << STATUS_BIST_REFUSED) | (32'h1 << STATUS_BIST_DONE), 32'h0000_0007,
                 "STATUS after a refused start");
      check_read(ADDR_BIST_PASS, 32'(expected_pass), '1, "BIST_PASS after a refused start");
      for (int i = 0; i < 200; i += 20) begin
        check_read(ADDR_STATUS, '0, 32'h1 << STATUS_BIST_RUNNING, "BIST ran after a refused start");
        cycles(20);
      end
      tap_status(status);
      check(status[22] == 1'b1 && status[21] == 1'b0, $sformatf("TAP BIST_STATUS after refusal reads %h", status));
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
        logic [23:0] status;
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
        end while (!status[20]);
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

      restrict_cus(16'(1) << cu);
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
        check_read(ADDR_STATUS, (32'd9 << 12) | (32'd5 << 8) | (32'h3 << STATUS_REQUEST_ACTIVE), 32'h0000_F770,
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

      restrict_cus(16'(1) << cu);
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

    task test_preempt();
      longint handshake;
      longint count;

      // saves, blocked contexts and the lift
      u_cu.hold = 1'b1;
      for (int i = 0; i < 24; i++)
        push(small_descriptor(i % 4, 1 + i % 3));
      wait_launched(200, "preempt residents");
      cycles(80);
      request(8, 6, 5, 20'hFFFF, handshake);
      for (int i = 0; i < 8; i++)
        push(small_descriptor(i % 4, 1 + i % 3));
      for (int i = 0; i < 3; i++)
        push(small_descriptor(8, 6));
      wait_lifted(1000, "preempt basic");
      check(model.formed == 5, $sformatf("%0d saves for a request of 5", model.formed));
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0505, 32'h0000_FFFF, "PREEMPT_COUNT after 5 saves");
      check_read(ADDR_STATUS, '0, 32'h0000_0070, "STATUS after the lift");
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
      check_read(ADDR_STATUS, 32'h1 << STATUS_SHORTFALL, 32'h0000_0070, "STATUS after a shortfall");
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0202, 32'h0000_FFFF, "PREEMPT_COUNT after a shortfall");
      wait_launched(200, "shortfall blocked context");
      restore_caps();
      drain("shortfall");
      verify("shortfall");

      // no eligible wave on an idle block
      request(11, 3, 2, 20'hFFFF, handshake);
      wait_lifted(400, "idle request");
      check(model.lifted_time - handshake <= 140 + 4, "shortfall on an idle block took more than 140 cycles");
      check(model.formed == 0, "save command on an idle block");
      check_read(ADDR_STATUS, (32'h1 << STATUS_SHORTFALL) | (32'h1 << STATUS_QUIESCENT), 32'h0001_0070,
                 "STATUS after an idle request");

      // a lower-priority descriptor of the requesting context is not blocked
      u_cu.hold = 1'b1;
      for (int i = 0; i < 4; i++)
        push(small_descriptor(0, 1));
      wait_launched(200, "own descriptor residents");
      cycles(80);
      u_cu.sv_mode = SV_HELD;
      request(6, 6, 2, 20'hFFFF, handshake);
      wait_save(50, "own descriptor");
      push(small_descriptor(6, 2));
      wait_launched(40, "lower-priority descriptor of the requesting context");
      u_cu.sv_mode = SV_READY;
      wait_lifted(600, "own descriptor");
      drain("own descriptor");
      verify("own descriptor");

      // a stale runner-up must not name the wave that took its record
      restrict_cus(16'h0001);
      u_cu.hold = 1'b1;
      push(descriptor(3, 1, 1, 0, 1));
      wait_launched(100, "runner-up A");
      push(descriptor(4, 2, 1, 0, 1));
      wait_launched(100, "runner-up B");
      check(u_cu.alive[0][0] && u_cu.alive[0][1], "runner-up waves not in records 0 and 1");
      cycles(140);
      count = model.event_count;
      u_cu.retire(0, 1);
      wait_events(count + 1, 50, "runner-up B retire");
      cycles(60);
      count = model.launch_count;
      push(descriptor(5, 7, 1, 0, 1));
      wait_launches(count + 1, 100, "runner-up C");
      check(model.last_record == 1, $sformatf("priority-7 wave took record %0d, not 1", model.last_record));
      cycles(3);
      count = model.event_count;
      u_cu.retire(0, 0);
      wait_events(count + 1, 50, "runner-up A retire");
      request(12, 4, 1, 20'h0001, handshake);
      wait_lifted(400, "stale runner-up");
      check(model.formed == 0, "save command for a wave of priority 7");
      restore_caps();
      drain("stale runner-up");
      verify("stale runner-up");

      // PREEMPT_CLEAR ends a request whose save is held
      u_cu.hold = 1'b1;
      for (int i = 0; i < 8; i++)
        push(small_descriptor(i % 4, 1));
      wait_launched(200, "clear residents");
      cycles(80);
      u_cu.sv_mode = SV_HELD;
      request(7, 6, 3, 20'hFFFF, handshake);
      wait_save(50, "clear");
      push(small_descriptor(0, 1));
      cycles(40);
      check(model.queue[0].size() == 1, "a blocked context launched");
      reg_write(ADDR_PREEMPT_CLEAR, 32'h1);
      wait_launched(100, "blocked context after PREEMPT_CLEAR");
      check_read(ADDR_STATUS, '0, 32'h0000_0030, "STATUS after PREEMPT_CLEAR");
      cycles(30);
      u_cu.sv_mode = SV_READY;
      wait_lifted(200, "PREEMPT_CLEAR");
      drain("PREEMPT_CLEAR");
      verify("PREEMPT_CLEAR");
    endtask

    task test_registers();
      logic [31:0] data;
      logic [31:0] first;
      longint first_edge;
      longint handshake;
      logic [15:0] unmapped[9];

      // identification and reset values
      check_read(ADDR_ID, ID_VALUE, '1, "ID");
      check_read(ADDR_STATUS, 32'h1 << STATUS_QUIESCENT, 32'h0001_F77F, "STATUS after reset");
      check_read(ADDR_BIST_START, '0, '1, "BIST_START");
      check_read(ADDR_BIST_PASS, '0, '1, "BIST_PASS");
      check_read(ADDR_PREEMPT_COUNT, '0, 32'h0000_FFFF, "PREEMPT_COUNT");
      check_read(ADDR_LAUNCH_COUNT, '0, '1, "LAUNCH_COUNT");
      check_read(ADDR_EVENT_COUNT, '0, '1, "EVENT_COUNT");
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
      unmapped = '{16'h0024, 16'h0030, 16'h0080, 16'h00FC, 16'h0400, 16'h1000, 16'h4000, 16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        check_read(unmapped[i], '0, '1, "unmapped address");
      end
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
      request(12, 5, 2, 20'hFFFF, handshake);
      wait_save(50, "register request");
      check_read(ADDR_STATUS, 32'h0000_C530, 32'h0001_F770, "STATUS with a request active");
      u_cu.sv_mode = SV_READY;
      wait_lifted(500, "register request");
      check_read(ADDR_PREEMPT_COUNT, 32'h0000_0202, 32'h0000_FFFF, "PREEMPT_COUNT");
      check_read(ADDR_STATUS, '0, 32'h0000_0070, "STATUS after the request");
      drain("register request");
      verify("registers end");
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
      restrict_cus(16'h00F0);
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
      request(13, 6, 0, 20'hFFFF, handshake);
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
        check_read(ADDR_STATUS, 32'(done_expected) << STATUS_BIST_DONE, 32'h0000_0003, what);
        cycles(50);
      end
    endtask

    task test_reset_fclk();
      logic [23:0] status;
      longint handshake;
      logic [31:0] marker;
      int taken;

      // BIST over the TAP leaves its request bit at 1
      bist_active = 1'b1;
      tap_idcode_after_reset();
      tap_start(1'b1);
      do
        tap_status(status);
      while (!status[20]);
      bist_active = 1'b0;
      model.bist_done();
      check_bist_result('1, "BIST over the TAP");

      for (int round = 0; round < 2; round++) begin
        start_traffic(800, 20);
        cycles(300 + 137 * round);
        if (round == 1) begin
          u_cu.sv_mode = SV_HELD;
          request(15, 7, 3, 20'hFFFF, handshake);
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
          request(15, 7, 2, 20'hFFFF, handshake);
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
      logic [23:0] status;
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
        check(status[19:0] == '1 && status[20] == 1'b1 && status[21] == 1'b0,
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
          while (!status[20] || status[21]);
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

      restrict_cus(16'(1) << cu);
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
      restrict_cus(16'h2222);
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

    // Waves A, B and C (cheapest first) on a CU that has seen no event for
    // 140 cycles plus settle. A retires, D (cheaper than B) launches gap
    // cycles after A's event and retires. A request that finds no eligible
    // wave must then be answered with a shortfall within 6 cycles, since B
    // is still known as the cheapest wave.
    task shortfall_step(int cu, int settle, int gap, int order, bit awake);
      logic [127:0] waves[3];
      logic [127:0] wave_d;
      longint quiet_end;
      longint event_a;
      longint accept_d;
      longint launch_d;
      longint event_d;
      longint handshake;
      longint count;
      int record_a;
      int record_d;
      int answer;
      string what;
      what = $sformatf("shortfall on CU %0d, A retired %0d cycles after the quiet period, D %0d cycles later",
                       cu, settle, gap);

      // A and D priority 1, B 2, C 3; in the even steps D is of B's priority but weighs less
      waves[0] = weighted(1, 1, wrc_bench_util::random_range(0, 65535), wrc_bench_util::random_range(0, 255));
      waves[1] = weighted(2, 2, 0, 200);
      waves[2] = weighted(3, 3, wrc_bench_util::random_range(0, 65535), wrc_bench_util::random_range(0, 255));
      wave_d = steps % 2 == 0 ? weighted(4, 2, 0, 10) : weighted(4, 1, 0, wrc_bench_util::random_range(0, 255));
      count = model.launch_count;
      for (int i = 0; i < 3; i++)
        push(waves[(i + order) % 3]);
      wait_launches(count + 3, 100, what);
      record_a = record_of(cu, waves[0]);

      // A's event, and D's descriptor early enough for its launch to come gap cycles later
      quiet_end = model.last_event + IDLE_AFTER;
      event_a = quiet_end + settle;
      accept_d = event_a + gap - launch_latency;

      // With awake set, ID reads keep the block out of its idle state, in which
      // the scan stops, so that the scan phase moves with the settle time
      if (awake)
        while (model.now + 60 < event_a) begin
          logic [31:0] data;
          reg_read(ADDR_ID, data);
          cycles(50);
        end
      if (accept_d < event_a) begin
        before_edge(accept_d, what);
        push(wave_d);
      end
      before_edge(event_a, what);
      u_cu.retire(cu, record_a);
      if (accept_d == event_a)
        push(wave_d);
      else if (accept_d > event_a) begin
        before_edge(accept_d, what);
        push(wave_d);
      end
      wait_launches(count + 4, 100, what);
      launch_d = model.last_launch;
      record_d = model.last_record;
      check(model.last_event == event_a, $sformatf("%s: A's event went out in cycle %0d, not %0d", what,
                                                   model.last_event, event_a));
      check(launch_d - event_a >= 4, $sformatf("%s: D launched only %0d cycles after A's event", what,
                                               launch_d - event_a));

      // D retires, then the request of B's priority
      event_d = launch_d + 10;
      before_edge(event_d, what);
      u_cu.retire(cu, record_d);
      before_edge(event_d + 10, what);
      count = u_request.taken_count;
      u_request.push(make_request(15, 2, 1 + steps % 3, 20'(1) << cu));
      while (u_request.taken_count == count)
        @(negedge fclk);
      wait_lifted(300, what);
      handshake = model.request_time;
      answer = int'(model.lifted_time - handshake);
      check(answer <= 6, $sformatf("%s: pq_ready rose %0d cycles after the handshake, not within 6", what, answer));
      check(model.formed == 0, $sformatf("%s: %0d saves for waves of the request's priority", what, model.formed));
      check_read(ADDR_STATUS, 32'h1 << STATUS_SHORTFALL, 32'h0000_0070, {what, ": STATUS"});
      if (answer > worst_answer)
        worst_answer = answer;
      steps++;

      // B and C retire, which starts the next quiet period
      count = model.event_count;
      for (int r = 0; r < num_records; r++)
        if (u_cu.alive[cu][r])
          u_cu.retire(cu, r);
      wait_events(count + 2, 50, what);
    endtask

    task test_shortfall();
      logic [127:0] warm;
      longint start;
      int first_steps;
      int gaps[3];
      gaps = '{5, 8, 13};
      worst_answer = 0;
      steps = 0;

      // one wave on an idle CU gives the launch latency and the CU's last event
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

      // every offset of A's retire from the quiet period, D at the earliest launch that counts
      start = model.now;
      for (int settle = 0; settle <= 130; settle++)
        shortfall_step(5, settle, 4, 0, 1'b1);
      $display("bench: shortfall on CU 5 with D 4 cycles after A's event, A at 0 to 130 cycles after the quiet period: %0d steps in %0d cycles, pq_ready again within %0d cycles",
               steps, model.now - start, worst_answer);

      // later launches of D and other orders of A, B and C, on an even CU left to go idle before A retires
      restore_caps();
      restrict_cus(16'h0400);
      start = model.now;
      first_steps = steps;
      for (int g = 0; g < 3; g++)
        for (int settle = g; settle <= 130; settle += 7)
          shortfall_step(10, settle, gaps[g], settle % 3, 1'b0);
      $display("bench: shortfall on CU 10 with D 5, 8 and 13 cycles after A's event: %0d steps in %0d cycles, pq_ready again within %0d cycles",
               steps - first_steps, model.now - start, worst_answer);
      restore_caps();
      drain("shortfall");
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
              end else begin
                reg_read(ADDR_ID, data);
                if (data !== ID_VALUE)
                  fail("ID read wrong in traffic");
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
          default: fail($sformatf("unknown test '%s'", names[n]));
        endcase
        $display("bench: %s done in cycle %0d", names[n], model.now);
      end
    end

    runs.cycles(20);
    if (wrc_bench_util::failed)
      $finish;
    $display("bench: %s done after %0d cycles", test, model.now);
    $display("BENCH PASS");
    $finish;
  end

endmodule
