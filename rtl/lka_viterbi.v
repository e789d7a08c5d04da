// Mini-GOP search

module lka_viterbi (
  input  wire        clk,
  input  wire        rst_n,

  // Triggers
  input  wire        frame_stored,
  input  wire        flush_start,
  output reg         frame_finished,
  output reg         flush_finished,

  // Slot state and cost matrix
  input  wire [15:0] slot_valid,
  input  wire [3:0]  slot_head,
  input  wire [4:0]  slot_count,
  output wire        view_read,
  output wire [7:0]  view_addr,
  input  wire [31:0] matrix_rdata,

  // Decision record and commit
  output reg         decision_request,
  input  wire        decision_taken,
  output reg  [2:0]  decision_length,
  output reg         decision_intra,
  output reg         decision_flush,
  output reg  [15:0] decision_frame,
  output reg  [35:0] decision_cost,
  output reg  [3:0]  decision_bcount,
  output reg         commit_valid,
  output reg  [15:0] commit_mask
);

  // One-hot states, by bit
  localparam S_IDLE      = 0;
  localparam S_NEXT      = 1;
  localparam S_FLAGS     = 2;
  localparam S_FLAGS_END = 3;
  localparam S_P_INIT    = 4;
  localparam S_L_CHECK   = 5;
  localparam S_ANCHOR    = 6;
  localparam S_ADD1_LOW  = 7;
  localparam S_ADD1_HIGH = 8;
  localparam S_ADD2_LOW  = 9;
  localparam S_ADD2_HIGH = 10;
  localparam S_COMPARE   = 11;
  localparam S_CHOOSE    = 12;
  localparam S_B_WAIT    = 13;
  localparam S_B_LOW     = 14;
  localparam S_B_HIGH    = 15;
  localparam S_P_FINISH  = 16;
  localparam S_DECIDE    = 17;
  localparam S_TAKEN     = 18;
  localparam S_COMMIT    = 19;
  localparam S_SETTLE    = 20;
  localparam STATES      = 21;

  reg  [STATES-1:0] state;
  reg  [STATES-1:0] state_next;
  reg         flushing;

  // Search window; position p is held at index p - 1
  reg  [3:0]  last_index;
  reg  [3:0]  flag_step;
  reg  [3:0]  flag_slot;
  reg         flag_capture;
  reg  [3:0]  capture_slot;
  reg  [3:0]  capture_index;
  reg  [3:0]  position_slot [0:15];
  reg  [15:0] is_first;
  reg  [15:0] is_intra;
  reg  [15:0] first_number;

  // Recursion state
  reg  [3:0]  start;
  reg  [2:0]  length;
  reg  [3:0]  anchor_index;
  reg  [3:0]  anchor_slot;
  reg         anchor_intra;
  reg         anchor_first;
  reg  [35:0] best_cost [0:15];
  reg  [3:0]  best_bcount [0:15];

  // Path cost arithmetic, 18 bits a cycle
  reg  [35:0] total;
  reg  [35:0] addend;
  reg  [33:0] bframe_sum;
  reg         carry;
  reg  [3:0]  bcount;
  reg  [35:0] choice_cost;
  reg  [3:0]  choice_bcount;
  reg  [2:0]  choice_length;
  reg         choice_valid;
  reg         high_less;
  reg         high_equal;
  reg         low_less;
  reg         low_equal;
  reg         bcount_less;

  wire [18:0] total_low_sum   = {1'b0, total[17:0]} + {1'b0, addend[17:0]};
  wire [17:0] total_high_sum  = total[35:18] + addend[35:18] + {17'd0, carry};
  wire [18:0] bframe_low_sum  = {1'b0, bframe_sum[17:0]} + {1'b0, addend[17:0]};
  wire [15:0] bframe_high_sum = bframe_sum[33:18] + addend[33:18] + {15'd0, carry};

  wire        better = ~choice_valid | high_less | (high_equal & (low_less | (low_equal & bcount_less)));
  wire        more_lengths = (length != 3'd4) && (anchor_index != last_index) && !anchor_intra;
  wire        anchor_blocked = (length != 3'd1) && anchor_first;

  // Read frame words, anchor costs and B-costs
  wire        flag_read   = state[S_FLAGS];
  wire        anchor_read = state[S_L_CHECK] && !anchor_blocked;
  wire        bframe_read = state[S_CHOOSE] && more_lengths;
  wire [3:0]  anchor_word = anchor_intra ? 4'd0 : {1'b0, length} + 4'd1;
  wire [3:0]  bframe_word = {1'b0, length} + 4'd5;

  assign view_read = flag_read | anchor_read | bframe_read;
  assign view_addr = flag_read   ? {flag_slot, 4'd9} :
                     anchor_read ? {anchor_slot, anchor_word} :
                                   {anchor_slot, bframe_word};

  // Step through the search
  always @(*) begin
    state_next = {STATES{1'b0}};
    state_next[S_IDLE] = (state[S_IDLE] & !(frame_stored & (slot_count == 5'd16)) & !(!frame_stored & flush_start))
                       | (state[S_NEXT] & (slot_count == 5'd0))
                       | (state[S_SETTLE] & !flushing);
    state_next[S_NEXT] = (state[S_IDLE] & ((frame_stored & (slot_count == 5'd16)) | (!frame_stored & flush_start)))
                       | (state[S_SETTLE] & flushing);
    state_next[S_FLAGS] = (state[S_NEXT] & (slot_count != 5'd0)) | (state[S_FLAGS] & (flag_step != 4'd15));
    state_next[S_FLAGS_END] = state[S_FLAGS] & (flag_step == 4'd15);
    state_next[S_P_INIT] = state[S_FLAGS_END] | (state[S_P_FINISH] & (start != 4'd0));
    state_next[S_L_CHECK] = state[S_P_INIT] | state[S_B_HIGH];
    state_next[S_ANCHOR] = state[S_L_CHECK] & !anchor_blocked;
    state_next[S_ADD1_LOW] = state[S_ANCHOR];
    state_next[S_ADD1_HIGH] = state[S_ADD1_LOW];
    state_next[S_ADD2_LOW] = state[S_ADD1_HIGH];
    state_next[S_ADD2_HIGH] = state[S_ADD2_LOW];
    state_next[S_COMPARE] = state[S_ADD2_HIGH];
    state_next[S_CHOOSE] = state[S_COMPARE];
    state_next[S_B_WAIT] = state[S_CHOOSE] & more_lengths;
    state_next[S_B_LOW] = state[S_B_WAIT];
    state_next[S_B_HIGH] = state[S_B_LOW];
    state_next[S_P_FINISH] = (state[S_L_CHECK] & anchor_blocked) | (state[S_CHOOSE] & !more_lengths);
    state_next[S_DECIDE] = state[S_P_FINISH] & (start == 4'd0);
    state_next[S_TAKEN] = state[S_DECIDE] | (state[S_TAKEN] & !decision_taken);
    state_next[S_COMMIT] = state[S_TAKEN] & decision_taken;
    state_next[S_SETTLE] = state[S_COMMIT];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= {{(STATES-1){1'b0}}, 1'b1};
      flushing <= 1'b0;
      frame_finished <= 1'b0;
      flush_finished <= 1'b0;
      decision_request <= 1'b0;
      commit_valid <= 1'b0;
      flag_capture <= 1'b0;
    end else begin
      state <= state_next;
      flag_capture <= flag_read & slot_valid[flag_slot];
      frame_finished <= (state[S_IDLE] & frame_stored & (slot_count != 5'd16)) | (state[S_SETTLE] & !flushing);
      flush_finished <= state[S_NEXT] & (slot_count == 5'd0);
      commit_valid <= state[S_TAKEN] & decision_taken;
      if (state[S_IDLE] & !frame_stored & flush_start) begin
        flushing <= 1'b1;
      end else if (state[S_NEXT] & (slot_count == 5'd0)) begin
        flushing <= 1'b0;
      end
      if (state[S_DECIDE]) begin
        decision_request <= 1'b1;
      end else if (state[S_TAKEN] & decision_taken) begin
        decision_request <= 1'b0;
      end
    end
  end

  // Gather the uncommitted frames from the head
  always @(posedge clk) begin
    if (state[S_NEXT]) begin
      last_index <= slot_count[3:0] - 4'd1;
      flag_step <= 4'd0;
      flag_slot <= slot_head;
      capture_index <= 4'd0;
    end else begin
      if (flag_read) begin
        flag_step <= flag_step + 4'd1;
        flag_slot <= flag_slot + 4'd1;
      end
      if (flag_capture) begin
        capture_index <= capture_index + 4'd1;
      end
    end
    capture_slot <= flag_slot;
    if (flag_capture) begin
      position_slot[capture_index] <= capture_slot;
      is_first[capture_index] <= matrix_rdata[17];
      is_intra[capture_index] <= matrix_rdata[17] | matrix_rdata[16];
      if (capture_index == 4'd0) begin
        first_number <= matrix_rdata[15:0];
      end
    end
  end

  // Run the backward recursion
  always @(posedge clk) begin
    if (state[S_FLAGS_END]) begin
      start <= last_index;
      best_cost[last_index] <= 36'd0;
      best_bcount[last_index] <= 4'd0;
    end

    if (state[S_P_INIT]) begin
      length <= 3'd1;
      anchor_index <= start;
      anchor_slot <= position_slot[start];
      anchor_intra <= is_intra[start];
      anchor_first <= is_first[start];
      bframe_sum <= 34'd0;
      choice_valid <= 1'b0;
    end

    if (state[S_ANCHOR]) begin
      addend <= {4'd0, matrix_rdata};
      total <= best_cost[anchor_index];
      bcount <= best_bcount[anchor_index] + {1'b0, length} - 4'd1;
    end

    if (state[S_ADD1_LOW]) begin
      total[17:0] <= total_low_sum[17:0];
      carry <= total_low_sum[18];
    end

    if (state[S_ADD1_HIGH]) begin
      total[35:18] <= total_high_sum;
      addend <= {2'd0, bframe_sum};
    end

    if (state[S_ADD2_LOW]) begin
      total[17:0] <= total_low_sum[17:0];
      carry <= total_low_sum[18];
    end

    if (state[S_ADD2_HIGH]) begin
      total[35:18] <= total_high_sum;
    end

    if (state[S_COMPARE]) begin
      high_less <= total[35:18] < choice_cost[35:18];
      high_equal <= total[35:18] == choice_cost[35:18];
      low_less <= total[17:0] < choice_cost[17:0];
      low_equal <= total[17:0] == choice_cost[17:0];
      bcount_less <= bcount < choice_bcount;
    end

    if (state[S_CHOOSE]) begin
      if (better) begin
        choice_cost <= total;
        choice_bcount <= bcount;
        choice_length <= length;
        choice_valid <= 1'b1;
      end
    end

    if (state[S_B_WAIT]) begin
      addend <= {4'd0, matrix_rdata};
    end

    if (state[S_B_LOW]) begin
      bframe_sum[17:0] <= bframe_low_sum[17:0];
      carry <= bframe_low_sum[18];
    end

    if (state[S_B_HIGH]) begin
      bframe_sum[33:18] <= bframe_high_sum;
      length <= length + 3'd1;
      anchor_index <= anchor_index + 4'd1;
      anchor_slot <= position_slot[anchor_index + 4'd1];
      anchor_intra <= is_intra[anchor_index + 4'd1];
      anchor_first <= is_first[anchor_index + 4'd1];
    end

    if (state[S_P_FINISH]) begin
      if (start != 4'd0) begin
        best_cost[start - 4'd1] <= choice_cost;
        best_bcount[start - 4'd1] <= choice_bcount;
      end
      start <= start - 4'd1;
    end
  end

  // Mark the slots of the committed mini-GOP
  reg  [15:0] decision_slots;
  integer     i;

  always @(*) begin
    decision_slots = 16'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (i < choice_length) begin
        decision_slots[position_slot[i]] = 1'b1;
      end
    end
  end

  // Hold the decision of the best path
  always @(posedge clk) begin
    if (state[S_DECIDE]) begin
      commit_mask <= decision_slots;
      decision_length <= choice_length;
      decision_intra <= is_intra[{1'b0, choice_length} - 4'd1];
      decision_flush <= flushing;
      decision_frame <= first_number;
      decision_cost <= choice_cost;
      decision_bcount <= choice_bcount;
    end
  end

endmodule
