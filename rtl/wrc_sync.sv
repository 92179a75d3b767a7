// Two-stage synchronizer into the clock of clk
module wrc_sync #(
  parameter int Width = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [Width-1:0] async_in,
  output logic [Width-1:0] sync_out
);

  logic [Width-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_stage <= '0;
      sync_out    <= '0;
    end else begin
      first_stage <= async_in;
      sync_out    <= first_stage;
    end
  end

endmodule
