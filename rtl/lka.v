// Lookahead engine

module lka #(
  parameter LANES = 8
) (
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

  // Reset synchronisers
  wire core_rst_n;
  wire bus_rst_n;

  lka_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (core_rst_n)
  );

  lka_reset_sync u_bus_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .rst_n_out (bus_rst_n)
  );

  // Front to back
  wire         front_tready;
  wire [9:0]   act_width_m1;
  wire [8:0]   act_height_m1;
  wire [7:0]   act_lambda;
  wire [15:0]  act_ratio;
  wire         frame_start_ok;
  wire         block_start_ok;
  wire         frame_start;
  wire         frame_first;
  wire         frame_active;
  wire         blk_valid;
  wire         blk_last;
  wire [191:0] blk_costs;
  wire [59:0]  blk_vectors;
  wire         stream_error;

  lka_front #(
    .LANES (LANES)
  ) u_front (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .win_tdata      (win_tdata),
    .win_tvalid     (win_tvalid),
    .win_tready     (front_tready),
    .win_tlast      (win_tlast),
    .win_tuser      (win_tuser),
    .act_width_m1   (act_width_m1),
    .act_height_m1  (act_height_m1),
    .act_lambda     (act_lambda),
    .frame_start_ok (frame_start_ok),
    .block_start_ok (block_start_ok),
    .frame_start    (frame_start),
    .frame_first    (frame_first),
    .frame_active   (frame_active),
    .blk_valid      (blk_valid),
    .blk_last       (blk_last),
    .blk_costs      (blk_costs),
    .blk_vectors    (blk_vectors),
    .stream_error   (stream_error)
  );

  // Cost unit, search and records
  wire         frame_request;
  wire         frame_taken;
  wire [15:0]  frame_number;
  wire         frame_cut;
  wire         frame_is_first;
  wire [287:0] frame_sums;
  wire         frame_written;
  wire [15:0]  slot_valid;
  wire [3:0]   slot_head;
  wire [4:0]   slot_count;
  wire         frame_stored;
  wire         commit_valid;
  wire [15:0]  commit_mask;
  wire         view_read;
  wire [7:0]   view_addr;
  wire [31:0]  matrix_rdata;
  wire         frame_finished;
  wire         flush_start;
  wire         flush_finished;
  wire         decision_request;
  wire         decision_taken;
  wire [2:0]   decision_length;
  wire         decision_intra;
  wire         decision_flush;
  wire [15:0]  decision_frame;
  wire [35:0]  decision_cost;
  wire [3:0]   decision_bcount;
  wire         decision_written;
  wire         ctx_valid;
  wire         ctx_write;
  wire [9:0]   ctx_addr;
  wire [31:0]  ctx_wdata;
  wire         ctx_done;
  wire [31:0]  ctx_rdata;

  lka_cost_unit u_cost_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_start    (frame_start),
    .frame_first    (frame_first),
    .blk_valid      (blk_valid),
    .blk_last       (blk_last),
    .blk_costs      (blk_costs),
    .act_ratio      (act_ratio),
    .frame_request  (frame_request),
    .frame_taken    (frame_taken),
    .frame_number   (frame_number),
    .frame_cut      (frame_cut),
    .frame_is_first (frame_is_first),
    .frame_sums     (frame_sums),
    .slot_valid     (slot_valid),
    .slot_head      (slot_head),
    .slot_count     (slot_count),
    .frame_stored   (frame_stored),
    .commit_valid   (commit_valid),
    .commit_length  (decision_length),
    .commit_mask    (commit_mask),
    .view_read      (view_read),
    .view_addr      (view_addr),
    .matrix_rdata   (matrix_rdata),
    .ctx_valid      (ctx_valid),
    .ctx_write      (ctx_write),
    .ctx_addr       (ctx_addr),
    .ctx_wdata      (ctx_wdata),
    .ctx_done       (ctx_done),
    .ctx_rdata      (ctx_rdata)
  );

  lka_viterbi u_viterbi (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_stored     (frame_stored),
    .flush_start      (flush_start),
    .frame_finished   (frame_finished),
    .flush_finished   (flush_finished),
    .slot_valid       (slot_valid),
    .slot_head        (slot_head),
    .slot_count       (slot_count),
    .view_read        (view_read),
    .view_addr        (view_addr),
    .matrix_rdata     (matrix_rdata),
    .decision_request (decision_request),
    .decision_taken   (decision_taken),
    .decision_length  (decision_length),
    .decision_intra   (decision_intra),
    .decision_flush   (decision_flush),
    .decision_frame   (decision_frame),
    .decision_cost    (decision_cost),
    .decision_bcount  (decision_bcount),
    .commit_valid     (commit_valid),
    .commit_mask      (commit_mask)
  );

  wire result_tvalid;

  lka_result_output u_result_output (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .blk_valid        (blk_valid),
    .blk_costs        (blk_costs),
    .blk_vectors      (blk_vectors),
    .block_start_ok   (block_start_ok),
    .frame_request    (frame_request),
    .frame_taken      (frame_taken),
    .frame_number     (frame_number),
    .frame_cut        (frame_cut),
    .frame_is_first   (frame_is_first),
    .frame_sums       (frame_sums),
    .frame_written    (frame_written),
    .decision_request (decision_request),
    .decision_taken   (decision_taken),
    .decision_length  (decision_length),
    .decision_intra   (decision_intra),
    .decision_flush   (decision_flush),
    .decision_frame   (decision_frame),
    .decision_cost    (decision_cost),
    .decision_bcount  (decision_bcount),
    .decision_written (decision_written),
    .res_tdata        (res_tdata),
    .res_tvalid       (result_tvalid),
    .res_tready       (res_tready),
    .res_tlast        (res_tlast),
    .res_tuser        (res_tuser)
  );

  // Crossings between the bus and the core
  wire         cfg_request;
  wire [9:0]   cfg_width_m1;
  wire [8:0]   cfg_height_m1;
  wire [7:0]   cfg_lambda;
  wire [15:0]  cfg_ratio;
  wire         cfg_flush;
  wire         cfg_ack;
  wire         bus_reset_flag;
  wire         core_reset_flag;
  wire         core_idle;
  wire         event_request;
  wire [3:0]   event_causes;
  wire         event_ack;
  wire         ctx_request;
  wire         ctx_request_write;
  wire [9:0]   ctx_request_addr;
  wire [31:0]  ctx_request_wdata;
  wire         ctx_ack;
  wire         ctx_refused;
  wire [31:0]  ctx_answer;

  lka_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_request       (cfg_request),
    .cfg_width_m1      (cfg_width_m1),
    .cfg_height_m1     (cfg_height_m1),
    .cfg_lambda        (cfg_lambda),
    .cfg_ratio         (cfg_ratio),
    .cfg_flush         (cfg_flush),
    .cfg_ack           (cfg_ack),
    .bus_reset_flag    (bus_reset_flag),
    .core_reset_flag   (core_reset_flag),
    .core_idle         (core_idle),
    .event_request     (event_request),
    .event_causes      (event_causes),
    .event_ack         (event_ack),
    .ctx_request       (ctx_request),
    .ctx_request_write (ctx_request_write),
    .ctx_request_addr  (ctx_request_addr),
    .ctx_request_wdata (ctx_request_wdata),
    .ctx_ack           (ctx_ack),
    .ctx_refused       (ctx_refused),
    .ctx_answer        (ctx_answer),
    .act_width_m1      (act_width_m1),
    .act_height_m1     (act_height_m1),
    .act_lambda        (act_lambda),
    .act_ratio         (act_ratio),
    .frame_start       (frame_start),
    .frame_active      (frame_active),
    .frame_start_ok    (frame_start_ok),
    .frame_finished    (frame_finished),
    .flush_start       (flush_start),
    .flush_finished    (flush_finished),
    .frame_written     (frame_written),
    .decision_written  (decision_written),
    .stream_error      (stream_error),
    .ctx_valid         (ctx_valid),
    .ctx_write         (ctx_write),
    .ctx_addr          (ctx_addr),
    .ctx_wdata         (ctx_wdata),
    .ctx_done          (ctx_done),
    .ctx_rdata         (ctx_rdata)
  );

  wire bus_ready;
  wire bus_reset_wait;
  wire bus_resp;
  wire bus_irq;

  lka_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .bus_rst_n         (bus_rst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .bus_ready         (bus_ready),
    .bus_reset_wait    (bus_reset_wait),
    .hrdata            (hrdata),
    .hresp             (bus_resp),
    .irq               (bus_irq),
    .cfg_request       (cfg_request),
    .cfg_width_m1      (cfg_width_m1),
    .cfg_height_m1     (cfg_height_m1),
    .cfg_lambda        (cfg_lambda),
    .cfg_ratio         (cfg_ratio),
    .cfg_flush         (cfg_flush),
    .cfg_ack           (cfg_ack),
    .bus_reset_flag    (bus_reset_flag),
    .core_reset_flag   (core_reset_flag),
    .core_idle         (core_idle),
    .event_request     (event_request),
    .event_causes      (event_causes),
    .event_ack         (event_ack),
    .ctx_request       (ctx_request),
    .ctx_request_write (ctx_request_write),
    .ctx_request_addr  (ctx_request_addr),
    .ctx_request_wdata (ctx_request_wdata),
    .ctx_ack           (ctx_ack),
    .ctx_refused       (ctx_refused),
    .ctx_answer        (ctx_answer)
  );

  // Gate the stream handshakes by the asynchronously asserted core reset
  assign win_tready = front_tready & core_rst_n;
  assign res_tvalid = result_tvalid & core_rst_n;

  // Hold the bus ready in reset
  // A transfer captured in the two cycles after hresetn rises is held with
  // wait states, so the synchronised reset alone must not force hreadyout.
  assign hreadyout = bus_ready | ~(bus_rst_n | bus_reset_wait);
  assign hresp     = bus_resp & bus_rst_n;
  assign irq       = bus_irq & bus_rst_n;

  // Leave the scan chains to the layout
  assign scan_out = 24'd0;

endmodule
