// Intra and bi prediction

module lka_prediction (
  input  wire         clk,

  input  wire [127:0] neighbours0,
  input  wire [127:0] neighbours1,

  input  wire         buffer,
  input  wire [2:0]   row,
  input  wire         intra_part,
  input  wire [1:0]   bi_part,
  input  wire [255:0] path_rows,

  output wire [63:0]  intra_even,
  output wire [63:0]  intra_odd,
  output wire [63:0]  bi_row0,
  output wire [63:0]  bi_row1
);

  // DC value of each buffer, in two register stages
  reg [9:0] quarter0 [0:3];
  reg [9:0] quarter1 [0:3];
  reg [7:0] dc0;
  reg [7:0] dc1;
  integer   part;

  always @(posedge clk) begin
    for (part = 0; part < 4; part = part + 1) begin
      quarter0[part] <= neighbours0[32*part +: 8] + neighbours0[32*part + 8 +: 8] + neighbours0[32*part + 16 +: 8] + neighbours0[32*part + 24 +: 8];
      quarter1[part] <= neighbours1[32*part +: 8] + neighbours1[32*part + 8 +: 8] + neighbours1[32*part + 16 +: 8] + neighbours1[32*part + 24 +: 8];
    end
  end

  wire [11:0] total0 = quarter0[0] + quarter0[1] + quarter0[2] + quarter0[3] + 12'd8;
  wire [11:0] total1 = quarter1[0] + quarter1[1] + quarter1[2] + quarter1[3] + 12'd8;

  always @(posedge clk) begin
    dc0 <= total0[11:4];
    dc1 <= total1[11:4];
  end

  // Take the controls a cycle ahead, a local copy to spread the select load
  reg       buffer_select;
  reg [2:0] row_select;
  reg       intra_select;
  reg [1:0] bi_select;

  always @(posedge clk) begin
    buffer_select <= buffer;
    row_select <= row;
    intra_select <= intra_part;
    bi_select <= bi_part;
  end

  // Intra rows: DC and horizontal in part 0, vertical in part 1
  wire [127:0] neighbours = buffer_select ? neighbours1 : neighbours0;
  wire [7:0]   dc = buffer_select ? dc1 : dc0;
  wire [63:0]  top = neighbours[63:0];
  wire [7:0]   left = neighbours[64 + 8*row_select +: 8];

  assign intra_even = intra_select ? top : {8{dc}};
  assign intra_odd = intra_select ? top : {8{left}};

  // Rounded averages of two reference rows
  function [63:0] average;
    input [63:0] first;
    input [63:0] second;
    integer      pixel;
    reg   [8:0]  sum;
    begin
      for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
        sum = first[8*pixel +: 8] + second[8*pixel +: 8] + 9'd1;
        average[8*pixel +: 8] = sum[8:1];
      end
    end
  endfunction

  wire [63:0] path0 = path_rows[63:0];
  wire [63:0] path1 = path_rows[127:64];
  wire [63:0] path2 = path_rows[191:128];
  wire [63:0] path3 = path_rows[255:192];

  // Lane 0 averages paths 0 and 1 in every part, lane 1 pairs 0 and 2, 2 and 3, then 2 and 1
  wire [63:0] second_first = (bi_select == 2'd0) ? path0 : path2;
  wire [63:0] second_other = (bi_select == 2'd0) ? path2 : ((bi_select == 2'd1) ? path3 : path1);

  assign bi_row0 = average(path0, path1);
  assign bi_row1 = average(second_first, second_other);

endmodule
