// Launch command output register and the launch counter
module wrc_launch #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int NumCu = 16
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset_n,

  input  logic         alloc_valid,
  input  logic [4:0]   alloc_cu,
  input  logic [4:0]   alloc_record,
  input  logic [127:0] alloc_desc,

  output logic         lc_valid,
  output logic [4:0]   lc_cu,
  output logic [4:0]   lc_record,
  output logic [127:0] lc_desc,

  output logic [31:0]  launch_count,
  output logic         clock_enable
);

  // Port registers, zero while no command is valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lc_valid <= 1'b0;
      lc_cu <= '0;
      lc_record <= '0;
      lc_desc <= '0;
    end else begin
      lc_valid <= alloc_valid;
      lc_cu <= alloc_valid ? alloc_cu : 5'd0;
      lc_record <= alloc_valid ? alloc_record : 5'd0;
      lc_desc <= alloc_valid ? alloc_desc : 128'd0;
    end
  end

  // Launch counter
  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      launch_count <= '0;
    else if (alloc_valid)
      launch_count <= launch_count + 32'd1;
  end

  assign clock_enable = alloc_valid;

endmodule
