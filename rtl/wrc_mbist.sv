// March C- controller for the macros of one floorplan region.
// A run walks the six elements over every address, reading a word in one
// cycle and writing it in the next, so a read never meets a write of its own
// entry. Each macro compares its own read register and reports a mismatch two
// cycles after the read; we keep a sticky fail bit per macro. A clear runs the
// first element alone, which leaves every word zero.
module wrc_mbist #(
  parameter int Macros    = 8,
  parameter int Addresses = 128
) (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               run_start,
  input  logic               clear_start,
  output logic               busy,

  output wrc_pkg::bist_bus_t bist,
  input  logic [Macros-1:0]  mismatch,
  output logic [Macros-1:0]  fail
);

  localparam logic [6:0] LastAddress = 7'(Addresses - 1);

  // March elements
  localparam logic [2:0] ElementW0       = 3'd0;
  localparam logic [2:0] ElementUpR0W1   = 3'd1;
  localparam logic [2:0] ElementUpR1W0   = 3'd2;
  localparam logic [2:0] ElementDownR0W1 = 3'd3;
  localparam logic [2:0] ElementDownR1W0 = 3'd4;
  localparam logic [2:0] ElementR0       = 3'd5;
  localparam logic [2:0] ElementDrain    = 3'd6;

  logic       busy_q;
  logic       clear_only_q;
  logic [2:0] element_q;
  logic [6:0] address_q;
  logic       write_step_q;
  logic       drain_q;

  logic       select_q;
  logic       read_enable_q;
  logic       write_enable_q;
  logic       write_value_q;
  logic       expect_value_q;

  logic       busy_d;
  logic [2:0] element_d;
  logic [6:0] address_d;
  logic       write_step_d;
  logic       drain_d;
  logic       paired;
  logic       descending;
  logic       last_address;
  logic       descending_d;

  // Element properties
  assign paired       = (element_q != ElementW0) && (element_q != ElementR0);
  assign descending   = (element_q == ElementDownR0W1) || (element_q == ElementDownR1W0);
  assign last_address = descending ? (address_q == 7'd0) : (address_q == LastAddress);
  assign descending_d = (element_d == ElementDownR0W1) || (element_d == ElementDownR1W0);

  // Sequencer
  always_comb begin
    busy_d       = busy_q;
    element_d    = element_q;
    address_d    = address_q;
    write_step_d = 1'b0;
    drain_d      = 1'b0;

    if (run_start || clear_start) begin
      busy_d    = 1'b1;
      element_d = ElementW0;
      address_d = 7'd0;
    end else if (busy_q) begin
      if (element_q == ElementDrain) begin
        drain_d = 1'b1;
        busy_d  = !drain_q;
      end else if (paired && !write_step_q) begin
        write_step_d = 1'b1;
      end else if (!last_address) begin
        address_d = descending ? address_q - 7'd1 : address_q + 7'd1;
      end else if (clear_only_q) begin
        busy_d = 1'b0;
      end else begin
        element_d = element_q + 3'd1;
        address_d = descending_d ? LastAddress : 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q       <= 1'b0;
      clear_only_q <= 1'b0;
      element_q    <= ElementW0;
      address_q    <= 7'd0;
      write_step_q <= 1'b0;
      drain_q      <= 1'b0;
    end else begin
      busy_q       <= busy_d;
      element_q    <= element_d;
      address_q    <= address_d;
      write_step_q <= write_step_d;
      drain_q      <= drain_d;
      if (run_start || clear_start)
        clear_only_q <= clear_start && !run_start;
    end
  end

  // Operation on the bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q       <= 1'b0;
      read_enable_q  <= 1'b0;
      write_enable_q <= 1'b0;
      write_value_q  <= 1'b0;
      expect_value_q <= 1'b0;
    end else begin
      select_q       <= busy_d;
      read_enable_q  <= 1'b0;
      write_enable_q <= 1'b0;
      write_value_q  <= 1'b0;
      expect_value_q <= 1'b0;
      if (busy_d) begin
        case (element_d)
          ElementW0: begin
            write_enable_q <= 1'b1;
          end
          ElementUpR0W1, ElementDownR0W1: begin
            read_enable_q  <= !write_step_d;
            write_enable_q <= write_step_d;
            write_value_q  <= 1'b1;
          end
          ElementUpR1W0, ElementDownR1W0: begin
            read_enable_q  <= !write_step_d;
            write_enable_q <= write_step_d;
            expect_value_q <= 1'b1;
          end
          ElementR0: begin
            read_enable_q <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Read and write share one address, since a pair stays on its word
  assign bist.select        = select_q;
  assign bist.read_enable   = read_enable_q;
  assign bist.read_address  = address_q;
  assign bist.write_enable  = write_enable_q;
  assign bist.write_address = address_q;
  assign bist.write_value   = write_value_q;
  assign bist.expect_value  = expect_value_q;

  // Sticky fail per macro
  always_ff @(posedge clk) begin
    if (!reset_n)
      fail <= '0;
    else if (run_start)
      fail <= '0;
    else
      fail <= fail | mismatch;
  end

  assign busy = busy_q;

endmodule
