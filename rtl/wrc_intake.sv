// Launch intake: the ld_ port register, the per-context descriptor queues and the context pick.
// A descriptor is written to its context's queue the cycle after it is taken; in that same
// cycle the pick may already choose its context, and the head entry is read into the R
// register two cycles later for the tracker's F stage. When F finds no CU for a context, its
// younger picks still in the read pipeline are squashed and its read pointer goes back to the
// oldest entry that has not launched.
module wrc_intake #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int NumCu = 16
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 reset_n,

  input  logic                 ld_valid,
  input  logic [127:0]         ld_desc,
  output logic                 ld_ready,

  input  logic                 launch_hold,
  input  logic                 launch_pause,
  input  logic                 block_active,
  input  logic [2:0]           block_level,
  input  logic [3:0]           block_context,
  input  logic [15:0]          waiting,
  output logic [15:0][2:0]     context_priority,
  output logic [15:0]          context_pending,

  output logic                 head_valid,
  output logic [3:0]           head_context,
  output logic [127:0]         head_desc,
  input  logic                 fit_result_valid,
  input  logic                 fit_result_pass,
  input  logic [3:0]           fit_result_context,

  output logic                 empty,
  output logic                 picks_in_flight,

  input  wrc_pkg::bist_bus_t   bist,
  output logic [3:0]           bist_mismatch,
  output logic                 clock_enable
);

  import wrc_pkg::*;

  // Bits below each position, OR-ed in a log-depth tree
  function automatic logic [15:0] below_any(input logic [15:0] bits);
    logic [15:0] span;
    span = bits << 1;
    for (int step = 1; step < 16; step = step * 2)
      span = span | (span << step);
    return span;
  endfunction

  // Port register
  logic         port_valid;
  logic         port_writable;
  logic [127:0] port_desc;
  logic [3:0]   port_context;
  logic [15:0]  port_select;
  logic         port_write;
  logic         handshake;

  assign port_context = port_desc[DescContextLsb +: 4];
  assign port_write = port_valid && port_writable;
  assign handshake = ld_valid && ld_ready;

  // Queue pointers, five bits so that a full queue differs from an empty one
  logic [15:0][4:0] write_pointer;
  logic [15:0][4:0] read_pointer;
  logic [15:0][4:0] launch_pointer;
  logic [15:0][2:0] stored_priority;
  logic [15:0]      blocked;

  logic [15:0]      fill_up;
  logic [15:0]      drain;
  logic [15:0]      room_next;
  logic             fit_fail;

  assign fit_fail = fit_result_valid && !fit_result_pass;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [4:0] occupancy;
      fill_up[k] = port_write && port_select[k];
      drain[k] = fit_result_valid && fit_result_pass && fit_result_context == 4'(k);
      occupancy = write_pointer[k] - launch_pointer[k];
      room_next[k] = !((occupancy == 5'd16 && !drain[k]) || (occupancy == 5'd15 && fill_up[k] && !drain[k]));
    end
  end

  // A descriptor taken at this edge is written in the following cycle only if its queue has
  // room then, so ld_ready and the priorities depend on the context pins.
  logic [3:0]       arriving_context;
  logic [2:0]       arriving_priority;
  logic [15:0]      arriving_select;
  logic [15:0][2:0] priority_next;
  logic             port_valid_next;
  logic             port_writable_next;

  assign arriving_context = ld_desc[DescContextLsb +: 4];
  assign arriving_priority = ld_desc[DescPriorityLsb +: 3];
  assign port_valid_next = handshake || (port_valid && !port_write);
  assign port_writable_next = handshake ? room_next[arriving_context] : room_next[port_context];

  // Both compares with the block level are made before the pins select, to keep the pin path short
  logic        arriving_below;
  logic [15:0] below_next;

  assign arriving_below = arriving_priority < block_level;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      arriving_select[k] = arriving_context == 4'(k);
      if (handshake && arriving_select[k]) begin
        priority_next[k] = arriving_priority;
        below_next[k] = arriving_below;
      end else begin
        priority_next[k] = stored_priority[k];
        below_next[k] = stored_priority[k] < block_level;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_writable <= 1'b0;
      port_desc <= '0;
      port_select <= '0;
      ld_ready <= 1'b0;
      stored_priority <= '0;
      blocked <= '0;
    end else begin
      port_valid <= port_valid_next;
      port_writable <= port_writable_next;
      // The descriptor pins are taken whenever the port register is free or
      // written at this edge (ld_ready), whether or not ld_valid is high:
      // port_valid alone says whether the word holds a descriptor, and every
      // use of port_desc and port_select is qualified by it. This keeps
      // ld_valid off the 144 load enables.
      if (ld_ready) begin
        port_desc <= ld_desc;
        port_select <= arriving_select;
      end
      ld_ready <= !launch_hold && (!port_valid_next || port_writable_next);
      stored_priority <= priority_next;
      for (int k = 0; k < 16; k++)
        blocked[k] <= block_active && block_context != 4'(k) && below_next[k];
    end
  end

  // ld_ready promises that the port register is free or written at this edge,
  // which the load of port_desc and port_select above rests on.
  always_ff @(posedge clk) begin
    if (reset_n && ld_ready)
      assert (!port_valid || port_writable);
  end

  // Context pick: the descriptor being written counts
  logic [15:0] available;
  logic [15:0] eligible;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      available[k] = write_pointer[k] != read_pointer[k] || fill_up[k];
      eligible[k] = available[k] && !waiting[k] && !blocked[k] && !launch_hold && !launch_pause;
    end
  end

  // Highest priority present, then round robin among its contexts
  logic [7:0]  level_present;
  logic [7:0]  level_above;
  logic [15:0] candidates;
  logic [15:0] after_last;
  logic [15:0] candidates_after;
  logic [15:0] pick;
  logic        pick_valid;
  logic [3:0]  pick_context;
  logic [3:0]  pick_slot;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      level_present[level] = 1'b0;
      for (int k = 0; k < 16; k++)
        if (eligible[k] && stored_priority[k] == 3'(level))
          level_present[level] = 1'b1;
    end
  end

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      level_above[level] = 1'b0;
      for (int higher = level + 1; higher < 8; higher++)
        if (level_present[higher])
          level_above[level] = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++)
      candidates[k] = eligible[k] && !level_above[stored_priority[k]];
  end

  assign candidates_after = candidates & after_last;
  assign pick = (|candidates_after) ? candidates_after & ~below_any(candidates_after) : candidates & ~below_any(candidates);
  assign pick_valid = |candidates;

  always_comb begin
    pick_context = '0;
    pick_slot = '0;
    for (int k = 0; k < 16; k++) begin
      if (pick[k]) begin
        pick_context = pick_context | 4'(k);
        pick_slot = pick_slot | read_pointer[k][3:0];
      end
    end
  end

  // Read pipeline: R1 holds the address, the macro reads, R2 is the wrappers' read register
  logic       address_valid;
  logic [3:0] address_context;
  logic       macro_valid;
  logic [3:0] macro_context;
  logic       read_valid;
  logic [3:0] read_context;
  logic [1:0] read_enable;
  logic [6:0] read_address;

  // A failed fit squashes every younger pick of its context still in flight
  logic address_squash;
  logic macro_squash;
  logic head_squash;

  assign address_squash = fit_fail && address_context == fit_result_context;
  assign macro_squash = fit_fail && macro_context == fit_result_context;
  assign head_squash = fit_fail && read_context == fit_result_context;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      launch_pointer <= '0;
      after_last <= '0;
      address_valid <= 1'b0;
      address_context <= '0;
      read_enable <= '0;
      read_address <= '0;
      macro_valid <= 1'b0;
      macro_context <= '0;
      read_valid <= 1'b0;
      read_context <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (fill_up[k])
          write_pointer[k] <= write_pointer[k] + 5'd1;
        if (drain[k])
          launch_pointer[k] <= launch_pointer[k] + 5'd1;
        // Rollback wins over an advance in the same cycle
        if (fit_fail && fit_result_context == 4'(k))
          read_pointer[k] <= launch_pointer[k];
        else if (pick[k])
          read_pointer[k] <= read_pointer[k] + 5'd1;
      end

      if (pick_valid)
        after_last <= below_any(pick);

      address_valid <= pick_valid;
      address_context <= pick_context;
      read_enable <= {pick_valid && pick_context[3], pick_valid && !pick_context[3]};
      read_address <= {pick_context[2:0], pick_slot};
      macro_valid <= address_valid && !address_squash;
      macro_context <= address_context;
      read_valid <= macro_valid && !macro_squash;
      read_context <= macro_context;
    end
  end

  // Queue macros: bits 63:0 and 127:64, contexts 0-7 and 8-15
  logic [3:0]       write_enable;
  logic [6:0]       write_address;
  logic [3:0][63:0] read_data;

  assign write_enable[0] = port_write && !port_context[3];
  assign write_enable[1] = port_write && port_context[3];
  assign write_enable[2] = port_write && !port_context[3];
  assign write_enable[3] = port_write && port_context[3];
  // Tail slot, selected by the one-hot context flops
  logic [3:0] tail_slot;

  always_comb begin
    tail_slot = '0;
    for (int k = 0; k < 16; k++)
      if (port_select[k])
        tail_slot = tail_slot | write_pointer[k][3:0];
  end

  assign write_address = {port_context[2:0], tail_slot};

  wrc_sram_1r1w #(
    .Depth (128)
  ) u_ram_low0 (
    .clk           (gated_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (port_desc[63:0]),
    .bist          (bist),
    .bist_mismatch (bist_mismatch[0])
  );

  wrc_sram_1r1w #(
    .Depth (128)
  ) u_ram_low1 (
    .clk           (gated_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (port_desc[63:0]),
    .bist          (bist),
    .bist_mismatch (bist_mismatch[1])
  );

  wrc_sram_1r1w #(
    .Depth (128)
  ) u_ram_high0 (
    .clk           (gated_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (port_desc[127:64]),
    .bist          (bist),
    .bist_mismatch (bist_mismatch[2])
  );

  wrc_sram_1r1w #(
    .Depth (128)
  ) u_ram_high1 (
    .clk           (gated_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (port_desc[127:64]),
    .bist          (bist),
    .bist_mismatch (bist_mismatch[3])
  );

  // Head descriptor for the F stage
  assign head_valid = read_valid && !head_squash;
  assign head_context = read_context;
  assign head_desc = read_context[3] ? {read_data[3], read_data[1]} : {read_data[2], read_data[0]};

  // Status
  logic [15:0] queued;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      queued[k] = write_pointer[k] != launch_pointer[k];
      context_pending[k] = queued[k] || (port_valid && port_select[k]);
    end
  end

  assign context_priority = stored_priority;
  assign empty = !port_valid && !(|queued) && !address_valid && !macro_valid && !read_valid;
  assign picks_in_flight = address_valid || macro_valid || read_valid;

  // Clock enable
  logic [15:0] runnable;

  assign runnable = available & ~waiting;
  assign clock_enable = port_valid || ((|runnable) && !launch_hold && !launch_pause) || address_valid || macro_valid ||
                        read_valid || fit_result_valid;

endmodule
