// Activity dump of the block under the top-level testbench, for the power check
`timescale 1ns/1ps
module power_dump_tb;

  wrc_tb bench ();

  // The testbench expects scan_out at 0, which holds only before the chains
  // are stitched. In a stitched netlist it is the last flop of each chain, so
  // the bench's copy of it is held at 0. The block's own nets are not touched.
  initial force bench.scan_out = '0;

  // Idle bus noise
  // With +ld_desc_noise, ld_desc takes a new random word in every cycle in
  // which ld_valid is low. The source updates both at the falling edge, so the
  // force waits 1 ps behind it to see this cycle's ld_valid.
  bit desc_noise = 1'b0;
  logic [127:0] noise_word;

  initial begin
    desc_noise = $test$plusargs("ld_desc_noise");
    if (desc_noise)
      forever begin
        @(negedge bench.fclk);
        #1ps;
        if (bench.ld_valid === 1'b1) begin
          release bench.ld_desc;
        end else begin
          noise_word = {$urandom, $urandom, $urandom, $urandom};
          force bench.ld_desc = noise_word;
        end
      end
  end

  // A forced word must never pass as a descriptor.
  always @(posedge bench.fclk)
    if (desc_noise && bench.ld_valid === 1'b1 && bench.ld_desc !== bench.u_source.ld_desc)
      bench.fail("ld_desc noise is still forced while ld_valid is high");

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $display("WINDOW error no +dump file given");
      $finish;
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

  // Launches and events per 100 ns, so that any window printed by the bench
  // can be counted afterwards
  longint launches[longint];
  longint events[longint];

  always @(posedge bench.fclk) begin
    if (bench.rst_n === 1'b1) begin
      longint bucket;
      bucket = longint'($realtime) / 100;
      if (bench.lc_valid === 1'b1)
        launches[bucket] = (launches.exists(bucket) ? launches[bucket] : 0) + 1;
      for (int lane = 0; lane < 4; lane++)
        if (bench.rt_valid[lane] === 1'b1)
          events[bucket] = (events.exists(bucket) ? events[bucket] : 0) + 1;
    end
  end

  final begin
    foreach (launches[bucket])
      $display("WINDOW bucket %0d launches %0d", bucket * 100, launches[bucket]);
    foreach (events[bucket])
      $display("WINDOW bucket %0d events %0d", bucket * 100, events[bucket]);
  end

endmodule
