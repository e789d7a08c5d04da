// Cost unit

module lka_cost_unit (
  input  wire         clk,
  input  wire         rst_n,

  // Frames and blocks from the front
  input  wire         frame_start,
  input  wire         frame_first,
  input  wire         blk_valid,
  input  wire         blk_last,
  input  wire [191:0] blk_costs,
  input  wire [15:0]  act_ratio,

  // Frame record
  output reg          frame_request,
  input  wire         frame_taken,
  output reg  [15:0]  frame_number,
  output reg          frame_cut,
  output reg          frame_is_first,
  output wire [287:0] frame_sums,

  // Slot state
  output reg  [15:0]  slot_valid,
  output reg  [3:0]   slot_head,
  output reg  [4:0]   slot_count,
  output reg          frame_stored,
  input  wire         commit_valid,
  input  wire [2:0]   commit_length,
  input  wire [15:0]  commit_mask,

  // Matrix reads of the search
  input  wire         view_read,
  input  wire [7:0]   view_addr,
  output wire [31:0]  matrix_rdata,

  // Context access
  input  wire         ctx_valid,
  input  wire         ctx_write,
  input  wire [9:0]   ctx_addr,
  input  wire [31:0]  ctx_wdata,
  output reg          ctx_done,
  output reg  [31:0]  ctx_rdata
);

  localparam END_IDLE     = 3'd0;
  localparam END_MULTIPLY = 3'd1;
  localparam END_CARRY    = 3'd2;
  localparam END_COMPARE  = 3'd3;
  localparam END_DECIDE   = 3'd4;
  localparam END_STORE    = 3'd5;
  localparam END_FINISH   = 3'd6;

  localparam CTX_IDLE     = 2'd0;
  localparam CTX_MATRIX   = 2'd1;
  localparam CTX_COUNT    = 2'd2;

  function [15:0] min16;
    input [15:0] a;
    input [15:0] b;
    begin
      min16 = (b < a) ? b : a;
    end
  endfunction

  // Register the costs that enter the sums
  reg  [15:0]  cost_intra;
  reg  [15:0]  cost_forward1;
  reg  [15:0]  cost_forward2;
  reg  [15:0]  cost_forward3;
  reg  [15:0]  cost_forward4;
  reg  [15:0]  cost_backward;
  reg  [15:0]  cost_bi_p1n;
  reg  [15:0]  cost_bi_p2n;
  reg  [15:0]  cost_bi_p3n;
  reg          cost_valid;
  reg          cost_last;

  always @(posedge clk) begin
    if (blk_valid) begin
      cost_intra <= blk_costs[15:0];
      cost_forward1 <= blk_costs[31:16];
      cost_forward2 <= blk_costs[47:32];
      cost_forward3 <= blk_costs[63:48];
      cost_forward4 <= blk_costs[79:64];
      cost_backward <= blk_costs[95:80];
      cost_bi_p1n <= blk_costs[143:128];
      cost_bi_p2n <= blk_costs[175:160];
      cost_bi_p3n <= blk_costs[191:176];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_last <= 1'b0;
    end else begin
      cost_valid <= blk_valid;
      cost_last <= blk_valid & blk_last;
    end
  end

  // Take the pairwise minima
  reg  [15:0] min_intra;
  reg  [15:0] min_forward1;
  reg  [63:0] min_pcost;
  reg  [47:0] min_backward;
  reg         min_valid;
  reg         min_last;

  always @(posedge clk) begin
    if (cost_valid) begin
      min_intra <= cost_intra;
      min_forward1 <= cost_forward1;
      min_pcost[15:0] <= min16(cost_intra, cost_forward1);
      min_pcost[31:16] <= min16(cost_intra, cost_forward2);
      min_pcost[47:32] <= min16(cost_intra, cost_forward3);
      min_pcost[63:48] <= min16(cost_intra, cost_forward4);
      min_backward[15:0] <= min16(cost_backward, cost_bi_p1n);
      min_backward[31:16] <= min16(cost_backward, cost_bi_p2n);
      min_backward[47:32] <= min16(cost_backward, cost_bi_p3n);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      min_valid <= 1'b0;
      min_last <= 1'b0;
    end else begin
      min_valid <= cost_valid;
      min_last <= cost_last;
    end
  end

  // Form the terms of the nine sums
  reg  [143:0] terms;
  reg          term_valid;
  reg          term_last;

  always @(posedge clk) begin
    if (min_valid) begin
      terms[15:0] <= min_intra;
      terms[31:16] <= min_forward1;
      terms[95:32] <= min_pcost;
      terms[111:96] <= min16(min_pcost[15:0], min_backward[15:0]);
      terms[127:112] <= min16(min_pcost[31:16], min_backward[31:16]);
      terms[143:128] <= min16(min_pcost[47:32], min_backward[47:32]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= min_valid;
      term_last <= min_last;
    end
  end

  // Add the terms: low half, then high half, then saturation
  reg  [287:0] sums;
  reg  [8:0]   sum_carry;
  reg  [8:0]   sum_overflow;
  reg          sum_high;
  reg          sum_high_last;
  reg          sum_saturate;
  reg          sum_saturate_last;
  reg          sums_last;

  genvar k;
  generate
    for (k = 0; k < 9; k = k + 1) begin : g_sum
      wire [16:0] low_sum  = {1'b0, sums[32*k +: 16]} + {1'b0, terms[16*k +: 16]};
      wire [16:0] high_sum = {1'b0, sums[32*k+16 +: 16]} + {16'd0, sum_carry[k]};

      always @(posedge clk) begin
        if (frame_start) begin
          sums[32*k +: 32] <= 32'd0;
        end else if (term_valid) begin
          sums[32*k +: 16] <= low_sum[15:0];
          sum_carry[k] <= low_sum[16];
        end else if (sum_high) begin
          sums[32*k+16 +: 16] <= high_sum[15:0];
          sum_overflow[k] <= high_sum[16];
        end else if (sum_saturate && sum_overflow[k]) begin
          sums[32*k +: 32] <= 32'hFFFF_FFFF;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_high <= 1'b0;
      sum_high_last <= 1'b0;
      sum_saturate <= 1'b0;
      sum_saturate_last <= 1'b0;
      sums_last <= 1'b0;
    end else begin
      sum_high <= term_valid;
      sum_high_last <= term_valid & term_last;
      sum_saturate <= sum_high;
      sum_saturate_last <= sum_high & sum_high_last;
      sums_last <= sum_saturate & sum_saturate_last;
    end
  end

  assign frame_sums = sums;

  wire [31:0] intra_sum   = sums[31:0];
  wire [31:0] forward_sum = sums[63:32];

  // Frame number and context access
  reg  [15:0] next_frame;
  reg  [1:0]  ctx_state;
  reg  [3:0]  scan_slot;

  wire ctx_take   = (ctx_state == CTX_IDLE) & ctx_valid;
  wire ctx_matrix = ctx_addr[8];
  wire ctx_slots  = (ctx_addr == 10'd8);
  wire ctx_frame  = (ctx_addr == 10'd9);

  // Scene cut product, kept as three 16-bit chunks with carries between them
  reg  [2:0]  end_state;
  reg  [3:0]  end_step;
  reg  [47:0] multiplicand;
  reg  [15:0] multiplier;
  reg  [15:0] product0;
  reg  [15:0] product1;
  reg  [15:0] product2;
  reg         carry1;
  reg         carry2;
  reg  [2:0]  chunk_greater;
  reg  [2:1]  chunk_equal;
  reg         frame_taken_seen;
  reg  [47:0] partial;

  wire [16:0] chunk0_sum = {1'b0, product0} + {1'b0, partial[15:0]};
  wire [16:0] chunk1_sum = {1'b0, product1} + {1'b0, partial[31:16]} + {16'd0, carry1};
  wire [15:0] chunk2_sum = product2 + partial[47:32] + {15'd0, carry2};

  // Compare the forward sum times 256 with the product
  wire [47:0] scaled_forward = {8'd0, forward_sum, 8'd0};

  // Find the slot of the completed frame
  reg  [3:0]  store_slot;

  always @(posedge clk) begin
    store_slot <= slot_head + slot_count[3:0];
  end

  reg  [31:0] store_word;

  always @(*) begin
    case (end_step)
      4'd0:    store_word = sums[31:0];
      4'd1:    store_word = sums[63:32];
      4'd2:    store_word = sums[95:64];
      4'd3:    store_word = sums[127:96];
      4'd4:    store_word = sums[159:128];
      4'd5:    store_word = sums[191:160];
      4'd6:    store_word = sums[223:192];
      4'd7:    store_word = sums[255:224];
      4'd8:    store_word = sums[287:256];
      4'd9:    store_word = {14'd0, frame_is_first, frame_cut, frame_number};
      default: store_word = 32'd0;
    endcase
  end

  // Sequence the frame end
  always @(posedge clk) begin
    if (!rst_n) begin
      end_state <= END_IDLE;
      end_step <= 4'd0;
      frame_request <= 1'b0;
      frame_taken_seen <= 1'b0;
      frame_stored <= 1'b0;
    end else begin
      frame_stored <= 1'b0;
      case (end_state)
        END_IDLE: begin
          end_step <= 4'd0;
          if (sums_last) begin
            end_state <= END_MULTIPLY;
          end
        end

        END_MULTIPLY: begin
          end_step <= end_step + 4'd1;
          if (end_step == 4'd15) begin
            end_state <= END_CARRY;
          end
        end

        END_CARRY: begin
          end_step <= end_step + 4'd1;
          if (end_step == 4'd2) begin
            end_state <= END_COMPARE;
          end
        end

        END_COMPARE: begin
          end_state <= END_DECIDE;
        end

        END_DECIDE: begin
          end_step <= 4'd0;
          frame_request <= 1'b1;
          frame_taken_seen <= 1'b0;
          end_state <= END_STORE;
        end

        END_STORE: begin
          end_step <= end_step + 4'd1;
          if (frame_taken) begin
            frame_request <= 1'b0;
            frame_taken_seen <= 1'b1;
          end
          if (end_step == 4'd15) begin
            end_state <= END_FINISH;
          end
        end

        default: begin
          if (frame_taken) begin
            frame_request <= 1'b0;
          end
          if (frame_taken | frame_taken_seen) begin
            frame_stored <= 1'b1;
            end_state <= END_IDLE;
          end
        end
      endcase
    end
  end

  // Multiply the intra sum by the ratio
  // The partial product is registered a cycle ahead of its add, so the
  // carry stage runs three cycles.
  always @(posedge clk) begin
    if (end_state == END_IDLE) begin
      multiplicand <= {16'd0, intra_sum};
      multiplier <= act_ratio;
      partial <= 48'd0;
      product0 <= 16'd0;
      product1 <= 16'd0;
      product2 <= 16'd0;
      carry1 <= 1'b0;
      carry2 <= 1'b0;
    end else if (end_state == END_MULTIPLY || end_state == END_CARRY) begin
      multiplicand <= {multiplicand[46:0], 1'b0};
      multiplier <= {1'b0, multiplier[15:1]};
      partial <= multiplier[0] ? multiplicand : 48'd0;
      product0 <= chunk0_sum[15:0];
      carry1 <= chunk0_sum[16];
      product1 <= chunk1_sum[15:0];
      carry2 <= chunk1_sum[16];
      product2 <= chunk2_sum;
    end
  end

  always @(posedge clk) begin
    if (end_state == END_COMPARE) begin
      chunk_greater[0] <= scaled_forward[15:0] > product0;
      chunk_greater[1] <= scaled_forward[31:16] > product1;
      chunk_greater[2] <= scaled_forward[47:32] > product2;
      chunk_equal[1] <= scaled_forward[31:16] == product1;
      chunk_equal[2] <= scaled_forward[47:32] == product2;
    end
  end

  // Number the frame and decide the scene cut
  always @(posedge clk) begin
    if (!rst_n) begin
      next_frame <= 16'd0;
      frame_number <= 16'd0;
      frame_is_first <= 1'b0;
      frame_cut <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_number <= frame_first ? 16'd0 : next_frame;
        next_frame <= frame_first ? 16'd1 : next_frame + 16'd1;
        frame_is_first <= frame_first;
      end else if (ctx_take && ctx_write && ctx_frame) begin
        next_frame <= ctx_wdata[15:0];
      end
      if (end_state == END_DECIDE) begin
        frame_cut <= (act_ratio != 16'd0) & (chunk_greater[2] | (chunk_equal[2] & (chunk_greater[1] | (chunk_equal[1] & chunk_greater[0]))));
      end
    end
  end

  // Count the valid slots after a context write, one slot a cycle
  wire scan_last = (scan_slot == 4'd15);

  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_state <= CTX_IDLE;
      ctx_done <= 1'b0;
    end else begin
      ctx_done <= 1'b0;
      case (ctx_state)
        CTX_IDLE: begin
          if (ctx_take) begin
            if (ctx_matrix) begin
              ctx_state <= CTX_MATRIX;
            end else if (ctx_slots && ctx_write) begin
              ctx_state <= CTX_COUNT;
            end else begin
              ctx_done <= 1'b1;
            end
          end
        end

        CTX_MATRIX: begin
          ctx_done <= 1'b1;
          ctx_state <= CTX_IDLE;
        end

        default: begin
          if (scan_last) begin
            ctx_done <= 1'b1;
            ctx_state <= CTX_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (ctx_state == CTX_IDLE) begin
      if (ctx_slots) begin
        ctx_rdata <= {12'd0, slot_head, slot_valid};
      end else if (ctx_frame) begin
        ctx_rdata <= {16'd0, next_frame};
      end else begin
        ctx_rdata <= 32'd0;
      end
    end else if (ctx_state == CTX_MATRIX && !ctx_write) begin
      ctx_rdata <= matrix_rdata;
    end
  end

  always @(posedge clk) begin
    if (ctx_state == CTX_COUNT) begin
      scan_slot <= scan_slot + 4'd1;
    end else begin
      scan_slot <= 4'd0;
    end
  end

  // Update the slot state
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 16'd0;
      slot_head <= 4'd0;
      slot_count <= 5'd0;
    end else begin
      if (ctx_take && ctx_slots && ctx_write) begin
        slot_valid <= ctx_wdata[15:0];
        slot_head <= ctx_wdata[19:16];
        slot_count <= 5'd0;
      end else if (ctx_state == CTX_COUNT) begin
        slot_count <= slot_count + {4'd0, slot_valid[scan_slot]};
      end else if (commit_valid) begin
        slot_valid <= slot_valid & ~commit_mask;
        slot_head <= slot_head + {1'b0, commit_length};
        slot_count <= slot_count - {2'b00, commit_length};
      end else if (end_state == END_FINISH && (frame_taken | frame_taken_seen)) begin
        slot_valid[store_slot] <= 1'b1;
        slot_count <= slot_count + {4'd0, !slot_valid[store_slot]};
      end
    end
  end

  // Share the cost matrix port
  wire        store_write = (end_state == END_STORE);
  wire        ctx_access  = ctx_take & ctx_matrix;
  wire        matrix_ce   = store_write | view_read | ctx_access;
  wire        matrix_we   = store_write | (ctx_access & ctx_write);
  wire [7:0]  matrix_addr = store_write ? {store_slot, end_step} : (view_read ? view_addr : ctx_addr[7:0]);
  wire [31:0] matrix_wdata = store_write ? store_word : ctx_wdata;

  lka_sram_256x32 u_matrix (
    .clk   (clk),
    .ce    (matrix_ce),
    .we    (matrix_we),
    .addr  (matrix_addr),
    .wdata (matrix_wdata),
    .rdata (matrix_rdata)
  );

  // Enable the checks after the first reset
  // What they read is unknown until then. Nothing else reads the flag.
  reg reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that one client at most uses the port
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ({1'b0, store_write} + {1'b0, view_read} + {1'b0, ctx_access} <= 2'd1);
    end
  end

  // Check that no frame starts between a frame's last costs and its store
  // The cut decision reads act_ratio again, 21 cycles after the multiplier took it.
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(frame_start && (cost_last || min_last || term_last || sum_high_last || sum_saturate_last || sums_last
                                || end_state != END_IDLE)));
    end
  end

endmodule
