// Window crossbar

module lka_crossbar #(
  parameter LANES = 8,
  parameter PATHS = 4
) (
  input  wire                 clk,
  input  wire                 scan_en,

  input  wire [767:0]         read_data,

  input  wire [PATHS-1:0]     select_valid,
  input  wire [PATHS*3-1:0]   select_bank,

  input  wire [PATHS*3-1:0]   path_offset,
  input  wire [LANES/2-1:0]   pair_valid,
  input  wire [LANES-1:0]     pair_source,
  input  wire [63:0]          intra_even,
  input  wire [63:0]          intra_odd,
  input  wire [63:0]          bi_row0,
  input  wire [63:0]          bi_row1,

  output wire [255:0]         path_rows,
  output wire [LANES*64-1:0]  lane_rows
);

  localparam PAIRS = LANES / 2;

  // Lane pair source codes
  localparam [1:0] SOURCE_INTRA  = 2'd1;
  localparam [1:0] SOURCE_BI     = 2'd2;

  wire [PATHS*64-1:0] left_rows;
  wire [PATHS*64-1:0] right_rows;

  genvar path;
  generate
    for (path = 0; path < PATHS; path = path + 1) begin : g_path
      // Bank select, registered after the run from the macro row
      wire        gclk_word;
      reg [127:0] word;
      wire [2:0]  bank = select_bank[3*path +: 3];

      lka_clock_gate u_gate_word (
        .clk     (clk),
        .enable  (select_valid[path]),
        .scan_en (scan_en),
        .gclk    (gclk_word)
      );

      // Keep the byte offset with the word, a copy for each lane, to spread the select load
      reg [2:0] left_offset;
      reg [2:0] right_offset;

      always @(posedge gclk_word) begin
        left_offset <= path_offset[3*path +: 3];
        right_offset <= path_offset[3*path +: 3];
        case (bank)
          3'd0:    word <= read_data[127:0];
          3'd1:    word <= read_data[255:128];
          3'd2:    word <= read_data[383:256];
          3'd3:    word <= read_data[511:384];
          3'd4:    word <= read_data[639:512];
          default: word <= read_data[767:640];
        endcase
      end

      // Byte select of the left and right candidate rows
      assign left_rows[64*path +: 64] = word[8*left_offset +: 64];
      assign right_rows[64*path +: 64] = word[8*right_offset + 8 +: 64];
    end
  endgenerate

  assign path_rows = left_rows[255:0];

  genvar pair;
  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
      // Lane-side registers
      wire       gclk_rows;
      reg [63:0] even_row;
      reg [63:0] odd_row;
      reg [1:0]  source;

      // Take the source a cycle ahead, like the offsets
      always @(posedge clk) begin
        source <= pair_source[2*pair +: 2];
      end

      lka_clock_gate u_gate_rows (
        .clk     (clk),
        .enable  (pair_valid[pair]),
        .scan_en (scan_en),
        .gclk    (gclk_rows)
      );

      always @(posedge gclk_rows) begin
        if (source == SOURCE_INTRA) begin
          even_row <= intra_even;
          odd_row <= intra_odd;
        end else if ((pair == 0) && (source == SOURCE_BI)) begin
          even_row <= bi_row0;
          odd_row <= bi_row1;
        end else begin
          even_row <= left_rows[64*pair +: 64];
          odd_row <= right_rows[64*pair +: 64];
        end
      end

      assign lane_rows[128*pair +: 64] = even_row;
      assign lane_rows[128*pair + 64 +: 64] = odd_row;
    end
  endgenerate

endmodule
