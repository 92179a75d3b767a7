// Test access port driver with its own state tracker
module wrc_tap_driver (
  input  logic tck,
  output logic tap_tms,
  output logic tap_tdi,
  output logic tap_trst_n,
  input  logic tap_tdo
);
  import wrc_defs_pkg::*;

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  state_t state = RESET;
  bit checking = 1'b0;

  initial begin
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tap_trst_n = 1'b0;
  end

  function automatic void fail(string reason);
    wrc_bench_util::fail($sformatf("%s (TAP, time %0t)", reason, $time));
  endfunction

  function automatic state_t next(state_t s, logic m);
    case (s)
      RESET: return m ? RESET : IDLE;
      IDLE: return m ? SELECT_DR : IDLE;
      SELECT_DR: return m ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return m ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return m ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return m ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return m ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return m ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return m ? SELECT_DR : IDLE;
      SELECT_IR: return m ? RESET : CAPTURE_IR;
      CAPTURE_IR: return m ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return m ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return m ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return m ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return m ? UPDATE_IR : SHIFT_IR;
      default: return m ? SELECT_DR : IDLE;
    endcase
  endfunction

  // The TAP ignores tap_tms at the first two tck edges after tap_trst_n
  // rises, because its reset is released through a synchronizer.
  int edges_after_reset = 0;

  // entries into Update-DR
  int dr_updates = 0;

  // tdo is 0 outside Shift-IR and Shift-DR
  always @(posedge tck or negedge tap_trst_n)
    if (!tap_trst_n) begin
      state <= RESET;
      edges_after_reset <= 0;
    end else begin
      if (checking && tap_tdo !== 1'b0 && tap_tdo !== 1'b1)
        fail("tap_tdo is unknown");
      if (checking && state != SHIFT_IR && state != SHIFT_DR && tap_tdo !== 1'b0)
        fail($sformatf("tap_tdo is 1 in state %s", state.name()));
      if (edges_after_reset < 2)
        edges_after_reset <= edges_after_reset + 1;
      else begin
        state <= next(state, tap_tms);
        if (next(state, tap_tms) == UPDATE_DR)
          dr_updates <= dr_updates + 1;
      end
    end

  // One process runs every access, so its code exists once.
  localparam int DO_STEP = 0;
  localparam int DO_RESET = 1;
  localparam int DO_IR = 2;
  localparam int DO_DR = 3;

  int unsigned requested = 0;
  int unsigned completed = 0;
  int command = DO_STEP;
  int command_length = 0;
  logic [63:0] command_data = '0;
  logic [63:0] command_result = '0;

  initial forever begin
    wait (requested != completed);
    case (command)
      DO_RESET: execute_reset();
      DO_IR: execute_scan(1'b1);
      DO_DR: execute_scan(1'b0);
      default: execute_step();
    endcase
    completed++;
  end

  task automatic clock(input logic m, input logic d, output logic out);
    @(negedge tck);
    tap_tms = m;
    tap_tdi = d;
    @(posedge tck);
    out = tap_tdo;
  endtask

  task automatic execute_step();
    logic out;
    clock(command_data[1], command_data[0], out);
    command_result = 64'(out);
  endtask

  task automatic execute_reset();
    @(negedge tck);
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    repeat (2) @(negedge tck);
    tap_trst_n = 1'b1;
    checking = 1'b1;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic execute_scan(bit instruction);
    logic out;
    command_result = '0;
    if (state == RESET)
      clock(1'b0, 1'b0, out);
    clock(1'b1, 1'b0, out);
    if (instruction)
      clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
    clock(1'b0, 1'b0, out);
    for (int i = 0; i < command_length; i++) begin
      clock(i == command_length - 1, command_data[i], out);
      command_result[i] = out;
    end
    clock(1'b1, 1'b0, out);
    clock(1'b0, 1'b0, out);
  endtask

  task automatic perform(int kind, int length, logic [63:0] data, output logic [63:0] result);
    int unsigned ticket;
    command = kind;
    command_length = length;
    command_data = data;
    requested++;
    ticket = requested;
    wait (completed == ticket);
    result = command_result;
  endtask

  task automatic step(input logic m, input logic d, output logic out);
    logic [63:0] result;
    perform(DO_STEP, 1, {62'b0, m, d}, result);
    out = result[0];
  endtask

  task automatic pulse_reset();
    logic [63:0] result;
    perform(DO_RESET, 0, '0, result);
  endtask

  task automatic scan_ir(input logic [3:0] ir, output logic [3:0] captured);
    logic [63:0] result;
    perform(DO_IR, 4, 64'(ir), result);
    captured = result[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    perform(DO_DR, length, data_in, data_out);
  endtask

endmodule
