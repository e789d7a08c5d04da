// Vector store

module lka_vector_store (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        write,
  input  wire [9:0]  write_column,
  input  wire [59:0] write_data,

  input  wire        read,
  input  wire [9:0]  column_above,
  input  wire [9:0]  column_far,
  output wire [59:0] data_above,
  output wire [59:0] data_far
);

  // Port registers, one bank per block column modulo 4
  reg  [3:0]  port_ce;
  reg  [3:0]  port_we;
  reg  [31:0] port_address;
  reg  [59:0] port_data;
  reg  [1:0]  bank_above;
  reg  [1:0]  bank_far;
  integer     bank;

  wire [3:0] write_hit = write ? (4'd1 << write_column[1:0]) : 4'd0;
  wire [3:0] above_hit = read ? (4'd1 << column_above[1:0]) : 4'd0;
  wire [3:0] far_hit = read ? (4'd1 << column_far[1:0]) : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 4'd0;
      port_we <= 4'd0;
    end else begin
      port_ce <= write_hit | above_hit | far_hit;
      port_we <= write_hit;
    end
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (write_hit[bank]) begin
        port_address[8*bank +: 8] <= write_column[9:2];
      end else if (above_hit[bank]) begin
        port_address[8*bank +: 8] <= column_above[9:2];
      end else begin
        port_address[8*bank +: 8] <= column_far[9:2];
      end
    end
    if (write) begin
      port_data <= write_data;
    end
    if (read) begin
      bank_above <= column_above[1:0];
      bank_far <= column_far[1:0];
    end
  end

  // Macros
  wire [255:0] bank_read;

  lka_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (port_ce[0]),
    .we    (port_we[0]),
    .addr  (port_address[7:0]),
    .wdata ({4'd0, port_data}),
    .rdata (bank_read[63:0])
  );

  lka_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (port_ce[1]),
    .we    (port_we[1]),
    .addr  (port_address[15:8]),
    .wdata ({4'd0, port_data}),
    .rdata (bank_read[127:64])
  );

  lka_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (port_ce[2]),
    .we    (port_we[2]),
    .addr  (port_address[23:16]),
    .wdata ({4'd0, port_data}),
    .rdata (bank_read[191:128])
  );

  lka_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (port_ce[3]),
    .we    (port_we[3]),
    .addr  (port_address[31:24]),
    .wdata ({4'd0, port_data}),
    .rdata (bank_read[255:192])
  );

  assign data_above = bank_read[64*bank_above +: 60];
  assign data_far = bank_read[64*bank_far +: 60];

  // Enable the checks after the first reset
  // What they read is unknown until then. Nothing else reads the flag.
  reg reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Never a write and a read, or two reads, in one bank in one cycle
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((write_hit & (above_hit | far_hit)) == 4'd0);
      assert (!read || (column_above[1:0] != column_far[1:0]));
    end
  end

endmodule
