// Preemption controller: takes a request, raises the block level and sends
// save commands for the kept victims of the masked CUs.
// The choice runs in two steps, the cheapest victim of each lane's CUs and then
// the cheapest of those four, and every step checks again that the record is
// still resident, has no event in that cycle and has no save outstanding.
// The request completes when its saves are answered and either all were sent
// or every masked CU shows an exact victim list with nothing eligible.
module wrc_preempt #(
  parameter int NumCu = 16
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   reset_n,

  input  logic                   pq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            pq_req,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   pq_ready,

  output logic                   sv_valid,
  output logic [63:0]            sv_cmd,
  input  logic                   sv_ready,

  input  logic                   request_hold,

  output logic                   block_active,
  output logic [2:0]             block_level,
  output logic [3:0]             block_context,

  input  logic [15:0]            context_pending,
  input  logic [15:0]            waiting,

  input  logic [NumCu-1:0]       victim_valid,
  input  logic [NumCu-1:0]       victim_exact,
  input  logic [NumCu-1:0][4:0]  victim_record,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NumCu-1:0][63:0] victim_word,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NumCu-1:0][31:0] resident,

  input  logic [3:0]             event_valid,
  input  logic [3:0][4:0]        event_cu,
  input  logic [3:0][4:0]        event_record,

  output logic                   save_pending_valid,
  output logic [4:0]             save_pending_cu,
  output logic [4:0]             save_pending_record,
  output logic                   save_taken,

  input  logic [15:0]            time_now,

  input  logic                   preempt_clear,

  output logic                   request_active,
  output logic                   shortfall,
  output logic [7:0]             saves_sent,
  output logic [7:0]             saves_answered,

  output logic                   idle,

  output logic                   clock_enable
);

  import wrc_pkg::*;

  localparam int Lanes     = 4;
  localparam int CuPerLane = NumCu / Lanes;
  localparam int LocalBits = $clog2(CuPerLane);
  localparam int CuBits    = $clog2(NumCu);

  typedef struct packed {
    logic [4:0]  record;
    logic [7:0]  cost;
    logic [15:0] deadline;
    logic [2:0]  wave_priority;
    logic [3:0]  wave_context;
  } victim_t;

  function automatic logic [21:0] order_key(logic [2:0] wave_priority, logic [15:0] deadline, logic [7:0] cost);
    order_key = {wave_priority, 19'({~deadline, 2'b00}) + 19'(cost)};
  endfunction

  // Port registers
  logic             request_taken;
  logic [3:0]       taken_context;
  logic [2:0]       taken_level;
  logic [3:0]       taken_saves;
  logic [NumCu-1:0] taken_mask;
  logic             handshake;
  logic             sv_handshake;

  assign handshake    = pq_valid && pq_ready;
  assign sv_handshake = sv_valid && sv_ready;

  // Request and block state
  logic [3:0]       request_context;
  logic [2:0]       request_level;
  logic [3:0]       request_saves;
  logic [NumCu-1:0] request_mask;

  // Saves outstanding, per CU
  logic [NumCu-1:0]      outstanding;
  logic [NumCu-1:0][4:0] outstanding_record;
  logic [NumCu-1:0]      outstanding_current;

  // Choice register
  logic                 choice_valid;
  logic [4:0]           choice_cu;
  logic [1:0]           choice_lane;
  victim_t              choice_entry;

  // Lane winners
  logic [Lanes-1:0]             lane_valid;
  logic [Lanes-1:0][4:0]        lane_cu;
  victim_t [Lanes-1:0]          lane_entry;
  logic [Lanes-1:0][21:0]       lane_key;

  // Per-CU victim view
  victim_t [NumCu-1:0]    victim;
  logic [NumCu-1:0][21:0] victim_key;
  logic [NumCu-1:0]       victim_freed;
  logic [NumCu-1:0]       answered;
  logic [NumCu-1:0]       chosen_here;

  for (genvar cu = 0; cu < NumCu; cu++) begin : g_view
    localparam int Lane = cu / CuPerLane;
    assign victim[cu].record        = victim_record[cu];
    assign victim[cu].cost          = victim_word[cu][RecordCostLsb +: 8];
    assign victim[cu].deadline      = victim_word[cu][RecordDeadlineLsb +: 16];
    assign victim[cu].wave_priority = victim_word[cu][RecordPriorityLsb +: 3];
    assign victim[cu].wave_context  = victim_word[cu][RecordContextLsb +: 4];
    assign victim_key[cu]           = order_key(victim[cu].wave_priority, victim[cu].deadline, victim[cu].cost);
    assign victim_freed[cu]         = event_valid[Lane] && event_cu[Lane] == 5'(cu) && event_record[Lane] == victim_record[cu];
    assign answered[cu]             = outstanding[cu] && event_valid[Lane] && event_cu[Lane] == 5'(cu) &&
                                      event_record[Lane] == outstanding_record[cu];
    assign chosen_here[cu]          = choice_valid && choice_cu == 5'(cu);
  end

  // Views read by an index: a lane's pick (Base plus LocalBits), and the CU of
  // a lane winner or of the choice (CuBits). Where NumCu is not a power of two, such an index can
  // name a CU past the last one in states that a lane never reaches, since it
  // picks among its own CUs only; there the read gives zero instead of an
  // undefined value that each synthesis fills in its own way. At a power of two
  // the copies equal the views.
  localparam int IndexRange = 2 ** CuBits;

  victim_t [IndexRange-1:0]          victim_read;
  logic [IndexRange-1:0][21:0]       victim_key_read;
  logic [IndexRange-1:0]             outstanding_read;
  logic [IndexRange-1:0]             chosen_here_read;
  logic [IndexRange-1:0][31:0]       resident_read;

  always_comb begin
    victim_read      = '0;
    victim_key_read  = '0;
    outstanding_read = '0;
    chosen_here_read = '0;
    resident_read    = '0;
    victim_read[NumCu-1:0]      = victim;
    victim_key_read[NumCu-1:0]  = victim_key;
    outstanding_read[NumCu-1:0] = outstanding;
    chosen_here_read[NumCu-1:0] = chosen_here;
    resident_read[NumCu-1:0]    = resident;
  end

  // Request seen by the first step: the port register in the handshake cycle
  logic [NumCu-1:0] mask_now;
  logic [2:0]       level_now;
  logic             issue_now;
  logic [8:0]       committed;

  assign committed = 9'(saves_sent) + 9'(choice_valid);
  assign mask_now  = request_taken ? taken_mask : request_mask;
  assign level_now = request_taken ? taken_level : request_level;
  assign issue_now = request_taken ? (taken_saves != 4'd0)
                                   : (request_active && committed < 9'(request_saves) && !preempt_clear);

  // Step one: cheapest eligible victim among each lane's CUs
  logic [NumCu-1:0] eligible;

  for (genvar cu = 0; cu < NumCu; cu++) begin : g_eligible
    assign eligible[cu] = issue_now && mask_now[cu] && victim_valid[cu] && victim[cu].wave_priority < level_now &&
                          !outstanding[cu] && !chosen_here[cu] && resident[cu][victim_record[cu]] && !victim_freed[cu];
  end

  logic [Lanes-1:0]                 lane_found;
  logic [Lanes-1:0][LocalBits-1:0]  lane_pick;

  for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane
    localparam int Base = lane * CuPerLane;

    logic [CuPerLane-1:0] wins;

    // Pairwise, a tie goes to the lower CU
    always_comb begin
      for (int index = 0; index < CuPerLane; index++) begin
        wins[index] = eligible[Base + index];
        for (int other = 0; other < CuPerLane; other++) begin
          if (other < index && eligible[Base + other] && victim_key[Base + other] <= victim_key[Base + index])
            wins[index] = 1'b0;
          if (other > index && eligible[Base + other] && victim_key[Base + other] < victim_key[Base + index])
            wins[index] = 1'b0;
        end
      end
    end

    always_comb begin
      lane_pick[lane] = '0;
      for (int index = 0; index < CuPerLane; index++)
        if (wins[index])
          lane_pick[lane] = lane_pick[lane] | LocalBits'(index);
    end

    assign lane_found[lane] = |wins;

    always_ff @(posedge gated_clk) begin
      if (!reset_n || preempt_clear) begin
        lane_valid[lane] <= 1'b0;
        lane_cu[lane]    <= '0;
        lane_entry[lane] <= '0;
        lane_key[lane]   <= '0;
      end else begin
        lane_valid[lane] <= lane_found[lane];
        lane_cu[lane]    <= 5'(Base) + 5'(lane_pick[lane]);
        lane_entry[lane] <= victim_read[Base + int'(lane_pick[lane])];
        lane_key[lane]   <= victim_key_read[Base + int'(lane_pick[lane])];
      end
    end
  end

  // Step two: cheapest of the lane winners still eligible
  logic [Lanes-1:0] lane_eligible;
  logic [Lanes-1:0] lane_wins;
  logic [1:0]       lane_choice;
  logic             choice_found;
  logic             choice_free;
  logic             choice_load;
  logic             choice_live;
  logic             choice_form;

  for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane_check
    logic [CuBits-1:0] cu_index;
    logic              freed;

    assign cu_index            = lane_cu[lane][CuBits-1:0];
    assign freed               = event_valid[lane] && event_cu[lane] == lane_cu[lane] &&
                                 event_record[lane] == lane_entry[lane].record;
    assign lane_eligible[lane] = lane_valid[lane] && !outstanding_read[cu_index] && !chosen_here_read[cu_index] &&
                                 resident_read[cu_index][lane_entry[lane].record] && !freed;
  end

  always_comb begin
    for (int index = 0; index < Lanes; index++) begin
      lane_wins[index] = lane_eligible[index];
      for (int other = 0; other < Lanes; other++) begin
        if (other < index && lane_eligible[other] && lane_key[other] <= lane_key[index])
          lane_wins[index] = 1'b0;
        if (other > index && lane_eligible[other] && lane_key[other] < lane_key[index])
          lane_wins[index] = 1'b0;
      end
    end
  end

  always_comb begin
    lane_choice = '0;
    for (int index = 0; index < Lanes; index++)
      if (lane_wins[index])
        lane_choice = lane_choice | 2'(index);
  end

  assign choice_found = |lane_wins;

  // Forming the command: the record must still be live in this cycle
  logic [CuBits-1:0] choice_index;
  logic              choice_freed;

  assign choice_index = choice_cu[CuBits-1:0];
  assign choice_freed = event_valid[choice_lane] && event_cu[choice_lane] == choice_cu &&
                        event_record[choice_lane] == choice_entry.record;
  assign choice_live  = resident_read[choice_index][choice_entry.record] && !choice_freed;
  assign choice_form  = choice_valid && choice_live && !sv_valid && !preempt_clear;
  assign choice_free  = !choice_valid || choice_form || !choice_live;
  assign choice_load  = choice_found && choice_free && request_active && committed < 9'(request_saves) && !preempt_clear;

  always_ff @(posedge gated_clk) begin
    if (!reset_n || preempt_clear) begin
      choice_valid <= 1'b0;
      choice_cu    <= '0;
      choice_lane  <= '0;
      choice_entry <= '0;
    end else if (choice_load) begin
      choice_valid <= 1'b1;
      choice_cu    <= lane_cu[lane_choice];
      choice_lane  <= lane_choice;
      choice_entry <= lane_entry[lane_choice];
    end else if (choice_free) begin
      choice_valid <= 1'b0;
    end
  end

  // Save command
  logic [63:0] command;

  always_comb begin
    command          = '0;
    command[4:0]     = choice_cu;
    command[9:5]     = choice_entry.record;
    command[13:10]   = choice_entry.wave_context;
    command[16:14]   = choice_entry.wave_priority;
    command[20:17]   = request_context;
    command[23:21]   = request_level;
    command[39:24]   = choice_entry.deadline - time_now;
    command[47:40]   = choice_entry.cost;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sv_valid   <= 1'b0;
      sv_cmd     <= '0;
      save_taken <= 1'b0;
    end else begin
      save_taken <= sv_handshake;
      if (sv_handshake) begin
        sv_valid <= 1'b0;
        sv_cmd   <= '0;
      end else if (choice_form) begin
        sv_valid <= 1'b1;
        sv_cmd   <= command;
      end
    end
  end

  assign save_pending_valid  = sv_valid;
  assign save_pending_cu     = sv_cmd[4:0];
  assign save_pending_record = sv_cmd[9:5];

  // Outstanding saves
  logic [2:0] answers;

  always_comb begin
    answers = '0;
    for (int cu = 0; cu < NumCu; cu++)
      answers = answers + 3'(answered[cu] && outstanding_current[cu]);
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      outstanding         <= '0;
      outstanding_record  <= '0;
      outstanding_current <= '0;
    end else begin
      for (int cu = 0; cu < NumCu; cu++)
        if (answered[cu])
          outstanding[cu] <= 1'b0;
      if (request_taken)
        outstanding_current <= '0;
      if (choice_form) begin
        outstanding[choice_index]         <= 1'b1;
        outstanding_record[choice_index]  <= choice_entry.record;
        outstanding_current[choice_index] <= 1'b1;
      end
    end
  end

  // Completion
  logic no_eligible;
  logic all_answered;
  logic all_sent;
  logic complete;
  logic lift;

  always_comb begin
    no_eligible = 1'b1;
    for (int cu = 0; cu < NumCu; cu++)
      if (request_mask[cu] && !(victim_exact[cu] && (!victim_valid[cu] || victim[cu].wave_priority >= request_level)))
        no_eligible = 1'b0;
  end

  assign all_answered = !(|(outstanding & outstanding_current));
  assign all_sent     = saves_sent >= 8'(request_saves);
  assign complete     = request_active && all_answered && !choice_valid && !sv_valid &&
                        (all_sent || (no_eligible && !(|lane_valid)));
  assign lift         = block_active && (!request_active || complete) &&
                        !context_pending[block_context] && !waiting[block_context];

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      request_active  <= 1'b0;
      request_context <= '0;
      request_level   <= '0;
      request_saves   <= '0;
      request_mask    <= '0;
      block_active    <= 1'b0;
      block_level     <= '0;
      block_context   <= '0;
      shortfall       <= 1'b0;
      saves_sent      <= '0;
      saves_answered  <= '0;
    end else if (request_taken) begin
      request_active  <= 1'b1;
      request_context <= taken_context;
      request_level   <= taken_level;
      request_saves   <= taken_saves;
      request_mask    <= taken_mask;
      block_active    <= 1'b1;
      block_level     <= taken_level;
      block_context   <= taken_context;
      shortfall       <= 1'b0;
      saves_sent      <= '0;
      saves_answered  <= '0;
    end else begin
      if (choice_form)
        saves_sent <= saves_sent + 8'd1;
      saves_answered <= saves_answered + 8'(answers);
      if (preempt_clear) begin
        request_active <= 1'b0;
        block_active   <= 1'b0;
      end else begin
        if (complete) begin
          request_active <= 1'b0;
          shortfall      <= !all_sent;
        end
        if (lift)
          block_active <= 1'b0;
      end
    end
  end

  // Request port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pq_ready      <= 1'b0;
      request_taken <= 1'b0;
      taken_context <= '0;
      taken_level   <= '0;
      taken_saves   <= '0;
      taken_mask    <= '0;
    end else begin
      pq_ready      <= !handshake && !request_taken && !request_active && !block_active && !request_hold;
      request_taken <= handshake;
      if (pq_ready) begin
        taken_context <= pq_req[RequestContextLsb +: 4];
        taken_level   <= pq_req[RequestPriorityLsb +: 3];
        taken_saves   <= pq_req[RequestSavesLsb +: 4];
        taken_mask    <= pq_req[RequestMaskLsb +: NumCu];
      end
    end
  end

  assign idle = !request_taken && !request_active && !block_active && !sv_valid && !save_taken &&
                !(|outstanding) && !choice_valid && !(|lane_valid);

  assign clock_enable = request_taken || request_active || block_active || (|outstanding) || choice_valid ||
                        (|lane_valid) || preempt_clear;

endmodule
