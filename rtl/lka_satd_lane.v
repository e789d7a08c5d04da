// SATD lane

module lka_satd_lane (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,

  input  wire [63:0] current_row,
  input  wire [63:0] predicted_row,
  input  wire [2:0]  row,
  input  wire [15:0] term,

  output reg  [18:0] total
);

  wire gclk;

  lka_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Difference
  reg signed [8:0] difference [0:7];
  reg        [2:0] row_difference;
  integer          column;

  always @(posedge gclk) begin
    for (column = 0; column < 8; column = column + 1) begin
      difference[column] <= $signed({1'b0, current_row[8*column +: 8]}) - $signed({1'b0, predicted_row[8*column +: 8]});
    end
    row_difference <= row;
  end

  // Row Hadamard, first butterfly
  reg signed [9:0] butterfly [0:7];
  reg        [2:0] row_butterfly;
  integer          half;

  always @(posedge gclk) begin
    for (half = 0; half < 2; half = half + 1) begin
      butterfly[4*half]     <= difference[4*half] + difference[4*half + 1];
      butterfly[4*half + 1] <= difference[4*half] - difference[4*half + 1];
      butterfly[4*half + 2] <= difference[4*half + 2] + difference[4*half + 3];
      butterfly[4*half + 3] <= difference[4*half + 2] - difference[4*half + 3];
    end
    row_butterfly <= row_difference;
  end

  // Row Hadamard, second butterfly
  // The accumulator controls are decoded here, a stage ahead, with one copy per
  // column so that no control drives more than 52 accumulator bits.
  reg signed [10:0] transformed [0:7];
  reg        [2:0]  row_transformed;
  reg        [7:0]  restart;
  reg        [3:0]  subtract [0:7];

  always @(posedge gclk) begin
    for (half = 0; half < 2; half = half + 1) begin
      transformed[4*half]     <= butterfly[4*half] + butterfly[4*half + 2];
      transformed[4*half + 1] <= butterfly[4*half + 1] + butterfly[4*half + 3];
      transformed[4*half + 2] <= butterfly[4*half] - butterfly[4*half + 2];
      transformed[4*half + 3] <= butterfly[4*half + 1] - butterfly[4*half + 3];
    end
    row_transformed <= row_butterfly;
    for (column = 0; column < 8; column = column + 1) begin
      restart[column] <= (row_butterfly[1:0] == 2'd0);
      case (row_butterfly[1:0])
        2'd0:    subtract[column] <= 4'b0000;
        2'd1:    subtract[column] <= 4'b1010;
        2'd2:    subtract[column] <= 4'b1100;
        default: subtract[column] <= 4'b0110;
      endcase
    end
  end

  // Column Hadamard, accumulated over the four rows of a quadrant
  // Coefficient k of a column takes row r with the sign of Hadamard row k at r.
  reg signed [12:0] coefficient [0:31];
  reg        [2:0]  row_coefficient;
  integer           output_row;

  always @(posedge gclk) begin
    for (output_row = 0; output_row < 4; output_row = output_row + 1) begin
      for (column = 0; column < 8; column = column + 1) begin
        if (restart[column]) begin
          coefficient[8*output_row + column] <= transformed[column];
        end else if (subtract[column][output_row]) begin
          coefficient[8*output_row + column] <= coefficient[8*output_row + column] - transformed[column];
        end else begin
          coefficient[8*output_row + column] <= coefficient[8*output_row + column] + transformed[column];
        end
      end
    end
    row_coefficient <= row_transformed;
  end

  // Sum stages, each on its own clock gate in place of load enables
  wire       quadrant_done = (row_coefficient[1:0] == 2'd3);
  reg        pair_valid;
  reg        pair_lower;
  reg        group_valid;
  reg        group_lower;
  reg        upper_valid;
  reg        lower_valid;
  wire [5:0] stage_enable;
  wire [5:0] gclk_stage;

  assign stage_enable[0] = quadrant_done;
  assign stage_enable[1] = pair_valid;
  assign stage_enable[2] = group_valid & ~group_lower;
  assign stage_enable[3] = upper_valid;
  assign stage_enable[4] = group_valid & group_lower;
  assign stage_enable[5] = lower_valid;

  genvar stage;
  generate
    for (stage = 0; stage < 6; stage = stage + 1) begin : g_stage
      lka_clock_gate u_gate (
        .clk     (gclk),
        .enable  (stage_enable[stage]),
        .scan_en (scan_en),
        .gclk    (gclk_stage[stage])
      );
    end
  endgenerate

  always @(posedge gclk) begin
    pair_valid <= quadrant_done;
    pair_lower <= row_coefficient[2];
    group_valid <= pair_valid;
    group_lower <= pair_lower;
    upper_valid <= group_valid & ~group_lower;
    lower_valid <= group_valid & group_lower;
  end

  // Absolute sums of coefficient pairs
  // The magnitude is taken as the ones' complement, and the sign bits are added back as carries.
  reg [12:0] pair_sum [0:15];
  integer    pair;

  function [12:0] absolute_pair;
    input signed [12:0] first;
    input signed [12:0] second;
    reg   [11:0] first_magnitude;
    reg   [11:0] second_magnitude;
    begin
      first_magnitude = first[11:0] ^ {12{first[12]}};
      second_magnitude = second[11:0] ^ {12{second[12]}};
      absolute_pair = first_magnitude + second_magnitude + {first[12] & second[12], first[12] ^ second[12]};
    end
  endfunction

  always @(posedge gclk_stage[0]) begin
    for (pair = 0; pair < 16; pair = pair + 1) begin
      pair_sum[pair] <= absolute_pair(coefficient[2*pair], coefficient[2*pair + 1]);
    end
  end

  // Sums of four pairs
  reg [14:0] group_sum [0:3];
  integer    group;

  always @(posedge gclk_stage[1]) begin
    for (group = 0; group < 4; group = group + 1) begin
      group_sum[group] <= pair_sum[4*group] + pair_sum[4*group + 1] + pair_sum[4*group + 2] + pair_sum[4*group + 3];
    end
  end

  // Upper half with twice the vector term
  // Adding 2 * term before the final shift gives (satd >> 1) + term exactly.
  reg [16:0] upper_sum;
  reg [17:0] upper_with_term;

  always @(posedge gclk_stage[2]) begin
    upper_sum <= group_sum[0] + group_sum[1] + group_sum[2] + group_sum[3];
  end

  always @(posedge gclk_stage[3]) begin
    upper_with_term <= upper_sum + {term, 1'b0};
  end

  // Lower half and total
  reg [15:0] lower_first;
  reg [18:0] lower_second;

  always @(posedge gclk_stage[4]) begin
    lower_first <= group_sum[0] + group_sum[1];
    lower_second <= group_sum[2] + group_sum[3] + upper_with_term;
  end

  always @(posedge gclk_stage[5]) begin
    total <= lower_first + lower_second;
  end

endmodule
