// Four-state reset check of a netlist of the block: from all-X state, no control output is unknown after reset
`timescale 1ns/1ps
module reset_x_tb;

  localparam real FclkPeriod = 1.066667;
  localparam real TckPeriod = 20.0;
  localparam int ResetCycles = 8;
  localparam int TapResetCycles = 4;
  localparam int WatchCycles = 400;

  logic         fclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         tap_trst_n = 1'b0;

  logic         ld_ready;
  logic         pq_ready;
  logic         lc_valid;
  logic [4:0]   lc_cu;
  logic [4:0]   lc_record;
  logic [127:0] lc_desc;
  logic         sv_valid;
  logic [63:0]  sv_cmd;
  logic [3:0]   rt_credit;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tdo;
  logic [`CHECK_SCAN_CHAINS-1:0] scan_out;

  // Every input but the clocks and resets rests at its idle value: no
  // transfer is offered, the AHB-Lite bus is idle and the TAP stays in
  // Test-Logic-Reset.
  `CHECK_BLOCK dut (
    .fclk, .rst_n,
    .ld_valid (1'b0), .ld_ready, .ld_desc ('0),
    .pq_valid (1'b0), .pq_ready, .pq_req ('0),
    .lc_valid, .lc_cu, .lc_record, .lc_desc,
    .sv_valid, .sv_ready (1'b1), .sv_cmd,
    .rt_valid ('0), .rt_event ('0), .rt_credit,
    .ahb_hsel (1'b0), .ahb_haddr ('0), .ahb_htrans (2'b00), .ahb_hwrite (1'b0), .ahb_hsize (3'b010),
    .ahb_hburst ('0), .ahb_hprot ('0), .ahb_hwdata ('0), .ahb_hready (1'b1),
    .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .tck, .tap_tms (1'b1), .tap_tdi (1'b0), .tap_trst_n, .tap_tdo,
    .scan_en (1'b0), .scan_in ('0), .scan_out
  );

  always #(FclkPeriod / 2.0) fclk = ~fclk;

  initial begin
    #(7.3);
    forever #(TckPeriod / 2.0) tck = ~tck;
  end

  // fclk cycles from time 0
  int cycle = 0;
  int release_cycle = -1;
  int failures = 0;
  string first_bad = "";

  always @(posedge fclk)
    cycle++;

  function automatic void note(string what);
    failures++;
    if (first_bad == "")
      first_bad = $sformatf("%s at fclk cycle %0d", what, cycle);
  endfunction

  // Control outputs and the zero-when-idle rule of the data buses
  function automatic void check_outputs();
    if ($isunknown(ld_ready)) note("ld_ready");
    if ($isunknown(pq_ready)) note("pq_ready");
    if ($isunknown(lc_valid)) note("lc_valid");
    if ($isunknown(sv_valid)) note("sv_valid");
    if ($isunknown(rt_credit)) note("rt_credit");
    if ($isunknown(ahb_hreadyout)) note("ahb_hreadyout");
    if (ahb_hresp !== 1'b0) note($sformatf("ahb_hresp=%b", ahb_hresp));
    if (lc_valid === 1'b0 && {lc_cu, lc_record, lc_desc} !== '0) note("lc_cu, lc_record or lc_desc not 0 without lc_valid");
    if (sv_valid === 1'b0 && sv_cmd !== '0) note("sv_cmd not 0 without sv_valid");
    if (ahb_hrdata !== '0) note("ahb_hrdata not 0 outside a read");
  endfunction

  // Both resets are asserted at time 0. With +order=tap_first the TAP sees
  // its tck edges and leaves reset before rst_n rises. With +order=fabric_first
  // rst_n rises before the first tck edge, and tap_trst_n follows later.
  string order = "tap_first";

  initial begin
    void'($value$plusargs("order=%s", order));
    if (order != "tap_first" && order != "fabric_first") begin
      $display("RESULT FAIL unknown order %s", order);
      $finish;
    end
    $display("reset: order %s, rst_n low for %0d fclk cycles, tap_trst_n low for %0d tck cycles, from all-X state",
             order, ResetCycles, TapResetCycles);
    fork
      begin
        repeat (TapResetCycles) @(posedge tck);
        #(TckPeriod / 4.0);
        tap_trst_n = 1'b1;
      end
    join_none
    if (order == "tap_first")
      wait (tap_trst_n === 1'b1);

    // The handshake outputs are 0 from the second fclk edge of rst_n low on
    repeat (2) @(posedge fclk);
    repeat (ResetCycles - 2) begin
      @(negedge fclk);
      if ({ld_ready, pq_ready, lc_valid, sv_valid, rt_credit, ahb_hreadyout} !== '0)
        note("a handshake output not 0 while rst_n is low");
      @(posedge fclk);
    end
    @(negedge fclk);
    rst_n = 1'b1;
    release_cycle = cycle;

    // Released: watch every cycle through the bank clear and the port opening
    repeat (WatchCycles) begin
      @(negedge fclk);
      check_outputs();
    end
    if (ld_ready !== 1'b1 || pq_ready !== 1'b1)
      note($sformatf("ports not open %0d cycles after reset (ld_ready %b, pq_ready %b)", WatchCycles, ld_ready, pq_ready));
    if (failures == 0)
      $display("RESULT PASS no control output unknown in %0d cycles after reset", WatchCycles);
    else
      $display("RESULT FAIL %0d bad samples in %0d cycles after reset, the first %s (rst_n rose at cycle %0d)",
               failures, WatchCycles, first_bad, release_cycle);
    $finish;
  end

  // tap_tdo once the TAP reset has been released, on each falling edge of tck
  initial begin
    @(posedge tap_trst_n);
    forever begin
      @(negedge tck);
      #(TckPeriod / 4.0);
      if (tap_tdo !== 1'b0)
        note($sformatf("tap_tdo=%b in Test-Logic-Reset", tap_tdo));
    end
  end

endmodule
