// Wave residency controller: units, root clock gates, memory BIST and TAP
module wrc #(
  parameter int          NumCu         = 16,
  parameter logic [15:0] TapPartNumber = 16'hA770
) (
  input  logic         fclk,
  input  logic         rst_n,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_desc,

  input  logic         pq_valid,
  output logic         pq_ready,
  input  logic [31:0]  pq_req,

  output logic         lc_valid,
  output logic [4:0]   lc_cu,
  output logic [4:0]   lc_record,
  output logic [127:0] lc_desc,

  output logic         sv_valid,
  input  logic         sv_ready,
  output logic [63:0]  sv_cmd,

  input  logic [3:0]   rt_valid,
  input  logic [95:0]  rt_event,
  output logic [3:0]   rt_credit,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  input  logic         tap_trst_n,
  output logic         tap_tdo,

  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  localparam int NumBanks       = NumCu / 2;
  localparam int SideBanks      = NumBanks / 2;
  localparam int CuPerLane      = NumCu / 4;
  localparam int LaneEntryBits  = $clog2(CuPerLane);
  localparam int OccupancyDepth = 16 << LaneEntryBits;
  localparam int NorthMacros    = 8;
  localparam int SideMacros     = 2 + SideBanks;
  localparam int BistMacros     = 12 + NumBanks;

  // Resets
  logic reset_n;
  logic tap_reset_n;

  wrc_reset_sync u_reset_sync (
    .clk           (fclk),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  wrc_reset_sync u_tap_reset_sync (
    .clk           (tck),
    .async_reset_n (tap_trst_n),
    .reset_n       (tap_reset_n)
  );

  // Intake and tracker
  logic                        intake_clk;
  logic                        intake_clock_enable;
  logic                        tracker_clk;
  logic                        tracker_clock_enable;
  logic                        launch_hold;
  logic                        launch_pause;
  logic                        launch_busy;
  logic                        picks_in_flight;
  logic                        placing;
  logic                        credit_enable;
  logic [15:0]                 waiting;
  logic [15:0][2:0]            context_priority;
  logic [15:0]                 context_pending;
  logic                        head_valid;
  logic [3:0]                  head_context;
  logic [127:0]                head_desc;
  logic                        fit_result_valid;
  logic                        fit_result_pass;
  logic [3:0]                  fit_result_context;
  logic                        intake_empty;
  logic [3:0]                  intake_mismatch;
  logic                        alloc_valid;
  logic [4:0]                  alloc_cu;
  logic [4:0]                  alloc_record;
  logic [127:0]                alloc_desc;
  logic                        capacity_write;
  logic [4:0]                  capacity_cu;
  logic [21:0]                 capacity_value;
  logic [NumCu-1:0][21:0]      capacity;
  logic [NumCu-1:0][9:0]       free_registers;
  logic [NumCu-1:0][8:0]       free_scratch;
  logic [NumCu-1:0][6:0]       free_slots;
  logic [NumCu-1:0][31:0]      resident;
  logic                        any_resident;
  logic                        charge_read_request;
  logic [1:0]                  charge_read_lane;
  logic [6:0]                  charge_read_entry;
  logic                        charge_read_done;
  logic [63:0]                 charge_read_data;
  logic [3:0]                  charge_mismatch;

  // Lanes
  logic [3:0]                  lane_clk;
  logic [3:0]                  lane_clock_enable;
  logic [3:0]                  release_valid;
  logic [3:0][4:0]             release_cu;
  logic [3:0][4:0]             release_record;
  wrc_pkg::need_t [3:0]        release_need;
  logic [3:0]                  event_valid;
  logic [3:0]                  check_duplicate;
  logic [3:0][3:0]             check_context;
  logic [31:0]                 event_error;
  logic                        event_error_clear;
  logic                        event_error_pending;
  logic [3:0][4:0]             event_cu;
  logic [3:0][4:0]             event_record;
  logic [3:0]                  event_is_save_done;
  logic [3:0]                  release_read_request;
  logic [6:0]                  release_read_entry;
  logic [3:0]                  release_read_done;
  logic [3:0][63:0]            release_read_data;
  logic [3:0]                  lane_idle;
  logic [3:0]                  release_mismatch;

  // Wave table and victims
  logic [NumBanks-1:0]         bank_clk;
  logic [NumBanks-1:0]         bank_write;
  logic [NumBanks-1:0]         scanner_active;
  logic [NumBanks-1:0]         scan_read_enable;
  logic [NumBanks-1:0][5:0]    scan_read_address;
  logic [NumBanks-1:0][63:0]   scan_read_data;
  logic [NumBanks-1:0]         bank_mismatch;
  logic [NumCu-1:0]            victim_valid;
  logic [NumCu-1:0]            victim_exact;
  logic [NumCu-1:0][4:0]       victim_record;
  logic [NumCu-1:0][63:0]      victim_word;

  // Preemption and launch
  logic                        preempt_clk;
  logic                        preempt_clock_enable;
  logic                        launch_clk;
  logic                        launch_clock_enable;
  logic                        block_active;
  logic [2:0]                  block_level;
  logic [3:0]                  block_context;
  logic                        save_pending_valid;
  logic [4:0]                  save_pending_cu;
  logic [4:0]                  save_pending_record;
  logic                        save_taken;
  logic [15:0]                 time_now;
  logic                        preempt_clear;
  logic                        request_active;
  logic                        shortfall;
  logic [7:0]                  saves_sent;
  logic [7:0]                  saves_answered;
  logic                        preempt_idle;
  logic [31:0]                 launch_count;

  // Registers, BIST and TAP
  logic                        regs_clk;
  logic                        regs_clock_enable;
  logic                        bist_clk;
  logic                        bist_active;
  logic                        bist_run_start;
  logic                        bist_clear_start;
  logic [2:0]                  bist_busy;
  logic [BistMacros-1:0]       bist_fail;
  logic                        bist_done;
  logic                        bist_running;
  logic                        bist_refused;
  logic                        tap_request;
  logic                        tap_acknowledge;
  logic                        quiescent;
  wrc_pkg::bist_bus_t          bist_north;
  wrc_pkg::bist_bus_t          bist_west;
  wrc_pkg::bist_bus_t          bist_east;
  logic [NorthMacros-1:0]      north_mismatch;
  logic [SideMacros-1:0]       west_mismatch;
  logic [SideMacros-1:0]       east_mismatch;
  logic [NorthMacros-1:0]      north_fail;
  logic [SideMacros-1:0]       west_fail;
  logic [SideMacros-1:0]       east_fail;

  // Root clock gates
  // Gates in front of macros also open for the BIST clear and runs. That
  // term is bist_active from the register block, not a BIST controller's
  // select flop.
  wrc_clock_gate u_gate_intake (
    .clk         (fclk),
    .enable      (intake_clock_enable || !reset_n || bist_active),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  wrc_clock_gate u_gate_tracker (
    .clk         (fclk),
    .enable      (tracker_clock_enable || !reset_n || bist_active || event_error_clear || (|event_valid) ||
                  event_error_pending),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  for (genvar q = 0; q < 4; q++) begin : g_lane
    wrc_clock_gate u_gate (
      .clk         (fclk),
      .enable      (lane_clock_enable[q] || !reset_n || bist_active),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[q])
    );

    wrc_lane #(
      .NumCu (NumCu),
      .Lane  (q)
    ) u_lane (
      .clk                  (fclk),
      .gated_clk            (lane_clk[q]),
      .reset_n              (reset_n),
      .rt_valid             (rt_valid[q]),
      .rt_event             (rt_event[24*q+:24]),
      .rt_credit            (rt_credit[q]),
      .credit_enable        (credit_enable),
      .release_valid        (release_valid[q]),
      .release_cu           (release_cu[q]),
      .release_record       (release_record[q]),
      .release_need         (release_need[q]),
      .event_valid          (event_valid[q]),
      .check_duplicate      (check_duplicate[q]),
      .check_context        (check_context[q]),
      .event_cu             (event_cu[q]),
      .event_record         (event_record[q]),
      .event_is_save_done   (event_is_save_done[q]),
      .save_pending_valid   (save_pending_valid),
      .save_pending_cu      (save_pending_cu),
      .save_pending_record  (save_pending_record),
      .save_taken           (save_taken),
      .release_read_request (release_read_request[q]),
      .release_read_entry   (release_read_entry),
      .release_read_done    (release_read_done[q]),
      .release_read_data    (release_read_data[q]),
      .idle                 (lane_idle[q]),
      .bist                 ((q < 2) ? bist_west : bist_east),
      .bist_mismatch        (release_mismatch[q]),
      .clock_enable         (lane_clock_enable[q])
    );
  end

  for (genvar b = 0; b < NumBanks; b++) begin : g_bank
    wrc_clock_gate u_gate (
      .clk         (fclk),
      .enable      (bank_write[b] || scanner_active[b] || !reset_n || bist_active),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

  wrc_clock_gate u_gate_preempt (
    .clk         (fclk),
    .enable      (preempt_clock_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (preempt_clk)
  );

  wrc_clock_gate u_gate_launch (
    .clk         (fclk),
    .enable      (launch_clock_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  wrc_clock_gate u_gate_regs (
    .clk         (fclk),
    .enable      (regs_clock_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  wrc_clock_gate u_gate_bist (
    .clk         (fclk),
    .enable      (bist_active || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Launch path
  wrc_intake #(
    .NumCu (NumCu)
  ) u_intake (
    .clk                (fclk),
    .gated_clk          (intake_clk),
    .reset_n            (reset_n),
    .ld_valid           (ld_valid),
    .ld_desc            (ld_desc),
    .ld_ready           (ld_ready),
    .launch_hold        (launch_hold),
    .launch_pause       (launch_pause),
    .block_active       (block_active),
    .block_level        (block_level),
    .block_context      (block_context),
    .waiting            (waiting),
    .context_priority   (context_priority),
    .context_pending    (context_pending),
    .head_valid         (head_valid),
    .head_context       (head_context),
    .head_desc          (head_desc),
    .fit_result_valid   (fit_result_valid),
    .fit_result_pass    (fit_result_pass),
    .fit_result_context (fit_result_context),
    .empty              (intake_empty),
    .picks_in_flight    (picks_in_flight),
    .bist               (bist_north),
    .bist_mismatch      (intake_mismatch),
    .clock_enable       (intake_clock_enable)
  );

  wrc_tracker #(
    .NumCu (NumCu)
  ) u_tracker (
    .clk                 (fclk),
    .gated_clk           (tracker_clk),
    .reset_n             (reset_n),
    .head_valid          (head_valid),
    .head_context        (head_context),
    .head_desc           (head_desc),
    .fit_result_valid    (fit_result_valid),
    .fit_result_pass     (fit_result_pass),
    .fit_result_context  (fit_result_context),
    .waiting             (waiting),
    .context_priority    (context_priority),
    .placing             (placing),
    .alloc_valid         (alloc_valid),
    .alloc_cu            (alloc_cu),
    .alloc_record        (alloc_record),
    .alloc_desc          (alloc_desc),
    .release_valid       (release_valid),
    .release_cu          (release_cu),
    .release_record      (release_record),
    .release_need        (release_need),
    .capacity_write      (capacity_write),
    .capacity_cu         (capacity_cu),
    .capacity_value      (capacity_value),
    .capacity            (capacity),
    .free_registers      (free_registers),
    .free_scratch        (free_scratch),
    .free_slots          (free_slots),
    .resident            (resident),
    .any_resident        (any_resident),
    .charge_read_request (charge_read_request),
    .charge_read_lane    (charge_read_lane),
    .charge_read_entry   (charge_read_entry),
    .charge_read_done    (charge_read_done),
    .charge_read_data    (charge_read_data),
    .bist                (bist_north),
    .bist_mismatch       (charge_mismatch),
    .clock_enable        (tracker_clock_enable)
  );

  // Protocol check of the retire events, on the tracker's clock (release 1.1)
  wrc_event_check #(
    .NumCu (NumCu)
  ) u_event_check (
    .gated_clk       (tracker_clk),
    .reset_n         (reset_n),
    .check_valid     (event_valid),
    .check_duplicate (check_duplicate),
    .check_cu        (event_cu),
    .check_record    (event_record),
    .check_context   (check_context),
    .resident        (resident),
    .clear           (event_error_clear),
    .event_error     (event_error),
    .error_pending   (event_error_pending)
  );

  wrc_launch #(
    .NumCu (NumCu)
  ) u_launch (
    .clk          (fclk),
    .gated_clk    (launch_clk),
    .reset_n      (reset_n),
    .alloc_valid  (alloc_valid),
    .alloc_cu     (alloc_cu),
    .alloc_record (alloc_record),
    .alloc_desc   (alloc_desc),
    .lc_valid     (lc_valid),
    .lc_cu        (lc_cu),
    .lc_record    (lc_record),
    .lc_desc      (lc_desc),
    .launch_count (launch_count),
    .clock_enable (launch_clock_enable)
  );

  // Wave table, victims and preemption
  wrc_wave_table #(
    .NumCu (NumCu)
  ) u_wave_table (
    .bank_clk          (bank_clk),
    .alloc_valid       (alloc_valid),
    .alloc_cu          (alloc_cu),
    .alloc_record      (alloc_record),
    .alloc_desc        (alloc_desc),
    .scan_read_enable  (scan_read_enable),
    .scan_read_address (scan_read_address),
    .scan_read_data    (scan_read_data),
    .bank_write        (bank_write),
    .bist_west         (bist_west),
    .bist_east         (bist_east),
    .bist_mismatch     (bank_mismatch)
  );

  wrc_victim #(
    .NumCu (NumCu)
  ) u_victim (
    .clk               (fclk),
    .reset_n           (reset_n),
    .bank_clk          (bank_clk),
    .scan_read_enable  (scan_read_enable),
    .scan_read_address (scan_read_address),
    .scan_read_data    (scan_read_data),
    .alloc_valid       (alloc_valid),
    .alloc_cu          (alloc_cu),
    .alloc_record      (alloc_record),
    .alloc_desc        (alloc_desc),
    .event_valid       (event_valid),
    .event_cu          (event_cu),
    .event_record      (event_record),
    .resident          (resident),
    .victim_valid      (victim_valid),
    .victim_exact      (victim_exact),
    .victim_record     (victim_record),
    .victim_word       (victim_word),
    .scanner_active    (scanner_active)
  );

  wrc_preempt #(
    .NumCu (NumCu)
  ) u_preempt (
    .clk                 (fclk),
    .gated_clk           (preempt_clk),
    .reset_n             (reset_n),
    .pq_valid            (pq_valid),
    .pq_req              (pq_req),
    .pq_ready            (pq_ready),
    .sv_valid            (sv_valid),
    .sv_cmd              (sv_cmd),
    .sv_ready            (sv_ready),
    .request_hold        (launch_hold),
    .block_active        (block_active),
    .block_level         (block_level),
    .block_context       (block_context),
    .context_pending     (context_pending),
    .waiting             (waiting),
    .victim_valid        (victim_valid),
    .victim_exact        (victim_exact),
    .victim_record       (victim_record),
    .victim_word         (victim_word),
    .resident            (resident),
    .event_valid         (event_valid),
    .event_cu            (event_cu),
    .event_record        (event_record),
    .save_pending_valid  (save_pending_valid),
    .save_pending_cu     (save_pending_cu),
    .save_pending_record (save_pending_record),
    .save_taken          (save_taken),
    .time_now            (time_now),
    .preempt_clear       (preempt_clear),
    .request_active      (request_active),
    .shortfall           (shortfall),
    .saves_sent          (saves_sent),
    .saves_answered      (saves_answered),
    .idle                (preempt_idle),
    .clock_enable        (preempt_clock_enable)
  );

  // Registers
  assign quiescent = intake_empty && !any_resident && preempt_idle && (&lane_idle);

  // A pick on its way to the launch command port
  assign launch_busy = picks_in_flight || placing || alloc_valid;

  wrc_regs #(
    .NumCu      (NumCu),
    .BistMacros (BistMacros)
  ) u_regs (
    .clk                  (fclk),
    .gated_clk            (regs_clk),
    .reset_n              (reset_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .capacity_write       (capacity_write),
    .capacity_cu          (capacity_cu),
    .capacity_value       (capacity_value),
    .capacity             (capacity),
    .free_registers       (free_registers),
    .free_scratch         (free_scratch),
    .free_slots           (free_slots),
    .resident             (resident),
    .charge_read_request  (charge_read_request),
    .charge_read_lane     (charge_read_lane),
    .charge_read_entry    (charge_read_entry),
    .charge_read_done     (charge_read_done),
    .charge_read_data     (charge_read_data),
    .release_read_request (release_read_request),
    .release_read_entry   (release_read_entry),
    .release_read_done    (release_read_done),
    .release_read_data    (release_read_data),
    .request_active       (request_active),
    .block_active         (block_active),
    .block_level          (block_level),
    .block_context        (block_context),
    .shortfall            (shortfall),
    .saves_sent           (saves_sent),
    .saves_answered       (saves_answered),
    .preempt_clear        (preempt_clear),
    .launch_count         (launch_count),
    .event_valid          (event_valid),
    .event_error          (event_error),
    .event_error_clear    (event_error_clear),
    .time_now             (time_now),
    .quiescent            (quiescent),
    .launch_hold          (launch_hold),
    .launch_pause         (launch_pause),
    .launch_busy          (launch_busy),
    .credit_enable        (credit_enable),
    .bist_active          (bist_active),
    .bist_run_start       (bist_run_start),
    .bist_clear_start     (bist_clear_start),
    .bist_busy            (bist_busy),
    .bist_fail            (bist_fail),
    .bist_done            (bist_done),
    .bist_running         (bist_running),
    .bist_refused         (bist_refused),
    .tap_request          (tap_request),
    .tap_acknowledge      (tap_acknowledge),
    .clock_enable         (regs_clock_enable)
  );

  // Memory BIST. Macro numbers: intake 0-3 and charge banks 4-7 on the north
  // controller, release banks 8-11 and wave-table banks from 12 on the two
  // south controllers, split by lane pair.
  assign north_mismatch = {charge_mismatch, intake_mismatch};
  assign west_mismatch  = {bank_mismatch[SideBanks-1:0], release_mismatch[1:0]};
  assign east_mismatch  = {bank_mismatch[NumBanks-1:SideBanks], release_mismatch[3:2]};

  assign bist_fail = {east_fail[SideMacros-1:2], west_fail[SideMacros-1:2],
                      east_fail[1:0], west_fail[1:0], north_fail};

  wrc_mbist #(
    .Macros    (NorthMacros),
    .Addresses (128)
  ) u_mbist_north (
    .clk         (bist_clk),
    .reset_n     (reset_n),
    .run_start   (bist_run_start),
    .clear_start (bist_clear_start),
    .busy        (bist_busy[0]),
    .bist        (bist_north),
    .mismatch    (north_mismatch),
    .fail        (north_fail)
  );

  wrc_mbist #(
    .Macros    (SideMacros),
    .Addresses (OccupancyDepth)
  ) u_mbist_west (
    .clk         (bist_clk),
    .reset_n     (reset_n),
    .run_start   (bist_run_start),
    .clear_start (bist_clear_start),
    .busy        (bist_busy[1]),
    .bist        (bist_west),
    .mismatch    (west_mismatch),
    .fail        (west_fail)
  );

  wrc_mbist #(
    .Macros    (SideMacros),
    .Addresses (OccupancyDepth)
  ) u_mbist_east (
    .clk         (bist_clk),
    .reset_n     (reset_n),
    .run_start   (bist_run_start),
    .clear_start (bist_clear_start),
    .busy        (bist_busy[2]),
    .bist        (bist_east),
    .mismatch    (east_mismatch),
    .fail        (east_fail)
  );

  // Test access port
  wrc_tap #(
    .PassBits   (BistMacros),
    .PartNumber (TapPartNumber)
  ) u_tap (
    .tck              (tck),
    .reset_n          (tap_reset_n),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .bist_request     (tap_request),
    .bist_acknowledge (tap_acknowledge),
    .bist_fail        (bist_fail),
    .bist_done        (bist_done),
    .bist_running     (bist_running),
    .bist_refused     (bist_refused)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Signals that no logic reads: the transfer size, burst and protection
  // attributes of AHB-Lite, the scan inputs until stitching, and the event
  // kind, which nothing here distinguishes
  logic unused_signals;

  assign unused_signals = ^{ahb_hsize, ahb_hburst, ahb_hprot, scan_in, event_is_save_done};

endmodule
