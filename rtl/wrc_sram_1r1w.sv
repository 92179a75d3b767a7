// One register-file macro with its BIST input mux and its read register.
// Functional reads land in read_data two edges after the address is driven;
// the BIST compare works on that same register, so it adds no logic between
// the macro and the functional path.
module wrc_sram_1r1w #(
  parameter int Depth = 64,
  parameter int AddressBits = $clog2(Depth)
) (
  input  logic                   clk,

  input  logic                   read_enable,
  input  logic [AddressBits-1:0] read_address,
  output logic [63:0]            read_data,
  input  logic                   write_enable,
  input  logic [AddressBits-1:0] write_address,
  input  logic [63:0]            write_data,

  input  wrc_pkg::bist_bus_t     bist,
  output logic                   bist_mismatch
);

  logic                   macro_read_enable;
  logic [AddressBits-1:0] macro_read_address;
  logic                   macro_write_enable;
  logic [AddressBits-1:0] macro_write_address;
  logic [63:0]            macro_write_data;
  logic [63:0]            macro_read_data;
  logic                   read_pending;
  logic                   bist_read_in_range;
  logic                   bist_write_in_range;
  logic [1:0]             bist_check;
  logic [1:0]             bist_expect;

  // BIST mux
  assign bist_read_in_range  = (32'(bist.read_address) < Depth);
  assign bist_write_in_range = (32'(bist.write_address) < Depth);

  always_comb begin
    if (bist.select) begin
      macro_read_enable   = bist.read_enable && bist_read_in_range;
      macro_read_address  = bist.read_address[AddressBits-1:0];
      macro_write_enable  = bist.write_enable && bist_write_in_range;
      macro_write_address = bist.write_address[AddressBits-1:0];
      macro_write_data    = {64{bist.write_value}};
    end else begin
      macro_read_enable   = read_enable;
      macro_read_address  = read_address;
      macro_write_enable  = write_enable;
      macro_write_address = write_address;
      macro_write_data    = write_data;
    end
  end

  // Macro
  if (Depth == 128) begin : g_128
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (macro_read_enable),
      .raddr_in  (macro_read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (macro_write_enable),
      .waddr_in  (macro_write_address),
      .wdata_in  (macro_write_data),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (macro_read_enable),
      .raddr_in  (macro_read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (macro_write_enable),
      .waddr_in  (macro_write_address),
      .wdata_in  (macro_write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

  // Read register
  always_ff @(posedge clk) begin
    read_pending <= macro_read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= macro_read_data;
  end

  // BIST compare, aligned with the read register
  always_ff @(posedge clk) begin
    bist_check  <= {bist_check[0], bist.select && bist.read_enable && bist_read_in_range};
    bist_expect <= {bist_expect[0], bist.expect_value};
  end

  assign bist_mismatch = bist_check[1] && (read_data != {64{bist_expect[1]}});

endmodule
