// AHB-Lite manager and the bus around the block
module wrc_ahb_manager (
  input  logic        fclk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);
  import wrc_defs_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef struct {
    logic [1:0]  trans;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [2:0]  burst;
  } transfer_t;

  transfer_t script[$];
  logic [31:0] results[$];
  longint result_edges[$];
  longint address_edges[$];
  bit running = 1'b0;

  // The block drives HREADY only in its own data phase; otherwise the bus's
  // default subordinate holds it high, also in the first cycles after reset.
  logic data_phase = 1'b0;
  logic data_phase_read = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fclk or negedge rst_n)
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_phase_read <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
      data_phase_read <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end

  initial idle();

  function automatic void idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endfunction

  function automatic void fail(string reason);
    wrc_bench_util::fail($sformatf("%s (AHB-Lite, cycle %0d)", reason, cycle));
  endfunction

  function automatic void add(logic [1:0] trans, bit write, logic [15:0] addr, logic [31:0] data,
                              logic [2:0] size = 3'd2, logic [2:0] burst = 3'd0);
    transfer_t item;
    item.trans = trans;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.size = size;
    item.burst = burst;
    script.push_back(item);
  endfunction

  // The transfers run in one process, so their code exists once however many
  // places ask for them.
  int unsigned requested = 0;
  int unsigned completed = 0;

  initial forever begin
    wait (requested != completed);
    execute();
    running = 1'b0;
    completed++;
  end

  // Pipelined address and data phases, from a falling edge of fclk to a falling edge.
  task automatic execute();
    int address_index;
    int data_index;
    int stall;
    results.delete();
    result_edges.delete();
    address_edges.delete();
    address_index = 0;
    data_index = -1;
    stall = 0;
    forever begin
      if (address_index < script.size()) begin
        ahb_hsel = 1'b1;
        ahb_haddr = script[address_index].addr;
        ahb_htrans = script[address_index].trans;
        ahb_hwrite = script[address_index].write;
        ahb_hsize = script[address_index].size;
        ahb_hburst = script[address_index].burst;
      end else
        idle();
      if (data_index >= 0 && script[data_index].write)
        ahb_hwdata = script[data_index].data;
      @(posedge fclk);
      if (ahb_hready === 1'b1) begin
        if (data_index >= 0) begin
          results.push_back(script[data_index].write ? 32'b0 : ahb_hrdata);
          result_edges.push_back(cycle + 1);
        end
        data_index = -1;
        if (address_index < script.size()) begin
          if (script[address_index].trans[1]) begin
            data_index = address_index;
            address_edges.push_back(cycle + 1);
          end
          address_index++;
        end
        stall = 0;
      end else begin
        stall++;
        if (stall > 400)
          fail("HREADY stayed low for 400 cycles");
      end
      @(negedge fclk);
      if (data_index < 0 && address_index >= script.size())
        break;
    end
    idle();
    script.delete();
  endtask

  // call just after a falling edge of fclk
  task automatic run();
    int unsigned ticket;
    if (running)
      fail("two scripts at once");
    running = 1'b1;
    requested++;
    ticket = requested;
    wait (completed == ticket);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    add(NONSEQ, 1'b0, addr, '0);
    run();
    data = results[0];
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    add(NONSEQ, 1'b1, addr, data);
    run();
  endtask

endmodule
