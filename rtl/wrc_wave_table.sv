// Wave table: one register-file bank per pair of CUs, written at the W stage
module wrc_wave_table #(
  parameter int NumCu = 16
) (
  input  logic [NumCu/2-1:0]       bank_clk,

  input  logic                     alloc_valid,
  input  logic [4:0]               alloc_cu,
  input  logic [4:0]               alloc_record,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]             alloc_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NumCu/2-1:0]       scan_read_enable,
  input  logic [NumCu/2-1:0][5:0]  scan_read_address,
  output logic [NumCu/2-1:0][63:0] scan_read_data,

  output logic [NumCu/2-1:0]       bank_write,

  input  wrc_pkg::bist_bus_t       bist_west,
  input  wrc_pkg::bist_bus_t       bist_east,
  output logic [NumCu/2-1:0]       bist_mismatch
);

  import wrc_pkg::*;

  localparam int NumBanks = NumCu / 2;

  logic [63:0] record_word;
  logic [5:0]  write_address;

  // Record word, repacked from the descriptor
  always_comb begin
    record_word = '0;
    record_word[RecordContextLsb +: 4]   = alloc_desc[DescContextLsb +: 4];
    record_word[RecordPriorityLsb +: 3]  = alloc_desc[DescPriorityLsb +: 3];
    record_word[RecordDeadlineLsb +: 16] = alloc_desc[DescDeadlineLsb +: 16];
    record_word[RecordCostLsb +: 8]      = alloc_desc[DescCostLsb +: 8];
    record_word[RecordSlotsLsb +: 2]     = alloc_desc[DescSlotsLsb +: 2];
    record_word[RecordRegistersLsb +: 5] = alloc_desc[DescRegistersLsb +: 5];
    record_word[RecordScratchLsb +: 4]   = alloc_desc[DescScratchLsb +: 4];
  end

  assign write_address = {alloc_cu[0], alloc_record};

  // Banks
  for (genvar bank = 0; bank < NumBanks; bank++) begin : g_bank
    assign bank_write[bank] = alloc_valid && (alloc_cu[4:1] == 4'(bank));

    wrc_sram_1r1w #(
      .Depth (64)
    ) u_ram (
      .clk           (bank_clk[bank]),
      .read_enable   (scan_read_enable[bank]),
      .read_address  (scan_read_address[bank]),
      .read_data     (scan_read_data[bank]),
      .write_enable  (bank_write[bank]),
      .write_address (write_address),
      .write_data    (record_word),
      .bist          ((bank < NumBanks / 2) ? bist_west : bist_east),
      .bist_mismatch (bist_mismatch[bank])
    );
  end

endmodule
