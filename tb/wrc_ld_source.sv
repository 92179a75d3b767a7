// Descriptor source on the ld_ port
module wrc_ld_source (
  input  logic         fclk,
  input  logic         rst_n,
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [127:0] ld_desc
);
  import wrc_defs_pkg::*;

  logic [127:0] pending[$];
  int gap_percent = 0;
  bit noise = 1'b0;
  bit taken = 1'b0;

  initial begin
    ld_valid = 1'b0;
    ld_desc = '0;
  end

  function automatic void push(logic [127:0] desc);
    pending.push_back(desc);
  endfunction

  function automatic int backlog();
    return pending.size();
  endfunction

  always @(posedge fclk)
    if (ld_valid === 1'b1 && ld_ready === 1'b1 && rst_n === 1'b1) begin
      void'(pending.pop_front());
      taken = 1'b1;
    end

  // an offered descriptor is held until taken
  always @(negedge fclk) begin
    if (pending.size() > 0 && ((ld_valid && !taken) || !wrc_bench_util::random_chance(gap_percent))) begin
      ld_valid = 1'b1;
      ld_desc = pending[0];
    end else begin
      ld_valid = 1'b0;
      ld_desc = noise ? {wrc_bench_util::random_word(), wrc_bench_util::random_word(), wrc_bench_util::random_word(), wrc_bench_util::random_word()} : '0;
    end
    taken = 1'b0;
  end

endmodule
