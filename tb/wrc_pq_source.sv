// Request source on the pq_ port
module wrc_pq_source (
  input  logic        fclk,
  input  logic        rst_n,
  output logic        pq_valid,
  input  logic        pq_ready,
  output logic [31:0] pq_req
);

  logic [31:0] pending[$];
  int taken_count = 0;
  bit taken = 1'b0;

  initial begin
    pq_valid = 1'b0;
    pq_req = '0;
  end

  function automatic void push(logic [31:0] request);
    pending.push_back(request);
  endfunction

  always @(posedge fclk)
    if (pq_valid === 1'b1 && pq_ready === 1'b1 && rst_n === 1'b1) begin
      void'(pending.pop_front());
      taken_count++;
      taken = 1'b1;
    end

  // an offered request is held until taken
  always @(negedge fclk) begin
    if (pending.size() > 0) begin
      pq_valid = 1'b1;
      pq_req = pending[0];
    end else begin
      pq_valid = 1'b0;
      pq_req = '0;
    end
    taken = 1'b0;
  end

endmodule
