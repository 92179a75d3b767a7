// Protocol check of the retire events (release 1.1). A lane's taken event must find its record
// resident on its CU, read from the tracker's resident map before the clear and a launch's set of
// that cycle, and its CU must be one of the lane's. A held event finds the record of its waiting
// save resident. A second event for a record whose first event is held for a save is an error
// too. The result is registered per lane with the event's fields, and a cycle later the first
// error after a clear is kept with its lane, CU, record and context, lane 0 first, and every
// error is counted up to 255. A clear in the cycle in which an error is kept keeps that error.
// Both stages run on the tracker's gated clock, which is enabled for every taken event, a
// registered error and the clear.
module wrc_event_check #(
  parameter int NumCu = 16
) (
  input  logic                   gated_clk,
  input  logic                   reset_n,

  input  logic [3:0]             check_valid,
  input  logic [3:0]             check_duplicate,
  input  logic [3:0][4:0]        check_cu,
  input  logic [3:0][4:0]        check_record,
  input  logic [3:0][3:0]        check_context,
  input  logic [NumCu-1:0][31:0] resident,
  input  logic                   clear,

  output logic [31:0]            event_error,
  output logic                   error_pending
);

  localparam int CuPerLane  = NumCu / 4;

  // Resident bit of each lane's taken event, and the check's result with the event's fields
  // registered per lane. The CU is compared with each of the lane's CUs, so no subtraction
  // lies ahead of the record multiplexer.
  logic [3:0]                  lane_error;
  logic [3:0]                  error_q;
  logic [3:0][4:0]             event_cu_q;
  logic [3:0][4:0]             event_record_q;
  logic [3:0][3:0]             event_context_q;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic is_resident;
      is_resident = 1'b0;
      for (int c = q * CuPerLane; c < (q + 1) * CuPerLane; c++)
        if (check_cu[q] == 5'(c) && resident[c][check_record[q]])
          is_resident = 1'b1;
      lane_error[q] = check_duplicate[q] || (check_valid[q] && !is_resident);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      error_q <= '0;
      event_cu_q <= '0;
      event_record_q <= '0;
      event_context_q <= '0;
    end else begin
      error_q <= lane_error;
      event_cu_q <= check_cu;
      event_record_q <= check_record;
      event_context_q <= check_context;
    end
  end

  assign error_pending = |error_q;

  // First error of the cycle, lane 0 first
  logic       first_valid;
  logic [1:0] first_lane;

  always_comb begin
    first_valid = 1'b0;
    first_lane = '0;
    for (int q = 3; q >= 0; q--)
      if (error_q[q]) begin
        first_valid = 1'b1;
        first_lane = 2'(q);
      end
  end

  logic       flag_q;
  logic [1:0] lane_q;
  logic [4:0] cu_q;
  logic [4:0] record_q;
  logic [3:0] context_q;
  logic [7:0] count_q;
  logic [8:0] count_sum;

  assign count_sum = {1'b0, clear ? 8'd0 : count_q} + 9'(error_q[0]) + 9'(error_q[1])
                     + 9'(error_q[2]) + 9'(error_q[3]);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      flag_q <= 1'b0;
      lane_q <= '0;
      cu_q <= '0;
      record_q <= '0;
      context_q <= '0;
      count_q <= '0;
    end else begin
      if (first_valid && (clear || !flag_q)) begin
        flag_q <= 1'b1;
        lane_q <= first_lane;
        cu_q <= event_cu_q[first_lane];
        record_q <= event_record_q[first_lane];
        context_q <= event_context_q[first_lane];
      end else if (clear) begin
        flag_q <= 1'b0;
        lane_q <= '0;
        cu_q <= '0;
        record_q <= '0;
        context_q <= '0;
      end
      count_q <= count_sum[8] ? 8'hFF : count_sum[7:0];
    end
  end

  assign event_error = {count_q, 4'd0, context_q, 3'd0, record_q, cu_q, lane_q, flag_q};

endmodule
