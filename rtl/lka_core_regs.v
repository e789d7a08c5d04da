// Core side of the bus crossings

module lka_core_regs (
  input  wire        clk,
  input  wire        rst_n,

  // Configuration transfer
  input  wire        cfg_request,
  input  wire [9:0]  cfg_width_m1,
  input  wire [8:0]  cfg_height_m1,
  input  wire [7:0]  cfg_lambda,
  input  wire [15:0] cfg_ratio,
  input  wire        cfg_flush,
  output reg         cfg_ack,

  // Reset states and status
  input  wire        bus_reset_flag,
  output reg         core_reset_flag,
  output reg         core_idle,

  // Event channel
  output reg         event_request,
  output reg  [3:0]  event_causes,
  input  wire        event_ack,

  // Context channel
  input  wire        ctx_request,
  input  wire        ctx_request_write,
  input  wire [9:0]  ctx_request_addr,
  input  wire [31:0] ctx_request_wdata,
  output reg         ctx_ack,
  output reg         ctx_refused,
  output reg  [31:0] ctx_answer,

  // Active set
  output reg  [9:0]  act_width_m1,
  output reg  [8:0]  act_height_m1,
  output reg  [7:0]  act_lambda,
  output reg  [15:0] act_ratio,

  // Frame and flush control
  input  wire        frame_start,
  input  wire        frame_active,
  output wire        frame_start_ok,
  input  wire        frame_finished,
  output reg         flush_start,
  input  wire        flush_finished,

  // Event causes
  input  wire        frame_written,
  input  wire        decision_written,
  input  wire        stream_error,

  // Context access to the cost unit
  output reg         ctx_valid,
  output reg         ctx_write,
  output reg  [9:0]  ctx_addr,
  output reg  [31:0] ctx_wdata,
  input  wire        ctx_done,
  input  wire [31:0] ctx_rdata
);

  localparam [9:0]  RESET_WIDTH_M1  = 10'd479;
  localparam [8:0]  RESET_HEIGHT_M1 = 9'd269;
  localparam [7:0]  RESET_LAMBDA    = 8'd4;
  localparam [15:0] RESET_RATIO     = 16'h0200;

  localparam [1:0] CFG_IDLE = 2'd0;
  localparam [1:0] CFG_COPY = 2'd1;
  localparam [1:0] CFG_ACK  = 2'd2;

  localparam [1:0] EVENT_IDLE  = 2'd0;
  localparam [1:0] EVENT_WAIT  = 2'd1;
  localparam [1:0] EVENT_DRAIN = 2'd2;

  localparam [1:0] CTX_IDLE = 2'd0;
  localparam [1:0] CTX_WAIT = 2'd1;
  localparam [1:0] CTX_ACK  = 2'd2;

  // Synchronise the bus side's levels
  wire cfg_seen;
  wire bus_reset_seen;
  wire ctx_seen;
  wire event_ack_seen;

  lka_sync2 u_cfg_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_request),
    .q     (cfg_seen)
  );

  lka_sync2 u_bus_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_reset_flag),
    .q     (bus_reset_seen)
  );

  lka_sync2 u_ctx_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctx_request),
    .q     (ctx_seen)
  );

  lka_sync2 u_event_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_ack),
    .q     (event_ack_seen)
  );

  // Flag the core reset to the bus side
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

  // Frame, flush and context activity
  reg        frame_busy;
  reg        flush_pending;
  reg        flush_busy;
  reg  [1:0] ctx_state;

  // A frame counts from the cycle of frame_start, before frame_busy rises
  wire idle = !frame_start & !frame_busy & !frame_active & !flush_pending & !flush_busy;

  assign frame_start_ok = !core_reset_flag & !frame_busy & !flush_pending & !flush_busy
                          & (ctx_state == CTX_IDLE) & !ctx_seen;

  // Copy the shadow set
  // The copy is kept only after four more cycles with the request high and
  // the bus side out of reset, so a shadow reset during the copy is dropped.
  reg  [1:0]  cfg_state;
  reg  [1:0]  cfg_window;
  reg  [9:0]  hold_width_m1;
  reg  [8:0]  hold_height_m1;
  reg  [7:0]  hold_lambda;
  reg  [15:0] hold_ratio;
  reg         hold_flush;
  reg  [9:0]  pending_width_m1;
  reg  [8:0]  pending_height_m1;
  reg  [7:0]  pending_lambda;
  reg  [15:0] pending_ratio;

  wire cfg_keep = (cfg_state == CFG_COPY) && cfg_seen && !bus_reset_seen && (cfg_window == 2'd3);

  always @(posedge clk) begin
    if (cfg_state == CFG_IDLE) begin
      hold_width_m1 <= cfg_width_m1;
      hold_height_m1 <= cfg_height_m1;
      hold_lambda <= cfg_lambda;
      hold_ratio <= cfg_ratio;
      hold_flush <= cfg_flush;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_window <= 2'd0;
      cfg_ack <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          cfg_window <= 2'd0;
          if (cfg_seen && !bus_reset_seen) begin
            cfg_state <= CFG_COPY;
          end
        end

        CFG_COPY: begin
          cfg_window <= cfg_window + 2'd1;
          if (!cfg_seen || bus_reset_seen) begin
            cfg_state <= CFG_IDLE;
          end else if (cfg_keep) begin
            cfg_ack <= 1'b1;
            cfg_state <= CFG_ACK;
          end
        end

        default: begin
          if (!cfg_seen) begin
            cfg_ack <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // Move the copy to the pending set
  always @(posedge clk) begin
    if (!rst_n) begin
      pending_width_m1 <= RESET_WIDTH_M1;
      pending_height_m1 <= RESET_HEIGHT_M1;
      pending_lambda <= RESET_LAMBDA;
      pending_ratio <= RESET_RATIO;
    end else if (cfg_keep) begin
      pending_width_m1 <= hold_width_m1;
      pending_height_m1 <= hold_height_m1;
      pending_lambda <= hold_lambda;
      pending_ratio <= hold_ratio;
    end
  end

  // Take the active set at the FRAME record, at least 4 by 2 blocks
  always @(posedge clk) begin
    if (!rst_n) begin
      act_width_m1 <= RESET_WIDTH_M1;
      act_height_m1 <= RESET_HEIGHT_M1;
      act_lambda <= RESET_LAMBDA;
      act_ratio <= RESET_RATIO;
    end else if (frame_start) begin
      act_width_m1 <= (pending_width_m1 < 10'd3) ? 10'd3 : pending_width_m1;
      act_height_m1 <= (pending_height_m1 < 9'd1) ? 9'd1 : pending_height_m1;
      act_lambda <= pending_lambda;
      act_ratio <= pending_ratio;
    end
  end

  // Track frames and flushes
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      flush_pending <= 1'b0;
      flush_busy <= 1'b0;
      flush_start <= 1'b0;
      core_idle <= 1'b1;
    end else begin
      flush_start <= 1'b0;
      if (frame_start) begin
        frame_busy <= 1'b1;
      end else if (frame_finished) begin
        frame_busy <= 1'b0;
      end
      if (cfg_keep && hold_flush) begin
        flush_pending <= 1'b1;
      end else if (flush_pending && !frame_start && !frame_busy && !frame_active && !flush_busy
                   && (ctx_state == CTX_IDLE) && !ctx_seen) begin
        flush_pending <= 1'b0;
        flush_busy <= 1'b1;
        flush_start <= 1'b1;
      end
      if (flush_finished) begin
        flush_busy <= 1'b0;
      end
      core_idle <= idle;
    end
  end

  // Send events, dropping those raised while the bus side is in reset
  reg  [1:0] event_state;
  reg  [3:0] event_pending;

  wire [3:0] event_new  = {stream_error, flush_finished, decision_written, frame_written};
  wire       event_send = (event_state == EVENT_IDLE) && (event_pending != 4'd0) && !bus_reset_seen;

  always @(posedge clk) begin
    if (event_send) begin
      event_causes <= event_pending;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      event_state <= EVENT_IDLE;
      event_pending <= 4'd0;
      event_request <= 1'b0;
    end else begin
      if (bus_reset_seen) begin
        event_pending <= 4'd0;
      end else if (event_send) begin
        event_pending <= event_new;
      end else begin
        event_pending <= event_pending | event_new;
      end
      case (event_state)
        EVENT_IDLE: begin
          if (event_send) begin
            event_request <= 1'b1;
            event_state <= EVENT_WAIT;
          end
        end

        EVENT_WAIT: begin
          if (event_ack_seen || bus_reset_seen) begin
            event_request <= 1'b0;
            event_state <= EVENT_DRAIN;
          end
        end

        default: begin
          if (!event_ack_seen) begin
            event_state <= EVENT_IDLE;
          end
        end
      endcase
    end
  end

  // Serve a context access only while idle
  // A served and a refused access raise separate levels, so that the bus side
  // takes the outcome through its synchronisers alone, even when a core reset
  // clears them.
  wire ctx_refuse = !idle || bus_reset_seen;

  always @(posedge clk) begin
    if (ctx_state == CTX_IDLE) begin
      ctx_write <= ctx_request_write;
      ctx_addr <= ctx_request_addr;
      ctx_wdata <= ctx_request_wdata;
    end
    if (ctx_state == CTX_WAIT && ctx_done) begin
      ctx_answer <= ctx_rdata;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_state <= CTX_IDLE;
      ctx_valid <= 1'b0;
      ctx_ack <= 1'b0;
      ctx_refused <= 1'b0;
    end else begin
      ctx_valid <= 1'b0;
      case (ctx_state)
        CTX_IDLE: begin
          if (ctx_seen) begin
            if (ctx_refuse) begin
              ctx_refused <= 1'b1;
              ctx_state <= CTX_ACK;
            end else begin
              ctx_valid <= 1'b1;
              ctx_state <= CTX_WAIT;
            end
          end
        end

        CTX_WAIT: begin
          if (ctx_done) begin
            ctx_ack <= 1'b1;
            ctx_state <= CTX_ACK;
          end
        end

        default: begin
          if (!ctx_seen) begin
            ctx_ack <= 1'b0;
            ctx_refused <= 1'b0;
            ctx_state <= CTX_IDLE;
          end
        end
      endcase
    end
  end

endmodule
