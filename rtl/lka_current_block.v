// Current block buffers

module lka_current_block (
  input  wire         clk,
  input  wire         scan_en,

  input  wire         write_valid,
  input  wire         write_buffer,
  input  wire [1:0]   write_beat,
  input  wire [255:0] write_data,

  input  wire         broadcast_valid,
  input  wire         broadcast_buffer,
  input  wire [2:0]   broadcast_row,
  output reg  [63:0]  current_row,

  output wire [127:0] neighbours0,
  output wire [127:0] neighbours1
);

  // Two buffers: rows 0 to 3, rows 4 to 7, then top and left neighbours
  reg [255:0] upper0;
  reg [255:0] lower0;
  reg [127:0] border0;
  reg [255:0] upper1;
  reg [255:0] lower1;
  reg [127:0] border1;

  wire gclk_broadcast;
  wire [5:0] gclk_part;
  wire [5:0] part_enable;

  // One clock gate per beat of each buffer
  assign part_enable[0] = write_valid & ~write_buffer & (write_beat == 2'd0);
  assign part_enable[1] = write_valid & ~write_buffer & (write_beat == 2'd1);
  assign part_enable[2] = write_valid & ~write_buffer & (write_beat == 2'd2);
  assign part_enable[3] = write_valid & write_buffer & (write_beat == 2'd0);
  assign part_enable[4] = write_valid & write_buffer & (write_beat == 2'd1);
  assign part_enable[5] = write_valid & write_buffer & (write_beat == 2'd2);

  genvar part;
  generate
    for (part = 0; part < 6; part = part + 1) begin : g_part
      lka_clock_gate u_gate (
        .clk     (clk),
        .enable  (part_enable[part]),
        .scan_en (scan_en),
        .gclk    (gclk_part[part])
      );
    end
  endgenerate

  lka_clock_gate u_gate_broadcast (
    .clk     (clk),
    .enable  (broadcast_valid),
    .scan_en (scan_en),
    .gclk    (gclk_broadcast)
  );

  always @(posedge gclk_part[0]) begin
    upper0 <= write_data;
  end

  always @(posedge gclk_part[1]) begin
    lower0 <= write_data;
  end

  always @(posedge gclk_part[2]) begin
    border0 <= write_data[127:0];
  end

  always @(posedge gclk_part[3]) begin
    upper1 <= write_data;
  end

  always @(posedge gclk_part[4]) begin
    lower1 <= write_data;
  end

  always @(posedge gclk_part[5]) begin
    border1 <= write_data[127:0];
  end

  // Broadcast one row a cycle to every lane
  wire [511:0] block0 = {lower0, upper0};
  wire [511:0] block1 = {lower1, upper1};

  always @(posedge gclk_broadcast) begin
    if (broadcast_buffer) begin
      current_row <= block1[64*broadcast_row +: 64];
    end else begin
      current_row <= block0[64*broadcast_row +: 64];
    end
  end

  assign neighbours0 = border0;
  assign neighbours1 = border1;

endmodule
