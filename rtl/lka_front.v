// Engine front

module lka_front #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [255:0] win_tdata,
  input  wire         win_tvalid,
  output wire         win_tready,
  input  wire         win_tlast,
  input  wire         win_tuser,

  input  wire [9:0]   act_width_m1,
  input  wire [8:0]   act_height_m1,
  input  wire [7:0]   act_lambda,
  input  wire         frame_start_ok,
  input  wire         block_start_ok,

  output wire         frame_start,
  output wire         frame_first,
  output wire         frame_active,
  output wire         blk_valid,
  output wire         blk_last,
  output wire [191:0] blk_costs,
  output wire [59:0]  blk_vectors,
  output wire         stream_error
);

  localparam PAIRS = LANES / 2;
  localparam PATHS = (PAIRS > 4) ? PAIRS : 4;

  // Ingest to banks and search control
  wire         frame_accept;
  wire         engine_idle;
  wire         reads_idle;
  wire         block_start;
  wire [14:0]  role_bank;
  wire [2:0]   spare_bank;
  wire         preload_valid;
  wire [2:0]   preload_role;
  wire [1:0]   write_valid;
  wire [5:0]   write_bank;
  wire [15:0]  write_address;
  wire [255:0] write_data;
  wire         write_hold;
  wire [5:0]   write_room;
  wire         writes_idle;
  wire         block_write_valid;
  wire [1:0]   block_write_beat;
  wire         block_write_buffer;
  wire [255:0] block_write_data;
  wire         block_ready;
  wire [9:0]   block_bx;
  wire [8:0]   block_by;
  wire         block_last;

  // Search control to the datapath
  wire [PATHS-1:0]    read_valid;
  wire [PATHS*3-1:0]  read_bank;
  wire [PATHS*8-1:0]  read_address;
  wire [767:0]        read_data;
  wire [PATHS-1:0]    select_valid;
  wire [PATHS*3-1:0]  select_bank;
  wire [PATHS*3-1:0]  path_offset;
  wire [PAIRS-1:0]    pair_valid;
  wire [LANES-1:0]    pair_source;
  wire                predict_buffer;
  wire [2:0]          predict_row;
  wire                intra_part;
  wire [1:0]          bi_part;
  wire                broadcast_valid;
  wire                broadcast_buffer;
  wire [2:0]          broadcast_row;
  wire [LANES-1:0]    lane_enable;
  wire [2:0]          lane_row;
  wire [LANES*16-1:0] lane_term;
  wire [LANES*19-1:0] lane_total;
  wire [255:0]        path_rows;
  wire [LANES*64-1:0] lane_rows;
  wire [63:0]         intra_even;
  wire [63:0]         intra_odd;
  wire [63:0]         bi_row0;
  wire [63:0]         bi_row1;
  wire [63:0]         current_row;
  wire [127:0]        neighbours0;
  wire [127:0]        neighbours1;

  // Vector store
  wire        store_read;
  wire [9:0]  store_column_above;
  wire [9:0]  store_column_far;
  wire [59:0] store_data_above;
  wire [59:0] store_data_far;
  wire        store_write;
  wire [9:0]  store_write_column;
  wire [59:0] store_write_data;

  lka_window_ingest u_window_ingest (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .win_tdata          (win_tdata),
    .win_tvalid         (win_tvalid),
    .win_tready         (win_tready),
    .win_tlast          (win_tlast),
    .win_tuser          (win_tuser),
    .act_width_m1       (act_width_m1),
    .act_height_m1      (act_height_m1),
    .frame_start_ok     (frame_start_ok),
    .engine_idle        (engine_idle),
    .block_start        (block_start),
    .frame_accept       (frame_accept),
    .frame_start        (frame_start),
    .frame_first        (frame_first),
    .stream_error       (stream_error),
    .role_bank          (role_bank),
    .spare_bank         (spare_bank),
    .preload_valid      (preload_valid),
    .preload_role       (preload_role),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_hold         (write_hold),
    .write_room         (write_room),
    .block_write_valid  (block_write_valid),
    .block_write_beat   (block_write_beat),
    .block_write_buffer (block_write_buffer),
    .block_write_data   (block_write_data),
    .block_ready        (block_ready),
    .block_bx           (block_bx),
    .block_by           (block_by),
    .block_last         (block_last)
  );

  lka_window_banks #(
    .PATHS (PATHS)
  ) u_window_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_accept  (frame_accept),
    .preload_valid (preload_valid),
    .preload_role  (preload_role),
    .role_bank     (role_bank),
    .spare_bank    (spare_bank),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_hold    (write_hold),
    .reads_idle    (reads_idle),
    .write_room    (write_room),
    .writes_idle   (writes_idle),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  lka_crossbar #(
    .LANES (LANES),
    .PATHS (PATHS)
  ) u_crossbar (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_data    (read_data),
    .select_valid (select_valid),
    .select_bank  (select_bank),
    .path_offset  (path_offset),
    .pair_valid   (pair_valid),
    .pair_source  (pair_source),
    .intra_even   (intra_even),
    .intra_odd    (intra_odd),
    .bi_row0      (bi_row0),
    .bi_row1      (bi_row1),
    .path_rows    (path_rows),
    .lane_rows    (lane_rows)
  );

  lka_current_block u_current_block (
    .clk              (clk),
    .scan_en          (scan_en),
    .write_valid      (block_write_valid),
    .write_buffer     (block_write_buffer),
    .write_beat       (block_write_beat),
    .write_data       (block_write_data),
    .broadcast_valid  (broadcast_valid),
    .broadcast_buffer (broadcast_buffer),
    .broadcast_row    (broadcast_row),
    .current_row      (current_row),
    .neighbours0      (neighbours0),
    .neighbours1      (neighbours1)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      lka_satd_lane u_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .enable        (lane_enable[lane]),
        .current_row   (current_row),
        .predicted_row (lane_rows[64*lane +: 64]),
        .row           (lane_row),
        .term          (lane_term[16*lane +: 16]),
        .total         (lane_total[19*lane +: 19])
      );
    end
  endgenerate

  lka_prediction u_prediction (
    .clk         (clk),
    .neighbours0 (neighbours0),
    .neighbours1 (neighbours1),
    .buffer      (predict_buffer),
    .row         (predict_row),
    .intra_part  (intra_part),
    .bi_part     (bi_part),
    .path_rows   (path_rows),
    .intra_even  (intra_even),
    .intra_odd   (intra_odd),
    .bi_row0     (bi_row0),
    .bi_row1     (bi_row1)
  );

  lka_search_control #(
    .LANES (LANES),
    .PATHS (PATHS)
  ) u_search_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .act_width_m1       (act_width_m1),
    .act_lambda         (act_lambda),
    .block_start_ok     (block_start_ok),
    .frame_active       (frame_active),
    .engine_idle        (engine_idle),
    .block_ready        (block_ready),
    .block_bx           (block_bx),
    .block_by           (block_by),
    .block_last         (block_last),
    .block_start        (block_start),
    .writes_idle        (writes_idle),
    .reads_idle         (reads_idle),
    .role_bank          (role_bank),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .select_valid       (select_valid),
    .select_bank        (select_bank),
    .path_offset        (path_offset),
    .pair_valid         (pair_valid),
    .pair_source        (pair_source),
    .predict_buffer     (predict_buffer),
    .predict_row        (predict_row),
    .intra_part         (intra_part),
    .bi_part            (bi_part),
    .broadcast_valid    (broadcast_valid),
    .broadcast_buffer   (broadcast_buffer),
    .broadcast_row      (broadcast_row),
    .lane_enable        (lane_enable),
    .lane_row           (lane_row),
    .lane_term          (lane_term),
    .lane_total         (lane_total),
    .store_read         (store_read),
    .store_column_above (store_column_above),
    .store_column_far   (store_column_far),
    .store_data_above   (store_data_above),
    .store_data_far     (store_data_far),
    .store_write        (store_write),
    .store_write_column (store_write_column),
    .store_write_data   (store_write_data),
    .blk_valid          (blk_valid),
    .blk_last           (blk_last),
    .blk_costs          (blk_costs),
    .blk_vectors        (blk_vectors)
  );

  lka_vector_store u_vector_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (store_write),
    .write_column (store_write_column),
    .write_data   (store_write_data),
    .read         (store_read),
    .column_above (store_column_above),
    .column_far   (store_column_far),
    .data_above   (store_data_above),
    .data_far     (store_data_far)
  );

endmodule
