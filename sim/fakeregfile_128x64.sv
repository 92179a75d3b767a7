// Simulation model of the 128x64 register file, with the LEF's pins

// Clock rises of every macro model, read by the testbench's idle check. Both
// models carry the package, so that either file may be compiled first, and
// the guard keeps one copy of it.
`ifndef WRC_MACRO_CLOCKS
`define WRC_MACRO_CLOCKS
package wrc_macro_clocks;
  longint rises = 0;
  string last_pin = "";
endpackage
`endif

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        faulty;
  realtime     everywhere_from;
  bit          everywhere;

  // Planted fault for the BIST bench: bit 9 of word 5 sticks at 1, in the
  // named macros from the start and in every macro from a given time on
  initial begin
    string wanted;
    real from_ns;
    faulty = 1'b0;
    everywhere = 1'b0;
    everywhere_from = 0;
    if ($value$plusargs("sram_fault=%s", wanted))
      faulty = wrc_model_name_match($sformatf("%m"), wanted);
    if ($value$plusargs("sram_fault_everywhere_ns=%f", from_ns)) begin
      everywhere = 1'b1;
      everywhere_from = from_ns * 1ns;
    end
  end

  // clock rises
  string rclk_name;
  string wclk_name;

  initial begin
    rclk_name = $sformatf("%m.rclk");
    wclk_name = $sformatf("%m.wclk");
  end

  always @(posedge rclk) begin
    wrc_macro_clocks::rises++;
    wrc_macro_clocks::last_pin = rclk_name;
  end

  always @(posedge wclk) begin
    wrc_macro_clocks::rises++;
    wrc_macro_clocks::last_pin = wclk_name;
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (wmask_in[bit_index])
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
    end
  end

  // A read and a write of one entry on the same edge give an unknown word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else if ((faulty || (everywhere && $realtime >= everywhere_from)) && raddr_in == 7'd5)
        rdata_out <= memory[raddr_in] | 64'h200;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  function automatic bit wrc_model_name_match(string path, string wanted);
    string path_key;
    string wanted_key;
    path_key = "";
    wanted_key = "";
    foreach (path[index])
      if ((path[index] >= "a" && path[index] <= "z") || (path[index] >= "A" && path[index] <= "Z") ||
          (path[index] >= "0" && path[index] <= "9"))
        path_key = {path_key, path[index]};
    foreach (wanted[index])
      if ((wanted[index] >= "a" && wanted[index] <= "z") || (wanted[index] >= "A" && wanted[index] <= "Z") ||
          (wanted[index] >= "0" && wanted[index] <= "9"))
        wanted_key = {wanted_key, wanted[index]};
    if (wanted_key.len() == 0 || wanted_key.len() > path_key.len())
      return 1'b0;
    for (int start = 0; start + wanted_key.len() <= path_key.len(); start++)
      if (path_key.substr(start, start + wanted_key.len() - 1) == wanted_key)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule
