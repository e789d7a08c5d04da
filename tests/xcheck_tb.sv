// Reset X-check testbench
`timescale 1ns/1ps

// Level under test and its lane count, lka unless the build names another
`ifndef LKA_TOP
`define LKA_TOP lka
`endif
`ifndef LKA_LANES
`define LKA_LANES 8
`endif

module xcheck_tb;

  localparam real CLK_HALF = 0.335;
  localparam real HCLK_HALF = 1.25;
  localparam real RESET_LENGTH = 10.0;
  localparam int CHECK_CYCLES = 400;
  localparam int READ_TIMEOUT = 32;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] ID_VALUE = {24'h4C4B02, 8'(`LKA_LANES)};

  // Clocks and resets
  // The resets start unknown, so the first drive low is a falling edge for the synchronisers.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // Idle stimulus
  logic [255:0] win_tdata = '0;
  logic         win_tvalid = 1'b0;
  logic         win_tlast = 1'b0;
  logic         win_tuser = 1'b0;
  logic         res_tready = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;

  wire          win_tready;
  wire [127:0]  res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  wire          res_tuser;
  wire          hreadyout;
  wire [31:0]   hrdata;
  wire          hresp;
  wire          irq;
  wire [23:0]   scan_out;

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

  // Count failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("xcheck: %s at %0.3f ns", message, $realtime);
    end
  endfunction

  // Check the core outputs in reset
  logic core_in_reset = 1'b0;

  task automatic check_core_reset();
    if (win_tready !== 1'b0) begin
      fail($sformatf("win_tready is %b while rst_n is low", win_tready));
    end
    if (res_tvalid !== 1'b0) begin
      fail($sformatf("res_tvalid is %b while rst_n is low", res_tvalid));
    end
  endtask

  always @(clk) begin
    if (core_in_reset) begin
      check_core_reset();
    end
  end

  // Check the control outputs after the release
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({win_tready, res_tvalid, res_tlast, res_tuser})) begin
        fail($sformatf("core outputs unknown: win_tready %b res_tvalid %b res_tlast %b res_tuser %b",
                       win_tready, res_tvalid, res_tlast, res_tuser));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out unknown: %b", scan_out));
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown({hreadyout, hresp, irq})) begin
        fail($sformatf("bus outputs unknown: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      end
    end
  end

  // Read the ID register
  // The address phase is placed in the first cycle after the release, which the slave must
  // hold with wait states until it leaves reset.
  task automatic read_id();
    int waits;

    hsel <= 1'b1;
    haddr <= 12'h000;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    hsize <= 3'b010;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;

    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < READ_TIMEOUT) begin
      waits++;
      @(posedge hclk);
    end
    if (hreadyout !== 1'b1) begin
      fail($sformatf("ID read still waiting after %0d cycles (hreadyout %b)", waits, hreadyout));
    end else if ($isunknown(hrdata)) begin
      fail($sformatf("hrdata unknown in the ID read data phase: %h", hrdata));
    end else if (hresp !== 1'b0) begin
      fail($sformatf("ID read answered ERROR, hrdata %h", hrdata));
    end else if (hrdata !== ID_VALUE) begin
      fail($sformatf("ID read returned %h, expected %h", hrdata, ID_VALUE));
    end else begin
      $display("xcheck: ID read %h after %0d wait states", hrdata, waits);
    end
  endtask

  // Sequence
  initial begin
    bit no_reset;

    no_reset = $test$plusargs("no_reset");

    // Assert both resets, or leave them high under +no_reset
    if (no_reset) begin
      $display("xcheck: resets never asserted (+no_reset), the check must fail");
      rst_n = 1'b1;
      hresetn = 1'b1;
      #(RESET_LENGTH);
    end else begin
      #0.5;
      rst_n = 1'b0;
      #0.01;
      core_in_reset = 1'b1;
      check_core_reset();
      @(posedge hclk);
      hresetn <= 1'b0;
      $display("xcheck: rst_n low at 0.500 ns, hresetn low at %0.3f ns", $realtime);

      // Release rst_n between clock edges and hresetn just after an hclk edge
      #(RESET_LENGTH - ($realtime - 0.5));
      core_in_reset = 1'b0;
      rst_n = 1'b1;
      $display("xcheck: rst_n released at %0.3f ns", $realtime);
      @(posedge hclk);
      hresetn <= 1'b1;
      $display("xcheck: hresetn released at %0.3f ns", $realtime);
    end

    // Watch every control output from here on
    checking = 1'b1;
    read_id();

    repeat (CHECK_CYCLES) @(posedge hclk);
    $display("xcheck: %0d hclk cycles checked after the release", CHECK_CYCLES);

    if (errors != 0) begin
      $display("xcheck: FAIL, %0d failed checks", errors);
      $fatal(1, "xcheck failed");
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
