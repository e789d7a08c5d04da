// Lookahead engine, four lanes

module lka4 (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  // Window stream
  input  wire [255:0] win_tdata,
  input  wire         win_tvalid,
  output wire         win_tready,
  input  wire         win_tlast,
  input  wire         win_tuser,

  // Result stream
  output wire [127:0] res_tdata,
  output wire         res_tvalid,
  input  wire         res_tready,
  output wire         res_tlast,
  output wire         res_tuser,

  // AHB-Lite
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire [31:0]  hrdata,
  output wire         hresp,
  output wire         irq,

  // Scan
  input  wire         scan_en,
  input  wire [23:0]  scan_in,
  output wire [23:0]  scan_out
);

  lka #(
    .LANES (4)
  ) u_lka (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .win_tdata  (win_tdata),
    .win_tvalid (win_tvalid),
    .win_tready (win_tready),
    .win_tlast  (win_tlast),
    .win_tuser  (win_tuser),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
