// Victim selection for the preemption controller.
// Every CU keeps a two-entry list of its cheapest resident waves (priority
// first, then save cost less four times the deadline). A scanner per wave-table
// bank reads one record a cycle into its CU's list, the W stage merges each new
// wave, and a freed record leaves the list at once. We call a list exact once
// 32 of its CU's records have been read with no list member freed since, and a
// scanner stops after a sweep of its bank that saw no write or free.
module wrc_victim #(
  parameter int NumCu = 16
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     reset_n,
  input  logic [NumCu/2-1:0]       bank_clk,

  output logic [NumCu/2-1:0]       scan_read_enable,
  output logic [NumCu/2-1:0][5:0]  scan_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NumCu/2-1:0][63:0] scan_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                     alloc_valid,
  input  logic [4:0]               alloc_cu,
  input  logic [4:0]               alloc_record,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]             alloc_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]               event_valid,
  input  logic [3:0][4:0]          event_cu,
  input  logic [3:0][4:0]          event_record,

  input  logic [NumCu-1:0][31:0]   resident,

  output logic [NumCu-1:0]         victim_valid,
  output logic [NumCu-1:0]         victim_exact,
  output logic [NumCu-1:0][4:0]    victim_record,
  output logic [NumCu-1:0][63:0]   victim_word,

  output logic [NumCu/2-1:0]       scanner_active
);

  import wrc_pkg::*;

  localparam int NumBanks  = NumCu / 2;
  localparam int CuPerLane = NumCu / 4;
  localparam int CuBits    = $clog2(NumCu);

  // One list entry, with the fields in wave-table order below the record
  typedef struct packed {
    logic [4:0]  record;
    logic [7:0]  cost;
    logic [15:0] deadline;
    logic [2:0]  wave_priority;
    logic [3:0]  wave_context;
  } entry_t;

  // Lower is saved first; the bias keeps the weight unsigned
  function automatic logic [21:0] order_key(logic [2:0] wave_priority, logic [15:0] deadline, logic [7:0] cost);
    order_key = {wave_priority, 19'({~deadline, 2'b00}) + 19'(cost)};
  endfunction

  // Exactness of a list after one cycle of frees and merges
  function automatic logic [1:0] exactness_after(logic [1:0] level, logic first_freed, logic second_freed,
                                                 logic second_present, logic merged_in_front);
    logic [1:0] level_freed;
    level_freed = level;
    if (first_freed && !(level == 2'd2 && !second_present))
      level_freed = (level == 2'd0) ? 2'd0 : level - 2'd1;
    if (second_freed && level == 2'd2)
      level_freed = 2'd1;
    exactness_after = (level_freed == 2'd1 && merged_in_front) ? 2'd2 : level_freed;
  endfunction

  // Per-CU view of the events and the W stage
  logic [NumCu-1:0]      event_here;
  logic [NumCu-1:0][4:0] event_here_record;
  logic [NumCu-1:0]      alloc_here;

  for (genvar cu = 0; cu < NumCu; cu++) begin : g_decode
    localparam int Lane = cu / CuPerLane;
    assign event_here[cu]        = event_valid[Lane] && (event_cu[Lane] == 5'(cu));
    assign event_here_record[cu] = event_record[Lane];
    assign alloc_here[cu]        = alloc_valid && (alloc_cu == 5'(cu));
  end

  // W-stage offer
  entry_t      offer_entry;
  logic [21:0] offer_key;

  assign offer_entry.record        = alloc_record;
  assign offer_entry.cost          = alloc_desc[DescCostLsb +: 8];
  assign offer_entry.deadline      = alloc_desc[DescDeadlineLsb +: 16];
  assign offer_entry.wave_priority = alloc_desc[DescPriorityLsb +: 3];
  assign offer_entry.wave_context  = alloc_desc[DescContextLsb +: 4];
  assign offer_key                 = order_key(offer_entry.wave_priority, offer_entry.deadline, offer_entry.cost);

  // Scanner views, per bank
  logic [NumBanks-1:0]      running;
  logic [NumBanks-1:0][5:0] scan_address;
  logic [NumBanks-1:0]      merge_valid;
  logic [NumBanks-1:0]      merge_last;
  logic [NumBanks-1:0][5:0] merge_address;

  // Scanned record at the merge, per bank
  entry_t [NumBanks-1:0]      scan_entry;
  logic   [NumBanks-1:0][21:0] scan_key;
  logic   [NumBanks-1:0]      scan_ok;
  logic   [NumBanks-1:0]      offer_before_scan;

  // List and window views, per CU
  logic [NumCu-1:0]           window_reset;
  logic [NumCu-1:0]           last_read;
  logic [NumCu-1:0][1:0]      history_valid;
  logic [NumCu-1:0][1:0][4:0] history_record;
  logic [NumCu-1:0]           parked_valid;
  logic [NumCu-1:0][4:0]      parked_record;
  logic [NumCu-1:0]           recently_freed_active;

  // Scanners
  for (genvar bank = 0; bank < NumBanks; bank++) begin : g_scan
    localparam int EvenCu = 2 * bank;

    logic       scan_running;
    logic       sweep_dirty;
    logic [5:0] address;
    logic       read_valid;
    logic       read_ok;
    logic       read_last;
    logic [5:0] read_address;
    logic       data_valid;
    logic       data_ok;
    logic       data_last;
    logic [5:0] data_address;

    logic       bank_activity;
    logic [CuBits-1:0] cu0;
    logic [CuBits-1:0] cu1;
    logic [CuBits-1:0] cu2;
    logic [4:0] record0;
    logic [4:0] record1;
    logic [4:0] record2;
    logic       changing0;
    logic       changing1;
    logic       changing2;
    logic       recently_freed0;
    logic       stage0_ok;

    assign bank_activity = alloc_here[EvenCu] || alloc_here[EvenCu + 1] || event_here[EvenCu] || event_here[EvenCu + 1];

    assign cu0     = CuBits'(EvenCu) | CuBits'(address[5]);
    assign cu1     = CuBits'(EvenCu) | CuBits'(read_address[5]);
    assign cu2     = CuBits'(EvenCu) | CuBits'(data_address[5]);
    assign record0 = address[4:0];
    assign record1 = read_address[4:0];
    assign record2 = data_address[4:0];

    // Record being written or freed in this cycle
    assign changing0 = (alloc_here[cu0] && alloc_record == record0) || (event_here[cu0] && event_here_record[cu0] == record0);
    assign changing1 = (alloc_here[cu1] && alloc_record == record1) || (event_here[cu1] && event_here_record[cu1] == record1);
    assign changing2 = (alloc_here[cu2] && alloc_record == record2) || (event_here[cu2] && event_here_record[cu2] == record2);

    // Freed records whose resident bit may not have cleared yet
    assign recently_freed0 = (history_valid[cu0][0] && history_record[cu0][0] == record0) ||
                             (history_valid[cu0][1] && history_record[cu0][1] == record0) ||
                             (parked_valid[cu0] && parked_record[cu0] == record0);

    assign stage0_ok = resident[cu0][record0] && !changing0 && !recently_freed0;

    always_ff @(posedge bank_clk[bank]) begin
      if (!reset_n) begin
        scan_running <= 1'b0;
        sweep_dirty  <= 1'b0;
        address      <= '0;
        read_valid   <= 1'b0;
        read_ok      <= 1'b0;
        read_last    <= 1'b0;
        read_address <= '0;
        data_valid   <= 1'b0;
        data_ok      <= 1'b0;
        data_last    <= 1'b0;
        data_address <= '0;
      end else begin
        // Sweep control
        if (scan_running) begin
          address <= address + 6'd1;
          if (address == 6'd63) begin
            scan_running <= sweep_dirty || bank_activity;
            sweep_dirty  <= 1'b0;
          end else begin
            sweep_dirty <= sweep_dirty || bank_activity;
          end
        end else if (bank_activity) begin
          scan_running <= 1'b1;
          sweep_dirty  <= 1'b0;
        end

        // Read pipeline
        read_valid   <= scan_running;
        read_ok      <= stage0_ok;
        read_last    <= last_read[EvenCu] || last_read[EvenCu + 1];
        read_address <= address;
        data_valid   <= read_valid;
        data_ok      <= read_ok && !changing1;
        data_last    <= read_last && !window_reset[cu1];
        data_address <= read_address;
      end
    end

    // Merge input
    assign scan_entry[bank].record        = record2;
    assign scan_entry[bank].cost          = scan_read_data[bank][RecordCostLsb +: 8];
    assign scan_entry[bank].deadline      = scan_read_data[bank][RecordDeadlineLsb +: 16];
    assign scan_entry[bank].wave_priority = scan_read_data[bank][RecordPriorityLsb +: 3];
    assign scan_entry[bank].wave_context  = scan_read_data[bank][RecordContextLsb +: 4];
    assign scan_key[bank]                 = order_key(scan_entry[bank].wave_priority, scan_entry[bank].deadline, scan_entry[bank].cost);
    assign scan_ok[bank]                  = data_valid && data_ok && !changing2;
    assign offer_before_scan[bank]        = offer_key < scan_key[bank];

    assign running[bank]           = scan_running;
    assign merge_valid[bank]       = data_valid;
    assign merge_last[bank]        = data_last;
    assign merge_address[bank]     = data_address;
    assign scan_address[bank]      = address;
    assign scan_read_enable[bank]  = scan_running;
    assign scan_read_address[bank] = address;

    assign scanner_active[bank] = scan_running || read_valid || data_valid || bank_activity ||
                                  recently_freed_active[EvenCu] || recently_freed_active[EvenCu + 1];
  end

  // Lists
  for (genvar cu = 0; cu < NumCu; cu++) begin : g_list
    localparam int   Bank = cu / 2;
    localparam logic Side = 1'(cu % 2);

    entry_t          first_entry;
    entry_t          second_entry;
    logic            first_valid;
    logic            second_valid;
    logic [1:0]      exactness;
    logic [5:0]      window_count;
    logic [1:0]      freed_valid;
    logic [1:0][4:0] freed_record;
    logic            held_valid;
    logic [4:0]      held_record;

    logic [1:0]      reused;
    logic            first_freed;
    logic            second_freed;
    logic            scan_here;
    logic            read_here;
    logic            complete;
    logic [21:0]     first_key;
    logic [21:0]     second_key;
    logic [3:0]      candidate_valid;
    entry_t [3:0]    candidate;
    logic [3:0][3:0] beats;
    logic [3:0]      take_first;
    logic [3:0]      take_second;
    entry_t          first_next;
    entry_t          second_next;
    logic [1:0]      level_kept;
    logic [1:0]      level_window;

    assign reused[0]    = alloc_here[cu] && alloc_record == freed_record[0];
    assign reused[1]    = alloc_here[cu] && alloc_record == freed_record[1];
    assign first_freed  = first_valid && event_here[cu] && event_here_record[cu] == first_entry.record;
    assign second_freed = second_valid && event_here[cu] && event_here_record[cu] == second_entry.record;

    // A record already in the list is not merged twice
    assign scan_here = scan_ok[Bank] && merge_address[Bank][5] == Side &&
                       !(first_valid && first_entry.record == merge_address[Bank][4:0]) &&
                       !(second_valid && second_entry.record == merge_address[Bank][4:0]);

    // Candidates: kept victim, runner-up, scanned record, new wave
    assign candidate[0]       = first_entry;
    assign candidate[1]       = second_entry;
    assign candidate[2]       = scan_entry[Bank];
    assign candidate[3]       = offer_entry;
    assign candidate_valid[0] = first_valid && !first_freed;
    assign candidate_valid[1] = second_valid && !second_freed;
    assign candidate_valid[2] = scan_here;
    assign candidate_valid[3] = alloc_here[cu];

    assign first_key  = order_key(first_entry.wave_priority, first_entry.deadline, first_entry.cost);
    assign second_key = order_key(second_entry.wave_priority, second_entry.deadline, second_entry.cost);

    // Pairwise order; a tie goes to the entry already kept
    always_comb begin
      logic lt20;
      logic lt21;
      logic lt30;
      logic lt31;
      logic lt32;
      lt20        = scan_key[Bank] < first_key;
      lt21        = scan_key[Bank] < second_key;
      lt30        = offer_key < first_key;
      lt31        = offer_key < second_key;
      lt32        = offer_before_scan[Bank];
      beats       = '0;
      beats[0][1] = candidate_valid[0];
      beats[1][0] = candidate_valid[1] && !candidate_valid[0];
      beats[0][2] = candidate_valid[0] && (!candidate_valid[2] || !lt20);
      beats[2][0] = candidate_valid[2] && (!candidate_valid[0] || lt20);
      beats[0][3] = candidate_valid[0] && (!candidate_valid[3] || !lt30);
      beats[3][0] = candidate_valid[3] && (!candidate_valid[0] || lt30);
      beats[1][2] = candidate_valid[1] && (!candidate_valid[2] || !lt21);
      beats[2][1] = candidate_valid[2] && (!candidate_valid[1] || lt21);
      beats[1][3] = candidate_valid[1] && (!candidate_valid[3] || !lt31);
      beats[3][1] = candidate_valid[3] && (!candidate_valid[1] || lt31);
      beats[2][3] = candidate_valid[2] && (!candidate_valid[3] || !lt32);
      beats[3][2] = candidate_valid[3] && (!candidate_valid[2] || lt32);
    end

    always_comb begin
      for (int index = 0; index < 4; index++) begin
        logic [2:0] beaten_by;
        beaten_by = '0;
        for (int other = 0; other < 4; other++)
          beaten_by = beaten_by + 3'(beats[other][index]);
        take_first[index]  = candidate_valid[index] && beaten_by == 3'd0;
        take_second[index] = candidate_valid[index] && beaten_by == 3'd1;
      end
    end

    always_comb begin
      first_next  = '0;
      second_next = '0;
      for (int index = 0; index < 4; index++) begin
        if (take_first[index])
          first_next = first_next | candidate[index];
        if (take_second[index])
          second_next = second_next | candidate[index];
      end
    end

    // Sweep window
    assign read_here = running[Bank] && scan_address[Bank][5] == Side;
    assign complete  = merge_valid[Bank] && merge_last[Bank] && merge_address[Bank][5] == Side;

    assign window_reset[cu] = first_freed || second_freed || complete;
    assign last_read[cu]    = read_here && window_count == 6'd31 && !window_reset[cu];

    assign level_kept   = exactness_after(exactness, first_freed, second_freed, second_valid,
                                          take_first[2] || take_first[3]);
    assign level_window = exactness_after(2'd2, first_freed, second_freed, second_valid,
                                          take_first[2] || take_first[3]);

    always_ff @(posedge bank_clk[Bank]) begin
      if (!reset_n) begin
        first_valid  <= 1'b0;
        second_valid <= 1'b0;
        first_entry  <= '0;
        second_entry <= '0;
        exactness    <= 2'd2;
        window_count <= '0;
        freed_valid  <= '0;
        freed_record <= '0;
        held_valid   <= 1'b0;
        held_record  <= '0;
      end else begin
        // Kept victim and runner-up
        first_valid  <= |take_first;
        second_valid <= |take_second;
        first_entry  <= first_next;
        second_entry <= second_next;

        // Exactness
        if (complete)
          exactness <= level_window;
        else
          exactness <= level_kept;

        if (window_reset[cu])
          window_count <= '0;
        else if (read_here && window_count != 6'd32)
          window_count <= window_count + 6'd1;

        // Freed records not yet cleared in the resident map; a record given
        // to a new wave is live again and leaves this history
        freed_valid[0]  <= event_here[cu];
        freed_record[0] <= event_here_record[cu];
        freed_valid[1]  <= freed_valid[0] && !reused[0];
        freed_record[1] <= freed_record[0];

        // A release parked behind a waiting save keeps its resident bit for
        // as long as the save waits, so such a record is held here until the
        // bit clears or the record is given to a new wave.
        if (held_valid && (!resident[cu][held_record] || (alloc_here[cu] && alloc_record == held_record)))
          held_valid <= 1'b0;
        if (freed_valid[1] && !reused[1] && resident[cu][freed_record[1]] && (!held_valid || !resident[cu][held_record])) begin
          held_valid  <= 1'b1;
          held_record <= freed_record[1];
        end
      end
    end

    assign history_valid[cu]         = freed_valid;
    assign history_record[cu]        = freed_record;
    assign parked_valid[cu]          = held_valid;
    assign parked_record[cu]         = held_record;
    assign recently_freed_active[cu] = (|freed_valid) || (held_valid && !resident[cu][held_record]);

    // Outputs
    assign victim_valid[cu]  = first_valid;
    assign victim_exact[cu]  = exactness != 2'd0;
    assign victim_record[cu] = first_entry.record;
    assign victim_word[cu]   = {33'b0, first_entry[30:0]};
  end

endmodule
