// Resource tracker: free counters of every CU, the fit and pick of a CU for the head
// descriptor, record allocation and the charge banks. In the F stage every CU subtracts the
// need from its free counters at once; the sign bits give the fit, and the charged value is
// already there for the round-robin pick to select. Releases and capacity changes are
// registered and folded in one cycle later, beside the compare rather than in it. A context
// that fits nowhere waits here with its need until a registered checker finds a CU that
// covers it.
module wrc_tracker #(
  parameter int NumCu = 16
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    gated_clk,
  input  logic                    reset_n,

  input  logic                    head_valid,
  input  logic [3:0]              head_context,
  input  logic [127:0]            head_desc,

  output logic                    fit_result_valid,
  output logic                    fit_result_pass,
  output logic [3:0]              fit_result_context,
  output logic [15:0]             waiting,
  input  logic [15:0][2:0]        context_priority,

  output logic                    placing,
  output logic                    alloc_valid,
  output logic [4:0]              alloc_cu,
  output logic [4:0]              alloc_record,
  output logic [127:0]            alloc_desc,

  input  logic [3:0]              release_valid,
  input  logic [3:0][4:0]         release_cu,
  input  logic [3:0][4:0]         release_record,
  input  wrc_pkg::need_t [3:0]    release_need,

  input  logic                    capacity_write,
  input  logic [4:0]              capacity_cu,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]             capacity_value,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NumCu-1:0][21:0]  capacity,
  output logic [NumCu-1:0][9:0]   free_registers,
  output logic [NumCu-1:0][8:0]   free_scratch,
  output logic [NumCu-1:0][6:0]   free_slots,
  output logic [NumCu-1:0][31:0]  resident,
  output logic                    any_resident,

  input  logic                    charge_read_request,
  input  logic [1:0]              charge_read_lane,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]              charge_read_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    charge_read_done,
  output logic [63:0]             charge_read_data,

  input  wrc_pkg::bist_bus_t      bist,
  output logic [3:0]              bist_mismatch,
  output logic                    clock_enable
);

  import wrc_pkg::*;

  localparam int CuPerLane = NumCu / 4;
  localparam int LaneCuBits = $clog2(CuPerLane);
  localparam int EntryBits = 4 + LaneCuBits;
  localparam int BankDepth = 16 << LaneCuBits;

  // Bits below each position, OR-ed in a log-depth tree
  function automatic logic [NumCu-1:0] below_any(input logic [NumCu-1:0] bits);
    logic [NumCu-1:0] span;
    span = bits << 1;
    for (int step = 1; step < NumCu; step = step * 2)
      span = span | (span << step);
    return span;
  endfunction

  function automatic logic [31:0] below_any_record(input logic [31:0] bits);
    logic [31:0] span;
    span = bits << 1;
    for (int step = 1; step < 32; step = step * 2)
      span = span | (span << step);
    return span;
  endfunction

  function automatic logic [4:0] encode_cu(input logic [NumCu-1:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int c = 0; c < NumCu; c++)
      if (one_hot[c])
        index = index | 5'(c);
    return index;
  endfunction

  function automatic logic [4:0] encode_record(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int r = 0; r < 32; r++)
      if (one_hot[r])
        index = index | 5'(r);
    return index;
  endfunction

  function automatic logic [1:0] lane_of(input logic [4:0] cu);
    return 2'(int'(cu) / CuPerLane);
  endfunction

  function automatic logic [LaneCuBits-1:0] lane_cu_of(input logic [4:0] cu);
    return LaneCuBits'(int'(cu) % CuPerLane);
  endfunction

  // Need of the head descriptor
  logic [4:0] head_registers;
  logic [3:0] head_scratch;
  logic [1:0] head_slots_minus_one;
  need_t      head_need;

  assign head_registers = head_desc[DescRegistersLsb +: 5];
  assign head_scratch = head_desc[DescScratchLsb +: 4];
  assign head_slots_minus_one = head_desc[DescSlotsLsb +: 2];
  assign head_need = '{registers: head_registers, scratch: head_scratch, slots_minus_one: head_slots_minus_one};

  // Registered releases and capacity change, folded in on the next cycle
  logic [3:0]        held_release_valid;
  logic [3:0][4:0]   held_release_cu;
  need_t [3:0]       held_release_need;
  logic              held_capacity_valid;
  logic [4:0]        held_capacity_cu;
  logic [9:0]        held_capacity_registers;
  logic [8:0]        held_capacity_scratch;
  logic [6:0]        held_capacity_slots;

  // F stage: free minus need for every CU
  logic [NumCu-1:0][10:0] left_registers;
  logic [NumCu-1:0][9:0]  left_scratch;
  logic [NumCu-1:0][7:0]  left_slots;
  logic [NumCu-1:0]       fits;

  always_comb begin
    for (int c = 0; c < NumCu; c++) begin
      left_registers[c] = {free_registers[c][9], free_registers[c]} - {6'd0, head_registers};
      left_scratch[c] = {free_scratch[c][8], free_scratch[c]} - {6'd0, head_scratch};
      left_slots[c] = {free_slots[c][6], free_slots[c]} + {6'b111111, ~head_slots_minus_one};
      fits[c] = head_valid && !left_registers[c][10] && !left_scratch[c][9] && !left_slots[c][7];
    end
  end

  // Adjustments from the registered release and capacity change
  logic [NumCu-1:0][9:0] adjust_registers;
  logic [NumCu-1:0][8:0] adjust_scratch;
  logic [NumCu-1:0][6:0] adjust_slots;

  always_comb begin
    for (int c = 0; c < NumCu; c++) begin
      logic release_hit;
      logic capacity_hit;
      logic [9:0] release_registers;
      logic [8:0] release_scratch;
      logic [6:0] release_slots;
      release_hit = held_release_valid[c / CuPerLane] && held_release_cu[c / CuPerLane] == 5'(c);
      capacity_hit = held_capacity_valid && held_capacity_cu == 5'(c);
      release_registers = release_hit ? {5'd0, held_release_need[c / CuPerLane].registers} : 10'd0;
      release_scratch = release_hit ? {5'd0, held_release_need[c / CuPerLane].scratch} : 9'd0;
      release_slots = release_hit ? {5'd0, held_release_need[c / CuPerLane].slots_minus_one} + 7'd1 : 7'd0;
      adjust_registers[c] = release_registers + (capacity_hit ? held_capacity_registers : 10'd0);
      adjust_scratch[c] = release_scratch + (capacity_hit ? held_capacity_scratch : 9'd0);
      adjust_slots[c] = release_slots + (capacity_hit ? held_capacity_slots : 7'd0);
    end
  end

  // Next free counters: kept or charged, both already adjusted
  logic [NumCu-1:0][9:0] kept_registers;
  logic [NumCu-1:0][8:0] kept_scratch;
  logic [NumCu-1:0][6:0] kept_slots;
  logic [NumCu-1:0][9:0] charged_registers;
  logic [NumCu-1:0][8:0] charged_scratch;
  logic [NumCu-1:0][6:0] charged_slots;

  always_comb begin
    for (int c = 0; c < NumCu; c++) begin
      kept_registers[c] = free_registers[c] + adjust_registers[c];
      kept_scratch[c] = free_scratch[c] + adjust_scratch[c];
      kept_slots[c] = free_slots[c] + adjust_slots[c];
      charged_registers[c] = left_registers[c][9:0] + adjust_registers[c];
      charged_scratch[c] = left_scratch[c][8:0] + adjust_scratch[c];
      charged_slots[c] = left_slots[c][6:0] + adjust_slots[c];
    end
  end

  // Round-robin pick among the fitting CUs
  logic [NumCu-1:0] above_last;
  logic [NumCu-1:0] fits_above;
  logic [NumCu-1:0] first_above;
  logic [NumCu-1:0] first_any;
  logic [NumCu-1:0] pick;
  logic             pick_valid;
  logic             head_fails;

  assign fits_above = fits & above_last;
  assign first_above = fits_above & ~below_any(fits_above);
  assign first_any = fits & ~below_any(fits);
  assign pick = (|fits_above) ? first_above : first_any;
  assign pick_valid = |fits;
  assign head_fails = head_valid && !pick_valid;

  // F stage registers
  logic         placed_valid;
  logic [4:0]   placed_cu;
  logic [3:0]   placed_context;
  need_t        placed_need;
  logic [127:0] placed_desc;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      for (int c = 0; c < NumCu; c++) begin
        free_registers[c] <= 10'd128;
        free_scratch[c] <= 9'd64;
        free_slots[c] <= 7'd32;
      end
      above_last <= '0;
      placed_valid <= 1'b0;
      placed_cu <= '0;
      placed_context <= '0;
      placed_need <= '0;
      placed_desc <= '0;
      fit_result_valid <= 1'b0;
      fit_result_pass <= 1'b0;
      fit_result_context <= '0;
    end else begin
      for (int c = 0; c < NumCu; c++) begin
        free_registers[c] <= pick[c] ? charged_registers[c] : kept_registers[c];
        free_scratch[c] <= pick[c] ? charged_scratch[c] : kept_scratch[c];
        free_slots[c] <= pick[c] ? charged_slots[c] : kept_slots[c];
      end
      if (pick_valid)
        above_last <= below_any(pick);
      placed_valid <= pick_valid;
      placed_cu <= encode_cu(pick);
      placed_context <= head_context;
      placed_need <= head_need;
      placed_desc <= head_desc;
      fit_result_valid <= head_valid;
      fit_result_pass <= pick_valid;
      fit_result_context <= head_context;
    end
  end

  // Release and capacity registers
  logic [7:0] capacity_registers_new;
  logic [6:0] capacity_scratch_new;
  logic [5:0] capacity_slots_new;
  logic       capacity_write_valid;

  assign capacity_registers_new = capacity_value[7:0];
  assign capacity_scratch_new = capacity_value[14:8];
  assign capacity_slots_new = (capacity_value[21:16] > 6'd32) ? 6'd32 : capacity_value[21:16];
  assign capacity_write_valid = capacity_write && 32'(capacity_cu) < NumCu;

  logic [20:0] capacity_old;

  always_comb begin
    capacity_old = '0;
    for (int c = 0; c < NumCu; c++)
      if (capacity_cu == 5'(c))
        capacity_old = {capacity[c][21:16], capacity[c][14:0]};
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      held_release_valid <= '0;
      held_release_cu <= '0;
      held_release_need <= '0;
      held_capacity_valid <= 1'b0;
      held_capacity_cu <= '0;
      held_capacity_registers <= '0;
      held_capacity_scratch <= '0;
      held_capacity_slots <= '0;
      for (int c = 0; c < NumCu; c++)
        capacity[c] <= {6'd32, 1'b0, 7'd64, 8'd128};
    end else begin
      held_release_valid <= release_valid;
      held_release_cu <= release_cu;
      held_release_need <= release_need;
      held_capacity_valid <= capacity_write_valid;
      held_capacity_cu <= capacity_cu;
      held_capacity_registers <= {2'd0, capacity_registers_new} - {2'd0, capacity_old[7:0]};
      held_capacity_scratch <= {2'd0, capacity_scratch_new} - {2'd0, capacity_old[14:8]};
      held_capacity_slots <= {1'd0, capacity_slots_new} - {1'd0, capacity_old[20:15]};
      for (int c = 0; c < NumCu; c++)
        if (capacity_write_valid && capacity_cu == 5'(c))
          capacity[c] <= {capacity_slots_new, 1'b0, capacity_scratch_new, capacity_registers_new};
    end
  end

  // Waiting contexts and their needs
  need_t [15:0] waiting_need;
  logic [15:0]  visited;
  logic         counters_rose;
  logic         checking_valid;
  logic [3:0]   checking_context;
  need_t        checking_need;

  // Checker selection: highest priority first among the waiting contexts not yet visited
  logic [15:0] unvisited;
  logic [7:0]  level_present;
  logic [2:0]  top_level;
  logic [15:0] top_candidates;
  logic [15:0] selected;
  logic        select_valid;
  logic        new_round;
  logic [3:0]  selected_context;
  need_t       selected_need;

  assign unvisited = waiting & ~visited;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      level_present[level] = 1'b0;
      for (int k = 0; k < 16; k++)
        if (unvisited[k] && context_priority[k] == 3'(level))
          level_present[level] = 1'b1;
    end
  end

  always_comb begin
    top_level = '0;
    for (int level = 0; level < 8; level++)
      if (level_present[level])
        top_level = 3'(level);
  end

  always_comb begin
    for (int k = 0; k < 16; k++)
      top_candidates[k] = unvisited[k] && context_priority[k] == top_level;
  end

  always_comb begin
    selected = '0;
    for (int k = 15; k >= 0; k--)
      if (top_candidates[k])
        selected = 16'(1) << k;
  end

  always_comb begin
    selected_context = '0;
    selected_need = '0;
    for (int k = 0; k < 16; k++) begin
      if (selected[k]) begin
        selected_context = selected_context | 4'(k);
        selected_need = selected_need | waiting_need[k];
      end
    end
  end

  assign select_valid = |unvisited;
  assign new_round = !select_valid && counters_rose && (|waiting);

  // Checker compare: some CU covers the waiting need
  logic [NumCu-1:0] covers;
  logic             covered;

  always_comb begin
    for (int c = 0; c < NumCu; c++) begin
      logic cover_registers;
      logic cover_scratch;
      logic cover_slots;
      cover_registers = !free_registers[c][9] && free_registers[c][8:0] >= {4'd0, checking_need.registers};
      cover_scratch = !free_scratch[c][8] && free_scratch[c][7:0] >= {4'd0, checking_need.scratch};
      cover_slots = !free_slots[c][6] && free_slots[c][5:0] > {4'd0, checking_need.slots_minus_one};
      covers[c] = cover_registers && cover_scratch && cover_slots;
    end
  end

  assign covered = checking_valid && (|covers);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      waiting <= '0;
      waiting_need <= '0;
      visited <= '0;
      counters_rose <= 1'b0;
      checking_valid <= 1'b0;
      checking_context <= '0;
      checking_need <= '0;
    end else begin
      checking_valid <= select_valid;
      checking_context <= selected_context;
      checking_need <= selected_need;

      if (new_round)
        visited <= '0;
      else
        visited <= visited | selected;

      if ((|held_release_valid) || held_capacity_valid)
        counters_rose <= 1'b1;
      else if (new_round)
        counters_rose <= 1'b0;

      if (covered)
        waiting[checking_context] <= 1'b0;

      // A new failure outranks a wake-up of the same context in that cycle
      if (head_fails) begin
        waiting[head_context] <= 1'b1;
        waiting_need[head_context] <= head_need;
        visited[head_context] <= 1'b0;
      end
    end
  end

  // A stage: lowest free record of the placed CU
  logic [31:0] placed_resident;
  logic [31:0] record_free;
  logic [31:0] record_pick;

  always_comb begin
    placed_resident = '0;
    for (int c = 0; c < NumCu; c++)
      if (placed_cu == 5'(c))
        placed_resident = resident[c];
  end
  assign record_free = ~placed_resident;
  assign record_pick = record_free & ~below_any_record(record_free);

  // Records freed by the lanes in this cycle
  logic [NumCu-1:0][31:0] record_clear;

  always_comb begin
    for (int c = 0; c < NumCu; c++) begin
      if (release_valid[c / CuPerLane] && release_cu[c / CuPerLane] == 5'(c))
        record_clear[c] = 32'(1) << release_record[c / CuPerLane];
      else
        record_clear[c] = '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      resident <= '0;
      alloc_valid <= 1'b0;
      alloc_cu <= '0;
      alloc_record <= '0;
      alloc_desc <= '0;
    end else begin
      for (int c = 0; c < NumCu; c++) begin
        if (placed_valid && placed_cu == 5'(c))
          resident[c] <= (resident[c] & ~record_clear[c]) | record_pick;
        else
          resident[c] <= resident[c] & ~record_clear[c];
      end
      alloc_valid <= placed_valid;
      alloc_cu <= placed_cu;
      alloc_record <= encode_record(record_pick);
      alloc_desc <= placed_desc;
    end
  end

  assign any_resident = |resident;

  // Charge banks: read-add-write with a bypass from every result still in flight
  logic [1:0]                 placed_lane;
  logic [EntryBits-1:0]       placed_entry;
  logic                       read_issued;
  logic                       read_issue;
  logic [EntryBits-1:0]       register_entry;

  assign placed_lane = lane_of(placed_cu);
  assign placed_entry = {placed_context, lane_cu_of(placed_cu)};
  assign register_entry = charge_read_entry[EntryBits-1:0];
  assign read_issue = charge_read_request && !read_issued && !(placed_valid && placed_lane == charge_read_lane);

  logic [3:0]                      bank_read_enable;
  logic [3:0][EntryBits-1:0]       bank_read_address;
  logic [3:0][63:0]                bank_read_data;

  // Launch path: read, add, write
  logic [2:0]                      launch_valid;
  logic [2:0][1:0]                 launch_lane;
  logic [2:0][EntryBits-1:0]       launch_entry;
  need_t [2:0]                     launch_need;

  // Register read path: read only
  logic [2:0]                      probe_valid;
  logic [2:0][1:0]                 probe_lane;
  logic [2:0][EntryBits-1:0]       probe_entry;

  // Results in flight: write register, then two more cycles of history
  logic [2:0]                      result_valid;
  logic [2:0][1:0]                 result_lane;
  logic [2:0][EntryBits-1:0]       result_entry;
  logic [2:0][63:0]                result_sum;
  logic [3:0]                      bank_write_enable;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      bank_read_enable <= '0;
      bank_read_address <= '0;
      launch_valid <= '0;
      launch_lane <= '0;
      launch_entry <= '0;
      launch_need <= '0;
      probe_valid <= '0;
      probe_lane <= '0;
      probe_entry <= '0;
      read_issued <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        bank_read_enable[q] <= (placed_valid && placed_lane == 2'(q)) || (read_issue && charge_read_lane == 2'(q));
        if (placed_valid && placed_lane == 2'(q))
          bank_read_address[q] <= placed_entry;
        else
          bank_read_address[q] <= register_entry;
      end

      launch_valid <= {launch_valid[1:0], placed_valid};
      launch_lane <= {launch_lane[1:0], placed_lane};
      launch_entry <= {launch_entry[1:0], placed_entry};
      launch_need <= {launch_need[1:0], placed_need};

      probe_valid <= {probe_valid[1:0], read_issue};
      probe_lane <= {probe_lane[1:0], charge_read_lane};
      probe_entry <= {probe_entry[1:0], register_entry};

      if (read_issue)
        read_issued <= 1'b1;
      else if (charge_read_done)
        read_issued <= 1'b0;
    end
  end

  // Latest value of an entry: youngest result in flight, else the bank
  function automatic logic [63:0] latest_value(input logic [1:0] lane, input logic [EntryBits-1:0] entry,
                                               input logic [2:0] valid, input logic [2:0][1:0] lanes,
                                               input logic [2:0][EntryBits-1:0] entries,
                                               input logic [2:0][63:0] sums, input logic [63:0] stored);
    logic [63:0] value;
    value = stored;
    for (int age = 2; age >= 0; age--)
      if (valid[age] && lanes[age] == lane && entries[age] == entry)
        value = sums[age];
    return value;
  endfunction

  logic [63:0] launch_base;
  logic [63:0] launch_sum;
  logic [63:0] probe_base;
  need_t       adding;

  assign launch_base = latest_value(launch_lane[2], launch_entry[2], result_valid, result_lane, result_entry,
                                    result_sum, bank_read_data[launch_lane[2]]);
  assign probe_base = latest_value(probe_lane[2], probe_entry[2], result_valid, result_lane, result_entry,
                                   result_sum, bank_read_data[probe_lane[2]]);
  assign adding = launch_need[2];

  assign launch_sum[15:0] = launch_base[15:0] + {11'd0, adding.registers};
  assign launch_sum[31:16] = launch_base[31:16] + {12'd0, adding.scratch};
  assign launch_sum[47:32] = launch_base[47:32] + {14'd0, adding.slots_minus_one} + 16'd1;
  assign launch_sum[63:48] = launch_base[63:48] + 16'd1;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      result_valid <= '0;
      result_lane <= '0;
      result_entry <= '0;
      result_sum <= '0;
      bank_write_enable <= '0;
    end else begin
      result_valid <= {result_valid[1:0], launch_valid[2]};
      result_lane <= {result_lane[1:0], launch_lane[2]};
      result_entry <= {result_entry[1:0], launch_entry[2]};
      result_sum <= {result_sum[1:0], launch_sum};
      for (int q = 0; q < 4; q++)
        bank_write_enable[q] <= launch_valid[2] && launch_lane[2] == 2'(q);
    end
  end

  // Register read: the word is valid in the cycle of done only, and the
  // register file takes it into its own read data register
  assign charge_read_done = probe_valid[2];
  assign charge_read_data = probe_base;

  for (genvar q = 0; q < 4; q++) begin : g_charge
    wrc_sram_1r1w #(
      .Depth (BankDepth)
    ) u_ram (
      .clk           (gated_clk),
      .read_enable   (bank_read_enable[q]),
      .read_address  (bank_read_address[q]),
      .read_data     (bank_read_data[q]),
      .write_enable  (bank_write_enable[q]),
      .write_address (result_entry[0]),
      .write_data    (result_sum[0]),
      .bist          (bist),
      .bist_mismatch (bist_mismatch[q])
    );
  end

  // Clock enable
  logic checker_busy;

  assign checker_busy = (|unvisited) || (counters_rose && (|waiting)) || checking_valid;

  assign placing = placed_valid;

  assign clock_enable = head_valid || fit_result_valid || placed_valid || alloc_valid ||
                        (|launch_valid) || (|probe_valid) || (|result_valid) || charge_read_done ||
                        (charge_read_request && !read_issued) || (|release_valid) || (|held_release_valid) ||
                        capacity_write || held_capacity_valid || checker_busy;

endmodule
