// Test access port on tck with IDCODE, BIST start and BIST status.
// The controller follows the IEEE 1149.1 state diagram, with a 4-bit
// instruction register. A BIST start is a request level that is held until
// the fclk side acknowledges it, and the status comes in through
// synchronizers, with the pass bits qualified by the synchronized done bit.
module wrc_tap #(
  parameter int          PassBits   = 20,
  parameter logic [15:0] PartNumber = 16'hA770
) (
  input  logic                tck,
  input  logic                reset_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,

  output logic                bist_request,
  input  logic                bist_acknowledge,
  input  logic [PassBits-1:0] bist_fail,
  input  logic                bist_done,
  input  logic                bist_running,
  input  logic                bist_refused
);

  localparam int StatusBits = PassBits + 4;

  localparam logic [31:0] IdCode = {4'h0, PartNumber, 11'h000, 1'b1};

  // Instructions
  localparam logic [3:0] InstructionIdCode     = 4'b0001;
  localparam logic [3:0] InstructionBistStart  = 4'b1000;
  localparam logic [3:0] InstructionBistStatus = 4'b1001;

  // Controller states
  localparam logic [3:0] TestLogicReset = 4'd0;
  localparam logic [3:0] RunTestIdle    = 4'd1;
  localparam logic [3:0] SelectDrScan   = 4'd2;
  localparam logic [3:0] CaptureDr      = 4'd3;
  localparam logic [3:0] ShiftDr        = 4'd4;
  localparam logic [3:0] Exit1Dr        = 4'd5;
  localparam logic [3:0] PauseDr        = 4'd6;
  localparam logic [3:0] Exit2Dr        = 4'd7;
  localparam logic [3:0] UpdateDr       = 4'd8;
  localparam logic [3:0] SelectIrScan   = 4'd9;
  localparam logic [3:0] CaptureIr      = 4'd10;
  localparam logic [3:0] ShiftIr        = 4'd11;
  localparam logic [3:0] Exit1Ir        = 4'd12;
  localparam logic [3:0] PauseIr        = 4'd13;
  localparam logic [3:0] Exit2Ir        = 4'd14;
  localparam logic [3:0] UpdateIr       = 4'd15;

  logic [3:0]  state_q;
  logic [3:0]  state_d;
  logic [3:0]  instruction_q;
  logic [3:0]  instruction_shift_q;
  logic [31:0] data_shift_q;
  logic        tdo_q;
  logic        request_q;

  logic                  acknowledge_sync;
  logic [PassBits+2:0]   status_sync;
  logic [StatusBits-1:0] status_capture;

  // State transitions
  always_comb begin
    case (state_q)
      TestLogicReset: state_d = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    state_d = tms ? SelectDrScan : RunTestIdle;
      SelectDrScan:   state_d = tms ? SelectIrScan : CaptureDr;
      CaptureDr:      state_d = tms ? Exit1Dr : ShiftDr;
      ShiftDr:        state_d = tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        state_d = tms ? UpdateDr : PauseDr;
      PauseDr:        state_d = tms ? Exit2Dr : PauseDr;
      Exit2Dr:        state_d = tms ? UpdateDr : ShiftDr;
      UpdateDr:       state_d = tms ? SelectDrScan : RunTestIdle;
      SelectIrScan:   state_d = tms ? TestLogicReset : CaptureIr;
      CaptureIr:      state_d = tms ? Exit1Ir : ShiftIr;
      ShiftIr:        state_d = tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        state_d = tms ? UpdateIr : PauseIr;
      PauseIr:        state_d = tms ? Exit2Ir : PauseIr;
      Exit2Ir:        state_d = tms ? UpdateIr : ShiftIr;
      default:        state_d = tms ? SelectDrScan : RunTestIdle;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!reset_n)
      state_q <= TestLogicReset;
    else
      state_q <= state_d;
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (!reset_n) begin
      instruction_q       <= InstructionIdCode;
      instruction_shift_q <= 4'b0001;
    end else begin
      if (state_q == TestLogicReset)
        instruction_q <= InstructionIdCode;
      else if (state_q == UpdateIr)
        instruction_q <= instruction_shift_q;

      if (state_q == CaptureIr)
        instruction_shift_q <= 4'b0001;
      else if (state_q == ShiftIr)
        instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
    end
  end

  // Status from the fclk domain
  wrc_sync #(
    .Width (PassBits + 3)
  ) u_status_sync (
    .clk      (tck),
    .reset_n  (reset_n),
    .async_in ({bist_refused, bist_running, bist_done, bist_fail}),
    .sync_out (status_sync)
  );

  // The fail bits come straight from the controllers' sticky flops, so each
  // synchronizer sees one flop; a bit passes once done is seen and it is clear
  assign status_capture = {1'b0, status_sync[PassBits+2:PassBits],
                           ~status_sync[PassBits-1:0] & {PassBits{status_sync[PassBits]}}};

  // Data registers share one shift register, cut to the selected length
  always_ff @(posedge tck) begin
    if (!reset_n) begin
      data_shift_q <= '0;
    end else if (state_q == CaptureDr) begin
      case (instruction_q)
        InstructionIdCode:     data_shift_q <= IdCode;
        InstructionBistStatus: data_shift_q <= 32'(status_capture);
        default:               data_shift_q <= '0;
      endcase
    end else if (state_q == ShiftDr) begin
      case (instruction_q)
        InstructionIdCode:     data_shift_q <= {tdi, data_shift_q[31:1]};
        InstructionBistStatus: data_shift_q <= 32'({tdi, data_shift_q[StatusBits-1:1]});
        default:               data_shift_q <= {31'd0, tdi};
      endcase
    end
  end

  // BIST start request, held until acknowledged
  wrc_sync u_acknowledge_sync (
    .clk      (tck),
    .reset_n  (reset_n),
    .async_in (bist_acknowledge),
    .sync_out (acknowledge_sync)
  );

  always_ff @(posedge tck) begin
    if (!reset_n)
      request_q <= 1'b0;
    else if (acknowledge_sync)
      request_q <= 1'b0;
    else if (state_q == UpdateDr && instruction_q == InstructionBistStart && data_shift_q[0])
      request_q <= 1'b1;
  end

  // The request flop clears only on a tck edge, so the test reset also holds
  // the request low at once: the fabric side must never see an unknown or
  // stale request before tck has run
  assign bist_request = request_q && reset_n;

  // Test data out on the falling edge
  always_ff @(negedge tck) begin
    if (!reset_n)
      tdo_q <= 1'b0;
    else if (state_q == ShiftDr)
      tdo_q <= data_shift_q[0];
    else if (state_q == ShiftIr)
      tdo_q <= instruction_shift_q[0];
    else
      tdo_q <= 1'b0;
  end

  // The test reset asserts without a tck edge, so it also forces tdo low at
  // once, as an asynchronous TRST would
  assign tdo = tdo_q && reset_n;

endmodule
