// Scan shift through every chain of a stitched netlist of the block at the shift clock
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int Chains = `CHECK_SCAN_CHAINS;
  localparam real ShiftPeriod = 10.0;
  localparam int Padding = 64;

  // Both clock ports carry the shift clock, as in shift mode.
  logic        shift_clk = 1'b0;
  logic [Chains-1:0] scan_in = 'x;
  logic [Chains-1:0] scan_out;

  `CHECK_BLOCK dut (
    .fclk (shift_clk), .rst_n (1'b1),
    .ld_valid (1'b0), .ld_ready (), .ld_desc ('0),
    .pq_valid (1'b0), .pq_ready (), .pq_req ('0),
    .lc_valid (), .lc_cu (), .lc_record (), .lc_desc (),
    .sv_valid (), .sv_ready (1'b0), .sv_cmd (),
    .rt_valid ('0), .rt_event ('0), .rt_credit (),
    .ahb_hsel (1'b0), .ahb_haddr ('0), .ahb_htrans ('0), .ahb_hwrite (1'b0), .ahb_hsize ('0),
    .ahb_hburst ('0), .ahb_hprot ('0), .ahb_hwdata ('0), .ahb_hready (1'b1),
    .ahb_hreadyout (), .ahb_hresp (), .ahb_hrdata (),
    .tck (shift_clk), .tap_tms (1'b1), .tap_tdi (1'b0), .tap_trst_n (1'b1), .tap_tdo (),
    .scan_en (1'b1), .scan_in, .scan_out
  );

  always #(ShiftPeriod / 2.0) shift_clk = ~shift_clk;

  int length [Chains];
  string map_file;

  // Bits sent on each chain, from a 31-bit LFSR seeded per chain
  logic sent [Chains][$];
  logic [30:0] lfsr [Chains];
  int first_known [Chains];
  int mismatches [Chains];
  int compared [Chains];

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  initial begin
    int longest;
    int cycles;
    int bad_chains;
    int failed;
    if (!$value$plusargs("lengths=%s", map_file)) begin
      $display("RESULT FAIL no +lengths file given");
      $finish;
    end
    foreach (length[chain])
      length[chain] = -1;
    $readmemh(map_file, length);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] <= 0) begin
        $display("RESULT FAIL chain %0d has no length in %s", chain, map_file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 31'h5A5A_0001 ^ (31'(chain) << 7);
      first_known[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    cycles = longest + Padding;
    $display("shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", Chains, longest, cycles, ShiftPeriod);

    // Drive after the falling edge and sample just before the rising edge,
    // so that a chain that starts with falling-edge flops also takes exactly
    // its length in cycles.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      #(ShiftPeriod / 4.0);
      for (int chain = 0; chain < Chains; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          // Every flop passes its bit on from QN, so an odd chain inverts.
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected)
            mismatches[chain]++;
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

`ifdef WRC_SCAN_WATCH_PAUSE
    // The launch pause flop of release 2.1 is a spare outside the chains. It
    // must take 0 while scan_en is high, so that capture sees no pause.
    if (dut.spare_regs_0_flop_0.QN !== 1'b1) begin
      $display("RESULT FAIL the launch pause flop holds %b after the shift, 0 expected", ~dut.spare_regs_0_flop_0.QN);
      $finish;
    end
    $display("pause: the launch pause flop holds 0 after the shift");
`endif

    bad_chains = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      failed = mismatches[chain] != 0 || first_known[chain] != length[chain];
      if (failed) begin
        bad_chains++;
        $display("chain %0d: length %0d, first known bit after %0d cycles, %0d of %0d bits wrong",
                 chain, length[chain], first_known[chain], mismatches[chain], compared[chain]);
      end
    end
    $display("RESULT %s %0d of %0d chains shift their length, longest %0d flops",
             bad_chains == 0 ? "PASS" : "FAIL", Chains - bad_chains, Chains, longest);
    $finish;
  end

endmodule
