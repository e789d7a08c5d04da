// Lookahead engine testbench
`timescale 1ns/1ps

// The level under test, lka unless the build names another
`ifndef LKA_TOP
`define LKA_TOP lka
`endif

module lka_tb;
  import lka_stimulus_pkg::*;
  import lka_suite_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic hclk = 0;
  wire  rst_n = rst_level;
  wire  hresetn;

  wire [255:0] win_tdata;
  wire         win_tvalid;
  wire         win_tready;
  wire         win_tlast;
  wire         win_tuser;
  wire [127:0] res_tdata;
  wire         res_tvalid;
  wire         res_tready;
  wire         res_tlast;
  wire         res_tuser;
  wire         hsel;
  wire [11:0]  haddr;
  wire [1:0]   htrans;
  wire         hwrite;
  wire [2:0]   hsize;
  wire [31:0]  hwdata;
  wire         hready;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         irq;
  logic        scan_en = 0;
  logic [23:0] scan_in = 0;
  wire  [23:0] scan_out;

  `LKA_TOP dut (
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

  lka_tb_window_source u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .win_tdata  (win_tdata),
    .win_tvalid (win_tvalid),
    .win_tready (win_tready),
    .win_tlast  (win_tlast),
    .win_tuser  (win_tuser)
  );

  lka_tb_result_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser)
  );

  lka_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    #(hclk_period * 0.37);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // Sample the ports that the tests look at, then wake the tests
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    clk_edge_ns = $realtime;
    seen_res_tvalid = res_tvalid;
    seen_win_tvalid = win_tvalid;
    seen_win_tready = win_tready;
    -> clk_edge;
  end

  always @(posedge hclk) begin
    seen_irq = irq;
    -> hclk_edge;
  end

  always @(negedge hclk) -> hclk_fall;

  // Drive the bus reset as the SoC's reset register does
  // It falls at once with the test's level and rises only on an hclk edge.
  logic hresetn_register = 1'b1;

  assign hresetn = hresetn_register;

  always @(negedge hresetn_level) begin
    hresetn_register <= 1'b0;
  end

  always @(posedge hclk) begin
    if (bus_release_request) begin
      hresetn_register <= 1'b1;
      hresetn_level = 1;
      bus_release_request = 0;
    end
  end

  // Watchdog on simulated time
  initial begin
    real limit_us;
    limit_us = 600.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    report_error($sformatf("watchdog: still running after %0.0f us", limit_us));
    finished = 1;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Stall watchdog, which ends the run because a stalled engine does not recover
  localparam longint unsigned STALL_CYCLES = 40000;

  always @(posedge clk) begin
    longint unsigned last_move;
    last_move = source.last_move_cycle > sink.last_move_cycle ? source.last_move_cycle : sink.last_move_cycle;
    if (core_armed && rst_n === 1'b1 && !sink.ready_hold && clk_cycle - last_move > STALL_CYCLES
        && (win_tvalid === 1'b1 || sink.expected.size() > 0)) begin
      if (sink.expected.size() > 0) begin
        report_error($sformatf("no stream progress for %0d cycles, %0d result entries outstanding, next %s of %s",
                               STALL_CYCLES, sink.expected.size(), record_name(sink.expected[0].kind), place_text(sink.expected[0])));
      end else begin
        report_error($sformatf("window stream stalled for %0d cycles", STALL_CYCLES));
      end
      finished = 1;
      $display("BENCH FAIL stalled");
      $finish;
    end
  end

  // Check that the stream handshakes drop with rst_n
  always @(negedge rst_n) begin
    #0.001;
    if (win_tready !== 1'b0 || res_tvalid !== 1'b0) begin
      report_error($sformatf("win_tready %b res_tvalid %b just after rst_n fell", win_tready, res_tvalid));
    end
  end

  bit previous_core_reset_low = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && previous_core_reset_low && core_armed && (win_tready !== 1'b0 || res_tvalid !== 1'b0)) begin
      report_error($sformatf("win_tready %b res_tvalid %b while rst_n is low", win_tready, res_tvalid));
    end
    if (rst_n === 1'b1 && core_armed && $isunknown(win_tready)) report_error("win_tready is unknown");
    previous_core_reset_low = rst_n !== 1'b1;
  end

  bit previous_bus_reset_low = 0;

  always @(posedge hclk) begin
    if (bus_armed && hresetn !== 1'b1 && previous_bus_reset_low && irq !== 1'b0) report_error("irq high while hresetn is low");
    if (bus_armed && hresetn === 1'b1 && $isunknown(irq)) report_error("irq is unknown");
    previous_bus_reset_low = hresetn !== 1'b1;
  end

  initial begin
    lka_test test;
    test = new();
    test.execute();
  end

endmodule
