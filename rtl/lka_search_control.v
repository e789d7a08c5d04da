// Search control

module lka_search_control #(
  parameter LANES = 8,
  parameter PATHS = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,

  input  wire                 frame_start,
  input  wire [9:0]           act_width_m1,
  input  wire [7:0]           act_lambda,
  input  wire                 block_start_ok,
  output reg                  frame_active,
  output wire                 engine_idle,

  input  wire                 block_ready,
  input  wire [9:0]           block_bx,
  input  wire [8:0]           block_by,
  input  wire                 block_last,
  output wire                 block_start,

  input  wire                 writes_idle,
  output wire                 reads_idle,
  input  wire [14:0]          role_bank,

  output reg  [PATHS-1:0]     read_valid,
  output reg  [PATHS*3-1:0]   read_bank,
  output reg  [PATHS*8-1:0]   read_address,

  output wire [PATHS-1:0]     select_valid,
  output wire [PATHS*3-1:0]   select_bank,
  output wire [PATHS*3-1:0]   path_offset,
  output wire [LANES/2-1:0]   pair_valid,
  output wire [LANES-1:0]     pair_source,
  output wire                 predict_buffer,
  output wire [2:0]           predict_row,
  output wire                 intra_part,
  output wire [1:0]           bi_part,
  output wire                 broadcast_valid,
  output wire                 broadcast_buffer,
  output wire [2:0]           broadcast_row,

  output wire [LANES-1:0]     lane_enable,
  output wire [2:0]           lane_row,
  output wire [LANES*16-1:0]  lane_term,
  input  wire [LANES*19-1:0]  lane_total,

  output reg                  store_read,
  output reg  [9:0]           store_column_above,
  output reg  [9:0]           store_column_far,
  input  wire [59:0]          store_data_above,
  input  wire [59:0]          store_data_far,
  output wire                 store_write,
  output wire [9:0]           store_write_column,
  output wire [59:0]          store_write_data,

  output reg                  blk_valid,
  output reg                  blk_last,
  output wire [191:0]         blk_costs,
  output wire [59:0]          blk_vectors
);

  localparam PAIRS = LANES / 2;

  localparam [1:0] JOB_IDLE   = 2'd0;
  localparam [1:0] JOB_SEARCH = 2'd1;
  localparam [1:0] JOB_INTRA  = 2'd2;
  localparam [1:0] JOB_BI     = 2'd3;

  // Candidate record per lane pair: y, x, parity, pair or part, step, role, type
  localparam RECORD = 22;

  // Vector helpers
  function signed [5:0] vector_x;
    input [11:0] vector;
    begin
      vector_x = vector[5:0];
    end
  endfunction

  function signed [5:0] vector_y;
    input [11:0] vector;
    begin
      vector_y = vector[11:6];
    end
  endfunction

  function [6:0] distance;
    input signed [6:0] first;
    input signed [6:0] second;
    reg   signed [7:0] difference;
    begin
      difference = first - second;
      distance = difference[7] ? -difference : difference;
    end
  endfunction

  function [6:0] vector_term;
    input signed [6:0] x;
    input signed [6:0] y;
    input [11:0]       predictor;
    begin
      vector_term = distance(x, vector_x(predictor)) + distance(y, vector_y(predictor));
    end
  endfunction

  function signed [5:0] median;
    input signed [5:0] a;
    input signed [5:0] b;
    input signed [5:0] c;
    reg   signed [5:0] low;
    reg   signed [5:0] high;
    reg   signed [5:0] middle;
    begin
      low = (a < b) ? a : b;
      high = (a < b) ? b : a;
      middle = (high < c) ? high : c;
      median = (low > middle) ? low : middle;
    end
  endfunction

  function [15:0] saturate;
    input [18:0] total;
    begin
      saturate = (total[18:17] != 2'd0) ? 16'hffff : total[16:1];
    end
  endfunction

  // Left candidate offsets of the pairs of each step, as {y, x}
  function [7:0] pair_offset;
    input [1:0] step;
    input [1:0] pair;
    begin
      case ({step, pair})
        4'h0:    pair_offset = {4'hc, 4'hf};
        4'h1:    pair_offset = {4'h0, 4'hc};
        4'h2:    pair_offset = {4'h0, 4'h0};
        4'h3:    pair_offset = {4'h4, 4'hf};
        4'h4:    pair_offset = {4'he, 4'hf};
        4'h5:    pair_offset = {4'h0, 4'he};
        4'h6:    pair_offset = {4'h0, 4'h1};
        4'h7:    pair_offset = {4'h2, 4'hf};
        4'h8:    pair_offset = {4'hf, 4'hf};
        4'h9:    pair_offset = {4'h0, 4'hf};
        4'ha:    pair_offset = {4'h0, 4'h0};
        default: pair_offset = {4'h1, 4'hf};
      endcase
    end
  endfunction

  // Roles read by the paths of a bi part, bit 3 marking a path in use
  function [3:0] bi_role;
    input [1:0] part;
    input [1:0] path;
    begin
      case ({part, path})
        4'h0:    bi_role = 4'h8;
        4'h1:    bi_role = 4'h9;
        4'h2:    bi_role = 4'ha;
        4'h4:    bi_role = 4'h8;
        4'h5:    bi_role = 4'hc;
        4'h6:    bi_role = 4'h9;
        4'h7:    bi_role = 4'ha;
        4'h8:    bi_role = 4'h9;
        4'h9:    bi_role = 4'hc;
        4'ha:    bi_role = 4'ha;
        default: bi_role = 4'h0;
      endcase
    end
  endfunction

  // Count slots and rows
  reg  [2:0] phase;
  reg        running;
  reg  [5:0] slot;
  reg        parity;
  wire [5:0] last_slot;
  wire [LANES/2*9-1:0] table_jobs;
  reg  [LANES/2*9-1:0] jobs;

  wire slot_end = (phase == 3'd7);
  wire start_now = slot_end & block_ready & writes_idle & block_start_ok & (~running | (slot == last_slot));
  wire following_running = start_now | (running & (slot != last_slot));
  wire [5:0] following_slot = start_now ? 6'd0 : slot + 6'd1;

  // Look up the jobs of the following slot a slot ahead
  lka_schedule_table #(
    .LANES (LANES)
  ) u_schedule_table (
    .slot      (following_slot),
    .jobs      (table_jobs),
    .last_slot (last_slot)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      jobs <= {LANES/2*9{1'b0}};
    end else if (slot_end) begin
      jobs <= following_running ? table_jobs : {LANES/2*9{1'b0}};
    end
  end

  assign block_start = start_now;

  // Block in progress and the block after it
  reg  [9:0] current_bx;
  reg  [8:0] current_by;
  reg  [9:0] parity_bx [0:1];
  reg        parity_last [0:1];
  reg        follow_zero [0:1];
  reg        follow_row_start [0:1];
  reg        store_pending;
  reg        far_inside;
  reg        follow_odd;

  wire       row_end = block_by[0] ? (block_bx == 10'd0) : (block_bx == act_width_m1);
  wire [9:0] follow_bx = row_end ? block_bx : (block_by[0] ? block_bx - 10'd1 : block_bx + 10'd1);
  wire [8:0] follow_by = row_end ? block_by + 9'd1 : block_by;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
      running <= 1'b0;
      slot <= 6'd0;
      parity <= 1'b0;
      store_pending <= 1'b0;
      store_read <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      store_read <= 1'b0;
      if (frame_start) begin
        parity <= 1'b1;
      end
      if (start_now) begin
        running <= 1'b1;
        slot <= 6'd0;
        parity <= ~parity;
        store_pending <= ~block_last & ~row_end & (follow_by != 9'd0);
      end else if (slot_end & running) begin
        if (slot == last_slot) begin
          running <= 1'b0;
        end else begin
          slot <= slot + 6'd1;
        end
      end
      if (running & (slot == 6'd0) & (phase == 3'd1)) begin
        store_read <= store_pending;
      end
    end
  end

  always @(posedge clk) begin
    if (start_now) begin
      current_bx <= block_bx;
      current_by <= block_by;
      parity_bx[~parity] <= block_bx;
      parity_last[~parity] <= block_last;
      follow_zero[~parity] <= (follow_by == 9'd0);
      follow_row_start[~parity] <= row_end;
      store_column_above <= follow_bx;
      follow_odd <= follow_by[0];
    end
  end

  // Far column of the following block, a cycle after the start
  always @(posedge clk) begin
    store_column_far <= follow_odd ? store_column_above - 10'd1 : store_column_above + 10'd1;
    far_inside <= follow_odd ? (store_column_above != 10'd0) : (store_column_above != act_width_m1);
  end

  // Predictor inputs of the following block
  reg [59:0] above [0:1];
  reg [59:0] far [0:1];

  always @(posedge clk) begin
    if (running & (slot == 6'd0) & (phase == 3'd5)) begin
      above[parity] <= store_data_above;
      far[parity] <= far_inside ? store_data_far : 60'd0;
    end
  end

  // Search state per role, flattened by role
  // Padded to eight roles, so that no index runs past the end
  wire [127:0] step_cost_all;
  wire [95:0]  step_vector_all;
  wire [63:0]  step_term_all;
  wire [127:0] best_cost_all;
  wire [95:0]  best_vector_all;
  wire [63:0]  best_term_all;
  wire [191:0] predictor_all;
  wire [23:0]  bank_of_role = {9'd0, role_bank};

  assign step_cost_all[127:80] = 48'd0;
  assign step_vector_all[95:60] = 36'd0;
  assign step_term_all[63:40] = 24'd0;
  assign best_cost_all[127:80] = 48'd0;
  assign best_vector_all[95:60] = 36'd0;
  assign best_term_all[63:40] = 24'd0;
  assign predictor_all[191:120] = 72'd0;

  // Place the candidates of the slot (stage A)
  reg  [PAIRS*RECORD-1:0] candidate;
  reg  [PATHS-1:0]        path_valid;
  reg  [PATHS*3-1:0]      path_role;
  reg  [PATHS*12-1:0]     path_vector;
  wire [PAIRS*12-1:0]     moved_vector;
  wire [8:0]              first_job = jobs[8:0];
  integer                 pair;
  integer                 path;

  // Roles read by the four paths in a bi slot
  wire [3:0]  bi_valid;
  wire [11:0] bi_roles;

  genvar bi_path;
  generate
    for (bi_path = 0; bi_path < 4; bi_path = bi_path + 1) begin : g_bi_path
      wire [3:0] code = bi_role(first_job[8:7], bi_path);

      assign bi_valid[bi_path] = code[3];
      assign bi_roles[3*bi_path +: 3] = code[2:0];
    end
  endgenerate

  genvar lane_pair;
  generate
    for (lane_pair = 0; lane_pair < PAIRS; lane_pair = lane_pair + 1) begin : g_issue
      wire [8:0]        job = jobs[9*lane_pair +: 9];
      wire [11:0]       centre = (job[6:5] == 2'd0) ? predictor_all[24*job[4:2] + 12*parity +: 12] : best_vector_all[12*job[4:2] +: 12];
      wire [7:0]        offset = pair_offset(job[6:5], job[8:7]);
      wire signed [6:0] moved_x = $signed({centre[5], centre[5:0]}) + $signed({{3{offset[3]}}, offset[3:0]});
      wire signed [6:0] moved_y = $signed({centre[11], centre[11:6]}) + $signed({{3{offset[7]}}, offset[7:4]});
      wire [5:0]        clamped_x = (moved_x < -7'sd24) ? 6'h28 : ((moved_x > 7'sd23) ? 6'd23 : moved_x[5:0]);
      wire [5:0]        clamped_y = (moved_y < -7'sd12) ? 6'h34 : ((moved_y > 7'sd12) ? 6'd12 : moved_y[5:0]);

      assign moved_vector[12*lane_pair +: 12] = (job[1:0] == JOB_SEARCH) ? {clamped_y, clamped_x} : 12'd0;
    end
  endgenerate

  always @(*) begin
    candidate = {PAIRS*RECORD{1'b0}};
    path_valid = {PATHS{1'b0}};
    path_role = {PATHS*3{1'b0}};
    path_vector = {PATHS*12{1'b0}};
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
      candidate[RECORD*pair +: RECORD] = {moved_vector[12*pair +: 12], parity, jobs[9*pair +: 9]};
      if (jobs[9*pair +: 2] == JOB_SEARCH) begin
        path_valid[pair] = 1'b1;
        path_role[3*pair +: 3] = jobs[9*pair + 2 +: 3];
        path_vector[12*pair +: 12] = moved_vector[12*pair +: 12];
      end
    end
    if (first_job[1:0] == JOB_BI) begin
      for (path = 0; path < 4; path = path + 1) begin
        path_valid[path] = bi_valid[path];
        path_role[3*path +: 3] = bi_roles[3*path +: 3];
        path_vector[12*path +: 12] = best_vector_all[12*bi_roles[3*path +: 3] +: 12];
      end
    end
  end

  reg [PAIRS*RECORD-1:0] stage_candidate;
  reg [PATHS-1:0]        stage_valid;
  reg [PATHS*3-1:0]      stage_role;
  reg [PATHS*12-1:0]     stage_vector;
  reg [2:0]              stage_row;
  reg                    stage_parity;
  reg [2:0]              stage_bx;
  reg [1:0]              stage_by;
  reg                    stage_slot_valid;
  reg                    stage_slot_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= {PATHS{1'b0}};
      stage_candidate <= {PAIRS*RECORD{1'b0}};
      stage_slot_valid <= 1'b0;
      stage_slot_last <= 1'b0;
    end else begin
      stage_valid <= path_valid;
      stage_candidate <= candidate;
      stage_slot_valid <= running;
      stage_slot_last <= running & (slot == last_slot);
    end
  end

  always @(posedge clk) begin
    stage_role <= path_role;
    stage_vector <= path_vector;
    stage_row <= phase;
    stage_parity <= parity;
    stage_bx <= current_bx[2:0];
    stage_by <= current_by[1:0];
  end

  // Form the bank addresses (stage B)
  reg  [PATHS*3-1:0] address_offset;
  reg  [2:0]         address_row;
  reg                address_parity;
  reg  [PAIRS*2-1:0] address_type;
  reg                address_intra_part;
  reg  [1:0]         address_bi_part;
  reg                intra_second;

  always @(*) begin
    intra_second = 1'b0;
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
      if ((stage_candidate[RECORD*pair +: 2] == JOB_INTRA) & stage_candidate[RECORD*pair + 7]) begin
        intra_second = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= {PATHS{1'b0}};
      address_type <= {PAIRS*2{1'b0}};
    end else begin
      read_valid <= stage_valid;
      for (pair = 0; pair < PAIRS; pair = pair + 1) begin
        address_type[2*pair +: 2] <= stage_candidate[RECORD*pair +: 2];
      end
    end
  end

  always @(posedge clk) begin
    for (path = 0; path < PATHS; path = path + 1) begin
      read_bank[3*path +: 3] <= bank_of_role[3*stage_role[3*path +: 3] +: 3];
      read_address[8*path +: 8] <= {{stage_by, 3'd0} + stage_vector[12*path + 6 +: 5] + {2'd0, stage_row}, stage_bx + stage_vector[12*path + 3 +: 3]};
      address_offset[3*path +: 3] <= stage_vector[12*path +: 3];
    end
    address_row <= stage_row;
    address_parity <= stage_parity;
    address_intra_part <= intra_second;
    address_bi_part <= stage_candidate[8:7];
  end

  // Delay the controls past the bank port, the read register and the crossbar
  localparam CONTROL = PATHS + PATHS*3 + PATHS*3 + PAIRS*2 + 3 + 1 + 1 + 2;

  wire [CONTROL-1:0] control_address = {read_valid, read_bank, address_offset, address_type, address_row, address_parity, address_intra_part, address_bi_part};
  reg  [CONTROL-1:0] control_delay3;
  reg  [CONTROL-1:0] control_delay4;
  reg  [CONTROL-1:0] control_delay5;
  reg  [CONTROL-1:0] control_delay6;
  reg  [2:0]         control_row7;

  always @(posedge clk) begin
    if (!rst_n) begin
      control_delay3 <= {CONTROL{1'b0}};
      control_delay4 <= {CONTROL{1'b0}};
      control_delay5 <= {CONTROL{1'b0}};
      control_delay6 <= {CONTROL{1'b0}};
      control_row7 <= 3'd0;
    end else begin
      control_delay3 <= control_address;
      control_delay4 <= control_delay3;
      control_delay5 <= control_delay4;
      control_delay6 <= control_delay5;
      control_row7 <= control_delay6[6:4];
    end
  end

  assign select_valid = control_delay5[CONTROL-1 -: PATHS];
  assign select_bank = control_delay5[CONTROL-PATHS-1 -: PATHS*3];
  assign path_offset = control_delay5[CONTROL-PATHS-PATHS*3-1 -: PATHS*3];
  assign bi_part = control_delay5[1:0];
  assign intra_part = control_delay5[2];
  assign predict_buffer = control_delay5[3];
  assign predict_row = control_delay5[6:4];
  assign broadcast_buffer = control_delay6[3];
  assign broadcast_row = control_delay6[6:4];
  assign lane_row = control_row7;

  generate
    for (lane_pair = 0; lane_pair < PAIRS; lane_pair = lane_pair + 1) begin : g_source
      wire [1:0] kind = control_delay6[7 + 2*lane_pair +: 2];
      wire [1:0] early_kind = control_delay5[7 + 2*lane_pair +: 2];

      assign pair_valid[lane_pair] = (kind != JOB_IDLE);
      assign pair_source[2*lane_pair +: 2] = (early_kind == JOB_INTRA) ? 2'd1 : ((early_kind == JOB_BI) ? 2'd2 : 2'd0);
    end
  endgenerate

  assign broadcast_valid = |pair_valid;

  // Keep a lane pair clocked while its jobs are in flight
  reg  [PAIRS*3-1:0] activity;
  wire [PAIRS-1:0]   issuing;

  always @(posedge clk) begin
    if (!rst_n) begin
      activity <= {PAIRS*3{1'b0}};
    end else if (slot_end) begin
      activity <= {activity[PAIRS*2-1:0], issuing};
    end
  end

  generate
    for (lane_pair = 0; lane_pair < PAIRS; lane_pair = lane_pair + 1) begin : g_enable
      wire busy = issuing[lane_pair] | activity[lane_pair] | activity[PAIRS + lane_pair] | activity[2*PAIRS + lane_pair];

      assign issuing[lane_pair] = (jobs[9*lane_pair +: 2] != JOB_IDLE);
      assign lane_enable[2*lane_pair] = busy;
      assign lane_enable[2*lane_pair + 1] = busy;
    end
  endgenerate

  // Candidate history by slot
  reg [PAIRS*RECORD-1:0] history1;
  reg [PAIRS*RECORD-1:0] history2;
  reg [PAIRS*RECORD-1:0] history3;
  reg [2:0]              slot_history1;
  reg [2:0]              slot_history2;
  reg [2:0]              slot_history3;

  always @(posedge clk) begin
    if (!rst_n) begin
      history1 <= {PAIRS*RECORD{1'b0}};
      history2 <= {PAIRS*RECORD{1'b0}};
      history3 <= {PAIRS*RECORD{1'b0}};
      slot_history1 <= 3'd0;
      slot_history2 <= 3'd0;
      slot_history3 <= 3'd0;
    end else if (phase == 3'd1) begin
      history1 <= stage_candidate;
      history2 <= history1;
      history3 <= history2;
      slot_history1 <= {stage_slot_valid, stage_slot_last, stage_parity};
      slot_history2 <= slot_history1;
      slot_history3 <= slot_history2;
    end
  end

  // Compare stage state
  reg  [PAIRS*RECORD-1:0] compare_record;
  reg  [2:0]              compare_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_slot <= 3'd0;
      compare_record <= {PAIRS*RECORD{1'b0}};
    end else if (phase == 3'd6) begin
      compare_slot <= slot_history3;
      compare_record <= history3;
    end
  end

  // The select stage loads the search bests on the edge that opens the slot of
  // the next step, so that stage A reads them at once. The loop has no cycle to spare.
  wire select_now = (phase == 3'd7) & compare_slot[2];

  // Enable the checks after the first reset
  // What they read is unknown until then. Nothing else reads the flag.
  reg reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Per lane pair: vector terms, compare stage and step winner
  wire [PAIRS*16-1:0] winner_cost;
  wire [PAIRS*12-1:0] winner_vector;
  wire [PAIRS*8-1:0]  winner_term;
  wire [PAIRS-1:0]    winner_better;
  wire [PAIRS*16-1:0] pair_low;
  wire [PAIRS*16-1:0] pair_left;
  wire [PAIRS*16-1:0] pair_right;

  generate
    for (lane_pair = 0; lane_pair < PAIRS; lane_pair = lane_pair + 1) begin : g_result
      // Vector terms, two slots after issue
      reg  [21:0]       term_record;
      reg  [11:0]       term_predictor;

      always @(posedge clk) begin
        term_record <= history2[RECORD*lane_pair +: RECORD];
        term_predictor <= predictor_all[24*history2[RECORD*lane_pair + 2 +: 3] + 12*history2[RECORD*lane_pair + 9] +: 12];
      end

      wire signed [6:0] term_x = $signed({term_record[15], term_record[15:10]});
      wire signed [6:0] term_y = $signed({term_record[21], term_record[21:16]});
      wire [6:0]        left_distance = vector_term(term_x, term_y, term_predictor);
      wire [6:0]        right_distance = vector_term(term_x + 7'sd1, term_y, term_predictor);
      reg  [7:0]        even_distance;
      reg  [7:0]        odd_distance;
      reg  [15:0]       even_term;
      reg  [15:0]       odd_term;

      always @(posedge clk) begin
        case (term_record[1:0])
          JOB_SEARCH: begin
            even_distance <= {1'b0, left_distance};
            odd_distance <= {1'b0, right_distance};
          end
          JOB_BI: begin
            case (term_record[8:7])
              2'd0: begin
                even_distance <= best_term_all[7:0] + best_term_all[15:8];
                odd_distance <= best_term_all[7:0] + best_term_all[23:16];
              end
              2'd1: begin
                even_distance <= best_term_all[7:0] + best_term_all[39:32];
                odd_distance <= best_term_all[15:8] + best_term_all[23:16];
              end
              default: begin
                even_distance <= best_term_all[15:8] + best_term_all[39:32];
                odd_distance <= best_term_all[23:16] + best_term_all[39:32];
              end
            endcase
          end
          default: begin
            even_distance <= 8'd0;
            odd_distance <= 8'd0;
          end
        endcase
      end

      // Keep the distances of the slot for the compare stage
      reg [7:0] held_even;
      reg [7:0] held_odd;

      always @(posedge clk) begin
        if (phase == 3'd2) begin
          held_even <= even_distance;
          held_odd <= odd_distance;
        end
      end

      // Multiply in two steps, by the low and high nibble of the distance
      reg [11:0] even_low;
      reg [11:0] even_high;
      reg [11:0] odd_low;
      reg [11:0] odd_high;

      always @(posedge clk) begin
        even_low <= act_lambda * even_distance[3:0];
        even_high <= act_lambda * even_distance[7:4];
        odd_low <= act_lambda * odd_distance[3:0];
        odd_high <= act_lambda * odd_distance[7:4];
        even_term <= {4'd0, even_low} + {even_high, 4'd0};
        odd_term <= {4'd0, odd_low} + {odd_high, 4'd0};
      end

      assign lane_term[32*lane_pair +: 16] = even_term;
      assign lane_term[32*lane_pair + 16 +: 16] = odd_term;

      // Check that the terms of a job hold while the lanes take them
      // The lanes add them to the upper half at the end of phase 1 and read that sum at the end of phase 4.
      always @(posedge clk) begin
        if (rst_n && reset_seen && ((phase == 3'd1) || (phase == 3'd2)) && (term_record[1:0] != JOB_IDLE)) begin
          assert (even_term === {4'd0, even_low} + {even_high, 4'd0});
          assert (odd_term === {4'd0, odd_low} + {odd_high, 4'd0});
        end
      end

      // Compare stage: lane costs against the step and search bests
      wire [21:0]       record = history3[RECORD*lane_pair +: RECORD];
      wire [15:0]       left_cost = saturate(lane_total[38*lane_pair +: 19]);
      wire [15:0]       right_cost = saturate(lane_total[38*lane_pair + 19 +: 19]);
      wire [15:0]       step_now = step_cost_all[16*record[4:2] +: 16];
      wire [15:0]       best_now = best_cost_all[16*record[4:2] +: 16];
      reg  [15:0]       compare_left;
      reg  [15:0]       compare_right;
      reg  [15:0]       compare_low;
      reg  [7:0]        compare_left_term;
      reg  [7:0]        compare_right_term;
      reg  [5:0]        flags;

      always @(posedge clk) begin
        if (phase == 3'd6) begin
          compare_left <= left_cost;
          compare_right <= right_cost;
          compare_low <= (right_cost < left_cost) ? right_cost : left_cost;
          compare_left_term <= held_even;
          compare_right_term <= held_odd;
          flags <= {step_now < best_now, right_cost < best_now, left_cost < best_now, right_cost < left_cost, right_cost < step_now, left_cost < step_now};
        end
      end

      // Step winner: the first candidate with the lowest cost, the running step best first
      wire [21:0] chosen = compare_record[RECORD*lane_pair +: RECORD];
      wire        keep_step = (chosen[8:7] != 2'd0) & ~(flags[0] & ~flags[2]) & ~(flags[1] & flags[2]);
      wire        take_right = ~keep_step & flags[2];

      assign winner_cost[16*lane_pair +: 16] = keep_step ? step_cost_all[16*chosen[4:2] +: 16] : (take_right ? compare_right : compare_left);
      assign winner_vector[12*lane_pair +: 12] = keep_step ? step_vector_all[12*chosen[4:2] +: 12] : (take_right ? {chosen[21:16], chosen[15:10] + 6'd1} : chosen[21:10]);
      assign winner_term[8*lane_pair +: 8] = keep_step ? step_term_all[8*chosen[4:2] +: 8] : (take_right ? compare_right_term : compare_left_term);
      assign winner_better[lane_pair] = keep_step ? flags[5] : (take_right ? flags[4] : flags[3]);
      assign pair_low[16*lane_pair +: 16] = compare_low;
      assign pair_left[16*lane_pair +: 16] = compare_left;
      assign pair_right[16*lane_pair +: 16] = compare_right;
    end
  endgenerate

  // Select stage per role, with the predictor of the following block
  // At a row change the block above is the block just finished, so the median of
  // A, B and C is A itself and the vector store is not read.
  reg       final_parity;

  genvar role;
  generate
    for (role = 0; role < 5; role = role + 1) begin : g_role
      reg        hit;
      reg [15:0] new_cost;
      reg [11:0] new_vector;
      reg [7:0]  new_term;
      reg        new_better;
      reg        step_end;
      reg        first_step;
      reg        search_end;

      always @(*) begin
        hit = 1'b0;
        new_cost = 16'd0;
        new_vector = 12'd0;
        new_term = 8'd0;
        new_better = 1'b0;
        step_end = 1'b0;
        first_step = 1'b0;
        search_end = 1'b0;
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
          if ((compare_record[RECORD*pair +: 2] == JOB_SEARCH) & (compare_record[RECORD*pair + 2 +: 3] == role)) begin
            hit = 1'b1;
            new_cost = winner_cost[16*pair +: 16];
            new_vector = winner_vector[12*pair +: 12];
            new_term = winner_term[8*pair +: 8];
            new_better = winner_better[pair];
            step_end = (compare_record[RECORD*pair + 7 +: 2] == 2'd3);
            first_step = (compare_record[RECORD*pair + 5 +: 2] == 2'd0);
            search_end = (compare_record[RECORD*pair + 5 +: 2] == 2'd2);
          end
        end
      end

      reg [15:0] step_cost;
      reg [11:0] step_vector;
      reg [7:0]  step_term;
      reg [15:0] best_cost;
      reg [11:0] best_vector;
      reg [7:0]  best_term;

      always @(posedge clk) begin
        if (select_now & hit) begin
          step_cost <= new_cost;
          step_vector <= new_vector;
          step_term <= new_term;
          if (step_end & (first_step | new_better)) begin
            best_cost <= new_cost;
            best_vector <= new_vector;
            best_term <= new_term;
          end
        end
      end

      reg final_event;

      always @(posedge clk) begin
        if (!rst_n) begin
          final_event <= 1'b0;
        end else begin
          final_event <= select_now & hit & step_end & search_end;
        end
      end

      // Predictor of the following block
      reg  [11:0] predictor_even;
      reg  [11:0] predictor_odd;
      // Select the neighbours by parity a cycle ahead of the final vector
      reg  [11:0] above_vector;
      reg  [11:0] far_vector;
      reg         zero_predictor;
      reg         row_predictor;

      always @(posedge clk) begin
        above_vector <= above[compare_slot[0]][12*role +: 12];
        far_vector <= far[compare_slot[0]][12*role +: 12];
        zero_predictor <= follow_zero[compare_slot[0]];
        row_predictor <= follow_row_start[compare_slot[0]];
      end

      wire [11:0] median_vector = {median(best_vector[11:6], above_vector[11:6], far_vector[11:6]),
                                   median(best_vector[5:0], above_vector[5:0], far_vector[5:0])};
      wire [11:0] follow_vector = zero_predictor ? 12'd0 : (row_predictor ? best_vector : median_vector);

      always @(posedge clk) begin
        if (frame_start) begin
          predictor_even <= 12'd0;
        end else if (final_event & final_parity) begin
          predictor_even <= follow_vector;
        end
        if (final_event & ~final_parity) begin
          predictor_odd <= follow_vector;
        end
      end

      assign step_cost_all[16*role +: 16] = step_cost;
      assign step_vector_all[12*role +: 12] = step_vector;
      assign step_term_all[8*role +: 8] = step_term;
      assign best_cost_all[16*role +: 16] = best_cost;
      assign best_vector_all[12*role +: 12] = best_vector;
      assign best_term_all[8*role +: 8] = best_term;
      assign predictor_all[24*role +: 24] = {predictor_odd, predictor_even};
    end
  endgenerate

  // Intra and bi costs, end of block
  reg [15:0] intra_cost;
  reg [95:0] bi_cost;
  reg [15:0] intra_low;
  reg        intra_seen;
  reg        intra_first;
  reg        bi_seen;
  reg [1:0]  bi_index;

  always @(*) begin
    intra_low = 16'd0;
    intra_seen = 1'b0;
    intra_first = 1'b0;
    bi_seen = 1'b0;
    bi_index = 2'd0;
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
      if (compare_record[RECORD*pair +: 2] == JOB_INTRA) begin
        intra_seen = 1'b1;
        intra_first = ~compare_record[RECORD*pair + 7];
        intra_low = pair_low[16*pair +: 16];
      end
    end
    if (compare_record[1:0] == JOB_BI) begin
      bi_seen = 1'b1;
      bi_index = compare_record[8:7];
    end
  end

  always @(posedge clk) begin
    if (select_now & intra_seen & (intra_first | (intra_low < intra_cost))) begin
      intra_cost <= intra_low;
    end
    if (select_now & bi_seen & (bi_index == 2'd0)) begin
      bi_cost[31:0] <= {pair_right[15:0], pair_left[15:0]};
    end
    if (select_now & bi_seen & (bi_index == 2'd1)) begin
      bi_cost[63:32] <= {pair_right[15:0], pair_left[15:0]};
    end
    if (select_now & bi_seen & (bi_index == 2'd2)) begin
      bi_cost[95:64] <= {pair_right[15:0], pair_left[15:0]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_last <= 1'b0;
      final_parity <= 1'b0;
    end else begin
      blk_valid <= select_now & compare_slot[1];
      blk_last <= parity_last[compare_slot[0]];
      final_parity <= compare_slot[0];
    end
  end

  // Frame activity
  reg [2:0] idle_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      idle_count <= 3'd0;
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (blk_valid & blk_last) begin
        frame_active <= 1'b0;
      end
      idle_count <= {idle_count[1:0], running};
    end
  end

  assign reads_idle = ~running & (idle_count == 3'd0);
  assign engine_idle = ~frame_active & ~running;

  // Block results
  assign blk_costs = {bi_cost, best_cost_all[79:0], intra_cost};
  assign blk_vectors = best_vector_all[59:0];

  assign store_write = blk_valid;
  assign store_write_column = parity_bx[final_parity];
  assign store_write_data = blk_vectors;

  // Check that the neighbours of the following block hold until the select stage reads them
  // They are loaded in slot 0 and read after the last slot, and the store's output moves only on a read.
  always @(posedge clk) begin
    if (rst_n && reset_seen && running && (slot != 6'd0) && (phase == 3'd5) && !follow_zero[parity] && !follow_row_start[parity]) begin
      assert (above[parity] === store_data_above);
      assert (far[parity] === (far_inside ? store_data_far : 60'd0));
    end
  end

endmodule
