// Window banks

module lka_window_banks #(
  parameter PATHS = 4,
  parameter WRITE_DEPTH = 6
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  input  wire               frame_accept,
  input  wire               preload_valid,
  input  wire [2:0]         preload_role,
  output reg  [14:0]        role_bank,
  output reg  [2:0]         spare_bank,

  input  wire [1:0]         write_valid,
  input  wire [5:0]         write_bank,
  input  wire [15:0]        write_address,
  input  wire [255:0]       write_data,
  input  wire               write_hold,
  input  wire               reads_idle,
  output wire [5:0]         write_room,
  output wire               writes_idle,

  input  wire [PATHS-1:0]   read_valid,
  input  wire [PATHS*3-1:0] read_bank,
  input  wire [PATHS*8-1:0] read_address,
  output wire [767:0]       read_data
);

  // Role map
  // A preloaded window swaps banks with its role at the frame start, and the
  // role's old bank becomes the spare.
  integer role;
  wire [23:0] bank_of_role = {9'd0, role_bank};

  always @(posedge clk) begin
    if (!rst_n) begin
      for (role = 0; role < 5; role = role + 1) begin
        role_bank[3*role +: 3] <= role;
      end
      spare_bank <= 3'd5;
    end else if (frame_accept & preload_valid) begin
      for (role = 0; role < 5; role = role + 1) begin
        if (preload_role == role) begin
          role_bank[3*role +: 3] <= spare_bank;
        end
      end
      spare_bank <= bank_of_role[3*preload_role +: 3];
    end
  end

  wire [5:0]   bank_empty;
  wire [5:0]   bank_ce;
  wire [5:0]   bank_we;
  wire [47:0]  bank_address;
  wire [767:0] bank_data;
  wire [767:0] bank_read;

  assign writes_idle = &bank_empty;

  // Enable the checks after the first reset
  // What they read is unknown until then. Nothing else reads the flag.
  reg reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 6; bank = bank + 1) begin : g_bank
      // Write buffer
      wire [137*WRITE_DEPTH-1:0] entries;
      reg  [2:0]   entry_write;
      reg  [2:0]   entry_read;
      reg  [3:0]   entry_count;

      wire take0 = write_valid[0] & (write_bank[2:0] == bank);
      wire take1 = write_valid[1] & (write_bank[5:3] == bank);
      wire push = take0 | take1;
      wire [136:0] push_entry = take1 ? {write_hold, write_address[15:8], write_data[255:128]} : {write_hold, write_address[7:0], write_data[127:0]};

      // Read request of this bank
      reg       read_hit;
      reg [7:0] read_at;
      integer   path;

      always @(*) begin
        read_hit = 1'b0;
        read_at = 8'd0;
        for (path = 0; path < PATHS; path = path + 1) begin
          if (read_valid[path] & (read_bank[3*path +: 3] == bank)) begin
            read_hit = 1'b1;
            read_at = read_at | read_address[8*path +: 8];
          end
        end
      end

      // Reads go first and a write takes a cycle the bank is not read
      reg  [136:0] head_entry;
      integer      place;

      always @(*) begin
        head_entry = 137'd0;
        for (place = 0; place < WRITE_DEPTH; place = place + 1) begin
          if (entry_read == place) begin
            head_entry = entries[137*place +: 137];
          end
        end
      end

      wire         pop = ~read_hit & (entry_count != 4'd0) & (~head_entry[136] | reads_idle);

      // Count the request in flight from the ingest as taken
      assign write_room[bank] = (entry_count + {3'd0, push} < WRITE_DEPTH);
      assign bank_empty[bank] = (entry_count == 4'd0);

      wire gclk_port;

      lka_clock_gate u_gate_port (
        .clk     (clk),
        .enable  (read_hit | pop),
        .scan_en (scan_en),
        .gclk    (gclk_port)
      );

      // One clock gate per entry, in place of a load enable on every bit
      genvar place_gate;
      for (place_gate = 0; place_gate < WRITE_DEPTH; place_gate = place_gate + 1) begin : g_entry
        wire        gclk_entry;
        reg [136:0] entry;

        lka_clock_gate u_gate_entry (
          .clk     (clk),
          .enable  (push & (entry_write == place_gate)),
          .scan_en (scan_en),
          .gclk    (gclk_entry)
        );

        always @(posedge gclk_entry) begin
          entry <= push_entry;
        end

        assign entries[137*place_gate +: 137] = entry;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_write <= 3'd0;
          entry_read <= 3'd0;
          entry_count <= 4'd0;
        end else begin
          entry_count <= entry_count + {3'd0, push} - {3'd0, pop};
          if (push) begin
            entry_write <= (entry_write == WRITE_DEPTH - 1) ? 3'd0 : entry_write + 3'd1;
          end
          if (pop) begin
            entry_read <= (entry_read == WRITE_DEPTH - 1) ? 3'd0 : entry_read + 3'd1;
          end
        end
      end

      // Port registers beside the macro
      reg         port_ce;
      reg         port_we;
      reg [7:0]   port_address;
      reg [127:0] port_data;
      reg         read_sampled;

      always @(posedge gclk_port) begin
        port_address <= read_hit ? read_at : head_entry[135:128];
        port_data <= head_entry[127:0];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          port_ce <= 1'b0;
          port_we <= 1'b0;
          read_sampled <= 1'b0;
        end else begin
          port_ce <= read_hit | pop;
          port_we <= ~read_hit;
          read_sampled <= port_ce & ~port_we;
        end
      end

      assign bank_ce[bank] = port_ce;
      assign bank_we[bank] = port_we;
      assign bank_address[8*bank +: 8] = port_address;
      assign bank_data[128*bank +: 128] = port_data;

      wire [127:0] macro_data = bank_read[128*bank +: 128];

      // Read register beside the macro
      wire        gclk_read;
      reg [127:0] read_register;

      lka_clock_gate u_gate_read (
        .clk     (clk),
        .enable  (read_sampled),
        .scan_en (scan_en),
        .gclk    (gclk_read)
      );

      always @(posedge gclk_read) begin
        read_register <= macro_data;
      end

      assign read_data[128*bank +: 128] = read_register;

      // One request a cycle from the ingest
      always @(posedge clk) begin
        if (rst_n && reset_seen) begin
          assert (!(take0 & take1));
        end
      end
    end
  endgenerate

  // Macros
  lka_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[7:0]),
    .wdata (bank_data[127:0]),
    .rdata (bank_read[127:0])
  );

  lka_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[15:8]),
    .wdata (bank_data[255:128]),
    .rdata (bank_read[255:128])
  );

  lka_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[23:16]),
    .wdata (bank_data[383:256]),
    .rdata (bank_read[383:256])
  );

  lka_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[31:24]),
    .wdata (bank_data[511:384]),
    .rdata (bank_read[511:384])
  );

  lka_sram_256x128 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_address[39:32]),
    .wdata (bank_data[639:512]),
    .rdata (bank_read[639:512])
  );

  lka_sram_256x128 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_address[47:40]),
    .wdata (bank_data[767:640]),
    .rdata (bank_read[767:640])
  );

  // One reader a bank
  integer first;
  integer second;

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (first = 0; first < PATHS; first = first + 1) begin
        for (second = first + 1; second < PATHS; second = second + 1) begin
          assert (!(read_valid[first] & read_valid[second] & (read_bank[3*first +: 3] == read_bank[3*second +: 3])));
        end
      end
    end
  end

endmodule
