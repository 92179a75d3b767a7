// AHB-Lite register file, timestamp counter and memory BIST control.
// The address phase is registered at the pins, so a read has one wait state:
// the word is decoded from the registered address and loaded into the read
// data register, and a CU_CAP write still in flight is forwarded to it.
// CHARGE and RELEASE reads go through the tracker's and the lanes' read ports
// and hold ahb_hreadyout low until the word is back. BIST
// starts from the bus or the TAP hold the launch ports for a few cycles, check
// quiescence, then start the three controllers, which also clear every macro
// after each reset.
module wrc_regs #(
  parameter int NumCu      = 16,
  parameter int BistMacros = 12 + NumCu / 2
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   reset_n,

  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  output logic                   capacity_write,
  output logic [4:0]             capacity_cu,
  output logic [21:0]            capacity_value,
  input  logic [NumCu-1:0][21:0] capacity,
  input  logic [NumCu-1:0][9:0]  free_registers,
  input  logic [NumCu-1:0][8:0]  free_scratch,
  input  logic [NumCu-1:0][6:0]  free_slots,
  input  logic [NumCu-1:0][31:0] resident,

  output logic                   charge_read_request,
  output logic [1:0]             charge_read_lane,
  output logic [6:0]             charge_read_entry,
  input  logic                   charge_read_done,
  input  logic [63:0]            charge_read_data,
  output logic [3:0]             release_read_request,
  output logic [6:0]             release_read_entry,
  input  logic [3:0]             release_read_done,
  input  logic [3:0][63:0]       release_read_data,

  input  logic                   request_active,
  input  logic                   block_active,
  input  logic [2:0]             block_level,
  input  logic [3:0]             block_context,
  input  logic                   shortfall,
  input  logic [7:0]             saves_sent,
  input  logic [7:0]             saves_answered,
  output logic                   preempt_clear,
  input  logic [31:0]            launch_count,
  input  logic [3:0]             event_valid,
  input  logic [31:0]            event_error,
  output logic                   event_error_clear,
  output logic [15:0]            time_now,

  input  logic                   quiescent,
  output logic                   launch_hold,
  output logic                   launch_pause,
  input  logic                   launch_busy,
  output logic                   credit_enable,
  output logic                   bist_active,
  output logic                   bist_run_start,
  output logic                   bist_clear_start,
  input  logic [2:0]             bist_busy,
  input  logic [BistMacros-1:0]  bist_fail,
  output logic                   bist_done,
  output logic                   bist_running,
  output logic                   bist_refused,
  input  logic                   tap_request,
  output logic                   tap_acknowledge,

  output logic                   clock_enable
);

  localparam int CuPerLane     = NumCu / 4;
  localparam int LaneEntryBits = $clog2(CuPerLane);
  localparam int HoldCycles    = 4;

  // Word addresses (byte address bits 15:2)
  localparam logic [13:0] WordId            = 14'h0000;
  localparam logic [13:0] WordStatus        = 14'h0001;
  localparam logic [13:0] WordBistStart     = 14'h0002;
  localparam logic [13:0] WordBistPass      = 14'h0003;
  localparam logic [13:0] WordPreemptClear  = 14'h0004;
  localparam logic [13:0] WordPreemptCount  = 14'h0005;
  localparam logic [13:0] WordTime          = 14'h0006;
  localparam logic [13:0] WordLaunchCount   = 14'h0007;
  localparam logic [13:0] WordEventCount    = 14'h0008;
  localparam logic [13:0] WordEventError    = 14'h0009;
  localparam logic [13:0] WordControl       = 14'h000A;

  // Regions (byte address bits 15:7 and 15:12)
  localparam logic [8:0] RegionCapacity = 9'h002;
  localparam logic [8:0] RegionFree     = 9'h003;
  localparam logic [8:0] RegionResident = 9'h004;
  localparam logic [3:0] WindowCharge   = 4'h2;
  localparam logic [3:0] WindowRelease  = 4'h3;

  localparam logic [31:0] IdValue = {16'h5752, 8'h03, 8'(NumCu)};

  // AHB port state
  logic        transfer_q;
  logic        replay_q;
  logic        reset_capture_q;
  logic [13:0] address_q;
  logic        write_q;
  logic        read_phase_q;
  logic        hreadyout_q;
  logic [31:0] hrdata_q;

  logic        write_strobe_q;
  logic [13:0] write_address_q;
  logic [21:0] write_data_q;

  logic        charge_request_q;
  logic [3:0]  release_request_q;
  logic        deferred_q;
  logic        deferred_charge_q;
  logic [1:0]  window_lane_q;
  logic [6:0]  window_entry_q;
  logic        window_high_q;

  logic [15:0] time_q;
  logic [31:0] event_count_q;

  logic [BistMacros-1:0] bist_pass;

  // BIST control state
  logic        clearing_q;
  logic        clear_start_q;
  logic        pending_q;
  logic        hold_q;
  logic [1:0]  hold_count_q;
  logic        run_start_q;
  logic        running_q;
  logic        done_q;
  logic        refused_q;
  logic [1:0]  tap_settle_q;
  logic        tap_looked_q;
  logic        tap_acknowledge_q;
  logic        tap_request_sync;

  // Address phase, from the pins or replayed after reset
  logic        stalled;
  logic        address_sampled;
  logic        reset_sampled;
  logic        start_valid;
  logic [13:0] start_address;
  logic        start_write;

  assign stalled         = transfer_q && !hreadyout_q;
  assign reset_sampled   = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_sampled = reset_sampled && !stalled;
  assign start_valid     = address_sampled || replay_q;
  assign start_address   = replay_q ? address_q : ahb_haddr[15:2];
  assign start_write     = replay_q ? write_q : ahb_hwrite;

  // Decode of the registered read address
  logic [4:0]  read_cu;
  logic        read_cu_mapped;
  logic [4:0]  window_cu;
  logic        window_cu_mapped;
  logic [1:0]  window_lane;
  logic [LaneEntryBits-1:0] window_cu_in_lane;
  logic        read_charge;
  logic        read_release;
  logic        read_window;

  assign read_cu           = address_q[4:0];
  assign read_cu_mapped    = 32'(read_cu) < NumCu;
  assign window_cu         = address_q[5:1];
  assign window_cu_mapped  = 32'(window_cu) < NumCu;
  assign read_charge       = address_q[13:10] == WindowCharge && window_cu_mapped;
  assign read_release      = address_q[13:10] == WindowRelease && window_cu_mapped;
  assign read_window       = (read_charge || read_release) && !bist_active;

  always_comb begin
    if (32'(window_cu) >= 3 * CuPerLane)
      window_lane = 2'd3;
    else if (32'(window_cu) >= 2 * CuPerLane)
      window_lane = 2'd2;
    else if (32'(window_cu) >= CuPerLane)
      window_lane = 2'd1;
    else
      window_lane = 2'd0;
  end

  assign window_cu_in_lane = LaneEntryBits'(window_cu - 5'(32'(window_lane) * CuPerLane));

  // Per-CU fields at the read address. The arrays are padded to 32 entries
  // so that the CU number indexes a balanced mux tree.
  logic [31:0][21:0] padded_capacity;
  logic [31:0][9:0]  padded_free_registers;
  logic [31:0][8:0]  padded_free_scratch;
  logic [31:0][6:0]  padded_free_slots;
  logic [31:0][31:0] padded_resident;
  logic [21:0]       cu_capacity;
  logic [9:0]        cu_free_registers;
  logic [8:0]        cu_free_scratch;
  logic [6:0]        cu_free_slots;
  logic [31:0]       cu_resident;

  always_comb begin
    padded_capacity       = '0;
    padded_free_registers = '0;
    padded_free_scratch   = '0;
    padded_free_slots     = '0;
    padded_resident       = '0;
    padded_capacity[NumCu-1:0]       = capacity;
    padded_free_registers[NumCu-1:0] = free_registers;
    padded_free_scratch[NumCu-1:0]   = free_scratch;
    padded_free_slots[NumCu-1:0]     = free_slots;
    padded_resident[NumCu-1:0]       = resident;
  end

  assign cu_capacity       = padded_capacity[read_cu];
  assign cu_free_registers = padded_free_registers[read_cu];
  assign cu_free_scratch   = padded_free_scratch[read_cu];
  assign cu_free_slots     = padded_free_slots[read_cu];
  assign cu_resident       = padded_resident[read_cu];

  // CU_CAP forwarding: a write that the tracker takes at the end of this cycle
  logic        pin_write_valid;
  logic [21:0] strobe_capacity;
  logic [21:0] read_capacity;

  assign pin_write_valid = transfer_q && write_q && hreadyout_q;
  assign strobe_capacity = {(write_data_q[21:16] > 6'd32) ? 6'd32 : write_data_q[21:16], 1'b0, write_data_q[14:0]};

  always_comb begin
    if (write_strobe_q && write_address_q == address_q)
      read_capacity = strobe_capacity;
    else
      read_capacity = cu_capacity;
  end

  // Status words
  logic        launch_pause_q;
  logic [31:0] status_word;

  assign status_word = {14'd0, launch_pause_q && !launch_busy, quiescent,
                        block_context, 1'b0, block_level,
                        event_error[0], shortfall, block_active, request_active,
                        |bist_fail, refused_q, done_q, running_q || hold_q};

  // Read data of the starting transfer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (address_q[13:5] == RegionCapacity) begin
      if (read_cu_mapped)
        read_value = 32'(read_capacity);
    end else if (address_q[13:5] == RegionFree) begin
      if (read_cu_mapped)
        read_value = {cu_free_slots[6], cu_free_slots, cu_free_scratch[7:0],
                      {6{cu_free_registers[9]}}, cu_free_registers};
    end else if (address_q[13:5] == RegionResident) begin
      if (read_cu_mapped)
        read_value = cu_resident;
    end else begin
      case (address_q)
        WordId:           read_value = IdValue;
        WordStatus:       read_value = status_word;
        WordBistPass:     read_value = 32'(bist_pass);
        WordPreemptCount: read_value = {16'd0, saves_answered, saves_sent};
        WordTime:         read_value = {16'd0, time_q};
        WordLaunchCount:  read_value = launch_count;
        WordEventCount:   read_value = event_count_q;
        WordEventError:   read_value = event_error;
        WordControl:      read_value = {31'd0, launch_pause_q};
        default:          read_value = '0;
      endcase
    end
  end

  // Window read completion. The macros belong to the BIST controllers during
  // the bank clear and a run, so a window read then returns 0 at once, which
  // is what the banks hold afterwards. A read that starts during the hold
  // before a run waits until the hold ends either way.
  logic        window_requested;
  logic        window_busy;
  logic        window_done;
  logic        deferred_release;
  logic        deferred_issue;
  logic [63:0] window_word;
  logic [31:0] window_value;

  assign window_requested = charge_request_q || (|release_request_q);
  assign window_busy      = window_requested || deferred_q;
  assign deferred_release = deferred_q && !hold_q;
  assign deferred_issue   = deferred_release && !bist_active;
  assign window_done      = (charge_request_q && charge_read_done) || (|(release_request_q & release_read_done))
                            || (deferred_release && bist_active);
  assign window_word      = window_requested ? (charge_request_q ? charge_read_data : release_read_data[window_lane_q]) : '0;
  assign window_value     = window_high_q ? window_word[63:32] : window_word[31:0];

  // AHB port registers. During reset an address phase is still captured: it
  // is kept across the next reset edge too, because the bus holds no address
  // while its data phase waits on us, and it is replayed once reset ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_capture_q <= reset_sampled;
      replay_q        <= reset_sampled || reset_capture_q;
      transfer_q      <= reset_sampled || reset_capture_q;
      if (reset_sampled) begin
        address_q <= ahb_haddr[15:2];
        write_q   <= ahb_hwrite;
      end else if (!reset_capture_q) begin
        address_q <= '0;
        write_q   <= 1'b0;
      end
      read_phase_q <= 1'b0;
      hreadyout_q  <= 1'b0;
      hrdata_q     <= '0;
    end else begin
      reset_capture_q <= 1'b0;
      replay_q        <= 1'b0;
      transfer_q      <= start_valid || stalled;
      if (start_valid) begin
        address_q <= start_address;
        write_q   <= start_write;
      end
      read_phase_q <= start_valid && !start_write;
      if (start_valid)
        hreadyout_q <= start_write;
      else if (read_phase_q)
        hreadyout_q <= !read_window;
      else
        hreadyout_q <= !window_busy || window_done;
      if (read_phase_q && !read_window)
        hrdata_q <= read_value;
      else if (!read_phase_q && window_busy && window_done)
        hrdata_q <= window_value;
      else
        hrdata_q <= '0;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hrdata    = hrdata_q;
  assign ahb_hresp     = 1'b0;

  // Window read requests, held until the data is back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      charge_request_q  <= 1'b0;
      release_request_q <= '0;
      deferred_q        <= 1'b0;
      deferred_charge_q <= 1'b0;
      window_lane_q     <= '0;
      window_entry_q    <= '0;
      window_high_q     <= 1'b0;
    end else if (read_phase_q && read_window) begin
      charge_request_q  <= read_charge && !hold_q;
      release_request_q <= (read_release && !hold_q) ? 4'(1 << window_lane) : 4'd0;
      deferred_q        <= hold_q;
      deferred_charge_q <= read_charge;
      window_lane_q     <= window_lane;
      window_entry_q    <= 7'({address_q[9:6], window_cu_in_lane});
      window_high_q     <= address_q[0];
    end else if (deferred_issue) begin
      charge_request_q  <= deferred_charge_q;
      release_request_q <= deferred_charge_q ? 4'd0 : 4'(1 << window_lane_q);
      deferred_q        <= 1'b0;
    end else if (window_done) begin
      charge_request_q  <= 1'b0;
      release_request_q <= '0;
      deferred_q        <= 1'b0;
    end
  end

  assign charge_read_request  = charge_request_q;
  assign charge_read_lane     = window_lane_q;
  assign charge_read_entry    = window_entry_q;
  assign release_read_request = release_request_q;
  assign release_read_entry   = window_entry_q;

  // Write data phase
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_strobe_q  <= 1'b0;
      write_address_q <= '0;
      write_data_q    <= '0;
    end else begin
      write_strobe_q <= pin_write_valid;
      if (pin_write_valid) begin
        write_address_q <= address_q;
        write_data_q    <= ahb_hwdata[21:0];
      end
    end
  end

  // Register writes
  logic ahb_bist_start;

  assign capacity_write  = write_strobe_q && write_address_q[13:5] == RegionCapacity && 32'(write_address_q[4:0]) < NumCu;
  assign capacity_cu     = write_address_q[4:0];
  assign capacity_value  = {write_data_q[21:16], 1'b0, write_data_q[14:0]};
  assign preempt_clear   = write_strobe_q && write_address_q == WordPreemptClear && write_data_q[0];
  assign ahb_bist_start  = write_strobe_q && write_address_q == WordBistStart && write_data_q[0];
  assign event_error_clear = write_strobe_q && write_address_q == WordEventError && write_data_q[0];

  // Launch pause (CTRL bit 0). The register runs on the gated clock, which
  // runs for every write's data phase and during reset.
  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      launch_pause_q <= 1'b0;
    else if (write_strobe_q && write_address_q == WordControl)
      launch_pause_q <= write_data_q[0];
  end

  assign launch_pause = launch_pause_q;

  // Timestamp
  always_ff @(posedge clk) begin
    if (!reset_n)
      time_q <= '0;
    else
      time_q <= time_q + 16'd1;
  end

  assign time_now = time_q;

  // Event counter
  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      event_count_q <= '0;
    else
      event_count_q <= event_count_q + 32'(event_valid[0]) + 32'(event_valid[1])
                                     + 32'(event_valid[2]) + 32'(event_valid[3]);
  end

  // TAP start request. The synchronizer output means nothing until it has
  // been out of reset for two cycles, so the first look waits for that. A
  // level already high then was raised before this reset: it is acknowledged
  // and refused, never started.
  wrc_sync u_tap_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in (tap_request),
    .sync_out (tap_request_sync)
  );

  logic tap_first_look;
  logic tap_new_request;

  assign tap_first_look  = tap_settle_q[1] && !tap_looked_q;
  assign tap_new_request = tap_looked_q && tap_request_sync && !tap_acknowledge_q;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      tap_settle_q      <= '0;
      tap_looked_q      <= 1'b0;
      tap_acknowledge_q <= 1'b0;
    end else begin
      tap_settle_q <= {tap_settle_q[0], 1'b1};
      tap_looked_q <= tap_settle_q[1];
      if (tap_settle_q[1])
        tap_acknowledge_q <= tap_request_sync;
    end
  end

  assign tap_acknowledge = tap_acknowledge_q;

  // BIST start, hold, run and post-reset clear
  logic start_request;
  logic controllers_idle;

  assign start_request    = ahb_bist_start || tap_new_request;
  assign controllers_idle = !clearing_q && !hold_q && !running_q;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      clearing_q    <= 1'b1;
      clear_start_q <= 1'b1;
      pending_q     <= 1'b0;
      hold_q        <= 1'b0;
      hold_count_q  <= '0;
      run_start_q   <= 1'b0;
      running_q     <= 1'b0;
      done_q        <= 1'b0;
      refused_q     <= 1'b0;
    end else begin
      clear_start_q <= 1'b0;
      run_start_q   <= 1'b0;

      if (clearing_q && !clear_start_q && bist_busy == 3'd0)
        clearing_q <= 1'b0;

      // A request made during the clear waits for it to end. One made
      // during a hold or a run joins that run.
      pending_q <= (start_request || pending_q) && clearing_q;

      if (tap_first_look && tap_request_sync)
        refused_q <= 1'b1;

      // A request taken on a quiescent block ends the last run's status at
      // once, so a poll right after the request never sees the old done bit
      if ((start_request || pending_q) && controllers_idle) begin
        if (quiescent) begin
          hold_q       <= 1'b1;
          hold_count_q <= '0;
          done_q       <= 1'b0;
          refused_q    <= 1'b0;
        end else begin
          refused_q <= 1'b1;
        end
      end

      // Quiescence is checked again once the launch ports have seen the
      // hold, and a window read that is under way finishes first
      if (hold_q && !(hold_count_q == 2'(HoldCycles - 1) && window_requested)) begin
        hold_count_q <= hold_count_q + 2'd1;
        if (hold_count_q == 2'(HoldCycles - 1)) begin
          hold_q <= 1'b0;
          if (quiescent) begin
            run_start_q <= 1'b1;
            running_q   <= 1'b1;
            done_q      <= 1'b0;
            refused_q   <= 1'b0;
          end else begin
            refused_q <= 1'b1;
          end
        end
      end

      if (running_q && !run_start_q && bist_busy == 3'd0) begin
        running_q <= 1'b0;
        done_q    <= 1'b1;
      end
    end
  end

  assign launch_hold      = clearing_q || hold_q || running_q;
  assign credit_enable    = !(clearing_q || running_q);
  assign bist_active      = clearing_q || running_q;
  assign bist_run_start   = run_start_q;
  assign bist_clear_start = clear_start_q;
  assign bist_pass        = done_q ? ~bist_fail : '0;
  assign bist_done        = done_q;
  assign bist_running     = running_q;
  assign bist_refused     = refused_q;

  // Gated clock enable
  assign clock_enable = (|event_valid) || write_strobe_q || pending_q || hold_q || running_q || clearing_q
                        || !tap_looked_q || (tap_request_sync != tap_acknowledge_q);

  // Bits that no register field uses. Only bit 1 of the transfer type tells
  // an active transfer from IDLE and BUSY. Bit 8 of a free scratch counter
  // only repeats bit 7 within the range a capacity can reach.
  logic unused_bits;

  assign unused_bits = ^{ahb_htrans[0], ahb_haddr[1:0], ahb_hwdata[31:22], write_data_q[15], cu_free_scratch[8]};

endmodule
