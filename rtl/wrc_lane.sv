// Retire lane: takes the events of one quarter of the CUs through an 8-entry buffer under
// credits, hands each release to the tracker and counts it in the lane's release bank. An event
// for the record that the waiting save command names is parked, and its release goes out only
// once that save has been taken, so the record cannot be given to a new wave first. A register
// read of the release bank takes the bank's read port instead of an event for one cycle.
module wrc_lane #(
  parameter int NumCu = 16,
  parameter int Lane = 0
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 reset_n,

  input  logic                 rt_valid,
  input  logic [23:0]          rt_event,
  output logic                 rt_credit,
  input  logic                 credit_enable,

  output logic                 release_valid,
  output logic [4:0]           release_cu,
  output logic [4:0]           release_record,
  output wrc_pkg::need_t       release_need,

  output logic                 event_valid,
  output logic [4:0]           event_cu,
  output logic [4:0]           event_record,
  output logic                 event_is_save_done,

  output logic                 check_duplicate,
  output logic [3:0]           check_context,

  input  logic                 save_pending_valid,
  input  logic [4:0]           save_pending_cu,
  input  logic [4:0]           save_pending_record,
  input  logic                 save_taken,

  input  logic                 release_read_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]           release_read_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 release_read_done,
  output logic [63:0]          release_read_data,

  output logic                 idle,

  input  wrc_pkg::bist_bus_t   bist,
  output logic                 bist_mismatch,
  output logic                 clock_enable
);

  import wrc_pkg::*;

  localparam int CuPerLane = NumCu / 4;
  localparam int LaneCuBits = $clog2(CuPerLane);
  localparam int EntryBits = 4 + LaneCuBits;
  localparam int BankDepth = 16 << LaneCuBits;
  localparam int FirstCu = Lane * CuPerLane;

  // Port registers
  logic        arrived;
  logic [23:0] arrived_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= 1'b0;
      arrived_event <= '0;
    end else begin
      arrived <= rt_valid;
      if (rt_valid)
        arrived_event <= rt_event;
    end
  end

  // Event buffer
  logic [7:0][23:0] buffer;
  logic [2:0]       buffer_head;
  logic [2:0]       buffer_tail;
  logic [3:0]       buffer_count;
  logic [23:0]      head_event;
  logic             pop;

  assign head_event = buffer[buffer_head];

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      buffer <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (arrived) begin
        buffer[buffer_tail] <= arrived_event;
        buffer_tail <= buffer_tail + 3'd1;
      end
      if (pop)
        buffer_head <= buffer_head + 3'd1;
      buffer_count <= buffer_count + {3'd0, arrived} - {3'd0, pop};
    end
  end

  // Fields of the event at the head of the buffer
  logic [4:0]            head_cu;
  logic [LaneCuBits-1:0] head_lane_cu;
  need_t                 head_need;
  logic [EntryBits-1:0]  head_entry;

  assign head_lane_cu = head_event[EventCuLsb +: LaneCuBits];
  assign head_cu = 5'(FirstCu) + {2'd0, head_event[EventCuLsb +: 3]};
  assign head_need.registers = head_event[EventRegistersLsb +: 5];
  assign head_need.scratch = head_event[EventScratchLsb +: 4];
  assign head_need.slots_minus_one = head_event[EventSlotsLsb +: 2];
  assign head_entry = {head_event[EventContextLsb +: 4], head_lane_cu};

  // Taken event, and the release parked behind a waiting save
  logic       taken_valid;
  logic [4:0] taken_cu;
  logic [4:0] taken_record;
  logic       taken_save_done;
  need_t      taken_need;
  logic       parked_valid;
  logic [4:0] parked_cu;
  logic [4:0] parked_record;
  need_t      parked_need;

  logic taken_matches;
  logic taken_parks;
  logic taken_releases;
  logic parked_matches;
  logic parked_ready;
  logic parked_releases;

  assign taken_matches = save_pending_valid && save_pending_cu == taken_cu && save_pending_record == taken_record;
  assign taken_parks = taken_valid && taken_matches && !save_taken;
  assign taken_releases = taken_valid && !taken_parks;
  assign parked_matches = save_pending_valid && save_pending_cu == parked_cu && save_pending_record == parked_record;
  assign parked_ready = parked_valid && (save_taken || !parked_matches);
  assign parked_releases = parked_ready && !taken_releases;

  assign release_valid = taken_releases || parked_releases;
  assign release_cu = taken_releases ? taken_cu : parked_cu;
  assign release_record = taken_releases ? taken_record : parked_record;
  assign release_need = taken_releases ? taken_need : parked_need;

  assign event_valid = taken_valid;
  assign event_cu = taken_cu;
  assign event_record = taken_record;
  assign event_is_save_done = taken_save_done;

  // Protocol check (release 1.1), on the taken event. A second event for a record whose first
  // event is held for a save is an error whether it is held too (it would replace the first) or
  // released ahead of the held one in the cycle of the save. The context comes from the bank entry
  // that the release step took with the event.
  assign check_duplicate = taken_valid && parked_valid && parked_cu == taken_cu && parked_record == taken_record;
  assign check_context = step_entry[0][EntryBits-1:LaneCuBits];

  // A register read takes the bank for one cycle. A parked release that is ready but loses the
  // release port to the taken event holds the next pop, so it goes out in the following cycle.
  logic read_issued;
  logic read_issue;

  assign read_issue = release_read_request && !read_issued;
  assign pop = buffer_count != 4'd0 && !read_issue && !(parked_ready && taken_releases);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      taken_valid <= 1'b0;
      taken_cu <= '0;
      taken_record <= '0;
      taken_save_done <= 1'b0;
      taken_need <= '0;
      parked_valid <= 1'b0;
      parked_cu <= '0;
      parked_record <= '0;
      parked_need <= '0;
    end else begin
      taken_valid <= pop;
      taken_cu <= head_cu;
      taken_record <= head_event[EventRecordLsb +: 5];
      taken_save_done <= head_event[EventKindBit];
      taken_need <= head_need;
      if (taken_parks) begin
        parked_valid <= 1'b1;
        parked_cu <= taken_cu;
        parked_record <= taken_record;
        parked_need <= taken_need;
      end else if (parked_releases) begin
        parked_valid <= 1'b0;
      end
    end
  end

  // Credits: eight after the bank clear, then one for each event taken from the buffer
  logic [3:0] credits_owed;
  logic       credit_return;

  assign credit_return = credit_enable && credits_owed != 4'd0;

  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      credits_owed <= 4'(LaneCreditMax);
    else
      credits_owed <= credits_owed - {3'd0, credit_return} + {3'd0, pop};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rt_credit <= 1'b0;
    else
      rt_credit <= credit_return;
  end

  // Release bank: read-add-write with a bypass from every result still in flight
  logic                       bank_read_enable;
  logic [EntryBits-1:0]       bank_read_address;
  logic [63:0]                bank_read_data;
  logic [2:0]                 step_valid;
  logic [2:0]                 step_write;
  logic [2:0][EntryBits-1:0]  step_entry;
  need_t [2:0]                step_need;
  logic [2:0]                 result_valid;
  logic [2:0][EntryBits-1:0]  result_entry;
  logic [2:0][63:0]           result_sum;
  logic                       bank_write_enable;
  logic [EntryBits-1:0]       register_entry;

  assign register_entry = release_read_entry[EntryBits-1:0];

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      bank_read_enable <= 1'b0;
      bank_read_address <= '0;
      step_valid <= '0;
      step_write <= '0;
      step_entry <= '0;
      step_need <= '0;
      read_issued <= 1'b0;
    end else begin
      bank_read_enable <= pop || read_issue;
      bank_read_address <= read_issue ? register_entry : head_entry;
      step_valid <= {step_valid[1:0], pop || read_issue};
      step_write <= {step_write[1:0], !read_issue};
      step_entry <= {step_entry[1:0], read_issue ? register_entry : head_entry};
      step_need <= {step_need[1:0], head_need};
      if (read_issue)
        read_issued <= 1'b1;
      else if (release_read_done)
        read_issued <= 1'b0;
    end
  end

  // Latest value of the entry: youngest result in flight, else the bank
  logic [63:0] base;
  logic [63:0] sum;
  need_t       adding;

  always_comb begin
    base = bank_read_data;
    for (int age = 2; age >= 0; age--)
      if (result_valid[age] && result_entry[age] == step_entry[2])
        base = result_sum[age];
  end

  assign adding = step_need[2];
  assign sum[15:0] = base[15:0] + {11'd0, adding.registers};
  assign sum[31:16] = base[31:16] + {12'd0, adding.scratch};
  assign sum[47:32] = base[47:32] + {14'd0, adding.slots_minus_one} + 16'd1;
  assign sum[63:48] = base[63:48] + 16'd1;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      result_valid <= '0;
      result_entry <= '0;
      result_sum <= '0;
      bank_write_enable <= 1'b0;
    end else begin
      result_valid <= {result_valid[1:0], step_valid[2] && step_write[2]};
      result_entry <= {result_entry[1:0], step_entry[2]};
      result_sum <= {result_sum[1:0], sum};
      bank_write_enable <= step_valid[2] && step_write[2];
    end
  end

  // Register read: the word is valid in the cycle of done only, and the
  // register file takes it into its own read data register
  assign release_read_done = step_valid[2] && !step_write[2];
  assign release_read_data = base;

  wrc_sram_1r1w #(
    .Depth (BankDepth)
  ) u_ram (
    .clk           (gated_clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (result_entry[0]),
    .write_data    (result_sum[0]),
    .bist          (bist),
    .bist_mismatch (bist_mismatch)
  );

  // Status and clock enable
  assign idle = !arrived && buffer_count == 4'd0 && !taken_valid && !parked_valid && !(|step_valid) &&
                !(|result_valid);

  assign clock_enable = arrived || buffer_count != 4'd0 || taken_valid || parked_ready || (|step_valid) ||
                        (|result_valid) || credit_return || read_issue;

endmodule
