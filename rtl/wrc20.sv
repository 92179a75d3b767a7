// Wave residency controller for shader engines of 20 CUs (block wrc20)
module wrc20 #(
  parameter int ScanChains = 52
) (
  input  logic                  fclk,
  input  logic                  rst_n,

  input  logic                  ld_valid,
  output logic                  ld_ready,
  input  logic [127:0]          ld_desc,

  input  logic                  pq_valid,
  output logic                  pq_ready,
  input  logic [31:0]           pq_req,

  output logic                  lc_valid,
  output logic [4:0]            lc_cu,
  output logic [4:0]            lc_record,
  output logic [127:0]          lc_desc,

  output logic                  sv_valid,
  input  logic                  sv_ready,
  output logic [63:0]           sv_cmd,

  input  logic [3:0]            rt_valid,
  input  logic [95:0]           rt_event,
  output logic [3:0]            rt_credit,

  input  logic                  ahb_hsel,
  input  logic [15:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  input  logic                  tck,
  input  logic                  tap_tms,
  input  logic                  tap_tdi,
  input  logic                  tap_trst_n,
  output logic                  tap_tdo,

  input  logic                  scan_en,
  input  logic [ScanChains-1:0] scan_in,
  output logic [ScanChains-1:0] scan_out
);

  // The chains are stitched in the layout from this block's own scan ports,
  // so the core's scan ports stay unused.
  logic [47:0] core_scan_out;

  // The TAP's IDCODE names the part, since the BIST_STATUS register is
  // longer than in the 16-CU block.
  wrc #(
    .NumCu         (20),
    .TapPartNumber (16'hA771)
  ) u_core (
    .fclk          (fclk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_desc       (ld_desc),
    .pq_valid      (pq_valid),
    .pq_ready      (pq_ready),
    .pq_req        (pq_req),
    .lc_valid      (lc_valid),
    .lc_cu         (lc_cu),
    .lc_record     (lc_record),
    .lc_desc       (lc_desc),
    .sv_valid      (sv_valid),
    .sv_ready      (sv_ready),
    .sv_cmd        (sv_cmd),
    .rt_valid      (rt_valid),
    .rt_event      (rt_event),
    .rt_credit     (rt_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (core_scan_out)
  );

  assign scan_out = '0;

  logic unused_signals;

  assign unused_signals = ^{scan_in, core_scan_out};

endmodule
