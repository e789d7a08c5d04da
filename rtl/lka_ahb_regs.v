// AHB-Lite register slave

module lka_ahb_regs #(
  parameter LANES = 8
) (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        bus_rst_n,

  // AHB-Lite
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output reg         bus_ready,
  output reg         bus_reset_wait,
  output reg  [31:0] hrdata,
  output reg         hresp,
  output reg         irq,

  // Configuration transfer
  output reg         cfg_request,
  output reg  [9:0]  cfg_width_m1,
  output reg  [8:0]  cfg_height_m1,
  output reg  [7:0]  cfg_lambda,
  output reg  [15:0] cfg_ratio,
  output reg         cfg_flush,
  input  wire        cfg_ack,

  // Reset states and status
  output reg         bus_reset_flag,
  input  wire        core_reset_flag,
  input  wire        core_idle,

  // Event channel
  input  wire        event_request,
  input  wire [3:0]  event_causes,
  output reg         event_ack,

  // Context channel
  output reg         ctx_request,
  output wire        ctx_request_write,
  output wire [9:0]  ctx_request_addr,
  output reg  [31:0] ctx_request_wdata,
  input  wire        ctx_ack,
  input  wire        ctx_refused,
  input  wire [31:0] ctx_answer
);

  localparam [9:0]  RESET_WIDTH_M1  = 10'd479;
  localparam [8:0]  RESET_HEIGHT_M1 = 9'd269;
  localparam [7:0]  RESET_LAMBDA    = 8'd4;
  localparam [15:0] RESET_RATIO     = 16'h0200;

  // Register word addresses
  localparam [9:0] ADDR_ID          = 10'd0;
  localparam [9:0] ADDR_CONTROL     = 10'd1;
  localparam [9:0] ADDR_FRAME_SIZE  = 10'd2;
  localparam [9:0] ADDR_LAMBDA      = 10'd3;
  localparam [9:0] ADDR_SCENE_RATIO = 10'd4;
  localparam [9:0] ADDR_STATUS      = 10'd5;
  localparam [9:0] ADDR_IRQ_STATUS  = 10'd6;
  localparam [9:0] ADDR_IRQ_ENABLE  = 10'd7;
  localparam [9:0] ADDR_CTX_SLOTS   = 10'd8;
  localparam [9:0] ADDR_CTX_FRAME   = 10'd9;

  // Data phase states
  localparam [2:0] PHASE_IDLE   = 3'd0;
  localparam [2:0] PHASE_ACCESS = 3'd1;
  localparam [2:0] PHASE_RESET  = 3'd2;
  localparam [2:0] PHASE_CONFIG = 3'd3;
  localparam [2:0] PHASE_FREE   = 3'd4;
  localparam [2:0] PHASE_CTX    = 3'd5;
  localparam [2:0] PHASE_ERROR1 = 3'd6;
  localparam [2:0] PHASE_ERROR2 = 3'd7;

  localparam [1:0] CFG_IDLE  = 2'd0;
  localparam [1:0] CFG_REQ   = 2'd1;
  localparam [1:0] CFG_DRAIN = 2'd2;

  localparam [31:0] ID_VALUE = {16'h4C4B, 8'd2, LANES[7:0]};

  // Synchronise the core side's levels
  wire cfg_ack_seen;
  wire core_reset_seen;
  wire core_idle_seen;
  wire event_seen;
  wire ctx_ack_seen;
  wire ctx_refused_seen;

  lka_sync2 u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  lka_sync2 u_core_reset_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (core_reset_flag),
    .q     (core_reset_seen)
  );

  lka_sync2 u_core_idle_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (core_idle),
    .q     (core_idle_seen)
  );

  lka_sync2 u_event_request_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (event_request),
    .q     (event_seen)
  );

  lka_sync2 u_ctx_ack_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (ctx_ack),
    .q     (ctx_ack_seen)
  );

  lka_sync2 u_ctx_refused_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (ctx_refused),
    .q     (ctx_refused_seen)
  );

  // Flag the bus reset to the core side
  reg  [1:0] settle;

  always @(posedge hclk) begin
    if (!bus_rst_n) begin
      bus_reset_flag <= 1'b1;
      settle <= 2'b00;
    end else begin
      bus_reset_flag <= 1'b0;
      settle <= {settle[0], 1'b1};
    end
  end

  // Serve nothing until the synchronisers hold values from after the reset,
  // two edges after the rest of the slave is released.
  wire slave_run = settle[1];

  // Data phase registers
  // These take hresetn itself, so a transfer in the first cycle after the
  // release is captured and then held with wait states. The direction and
  // address carry a context request to the core and take no reset, so that an
  // hresetn edge cannot change them under a request that rises at that edge.
  reg  [2:0] phase;
  reg        data_write;
  reg  [9:0] data_addr;
  reg        data_size_ok;

  // Decode the bus, or a transfer held over the release
  wire       held      = (phase == PHASE_RESET);
  wire       new_valid = held | (bus_ready & hsel & hready & htrans[1]);
  wire       a_write   = held ? data_write   : hwrite;
  wire [9:0] a_addr    = held ? data_addr    : haddr[11:2];
  wire       a_size_ok = held ? data_size_ok : (hsize == 3'b010);
  wire       a_ctx     = (a_addr == ADDR_CTX_SLOTS) | (a_addr == ADDR_CTX_FRAME) | (a_addr[9:8] == 2'b01);
  wire       a_config  = (a_addr == ADDR_CONTROL) | (a_addr == ADDR_FRAME_SIZE)
                       | (a_addr == ADDR_LAMBDA) | (a_addr == ADDR_SCENE_RATIO);

  // Write at the last edge of the data phase
  wire       write_now   = (phase == PHASE_ACCESS) & data_write;
  wire       commit_now  = write_now & (data_addr == ADDR_CONTROL) & (hwdata[1:0] != 2'b00);

  // Run the configuration handshake
  reg  [1:0] cfg_state;
  reg        core_reset_before;
  reg        resend_pending;

  wire       cfg_busy   = (cfg_state != CFG_IDLE) | cfg_ack_seen;
  wire       cfg_commit = commit_now & !core_reset_seen;
  wire       cfg_resend = resend_pending & !cfg_busy & !core_reset_seen;
  wire       cfg_start  = cfg_commit | cfg_resend;
  reg        cfg_busy_next;

  always @(*) begin
    cfg_busy_next = cfg_busy | cfg_start;
    if (cfg_state == CFG_REQ && core_reset_seen) begin
      cfg_busy_next = cfg_ack_seen;
    end else if (cfg_state == CFG_DRAIN && (!cfg_ack_seen || core_reset_seen)) begin
      cfg_busy_next = cfg_ack_seen;
    end
  end

  always @(posedge hclk) begin
    if (!bus_rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_request <= 1'b0;
      cfg_flush <= 1'b0;
      core_reset_before <= 1'b0;
      resend_pending <= 1'b0;
    end else begin
      core_reset_before <= core_reset_seen;
      if (core_reset_seen) begin
        resend_pending <= 1'b0;
      end else if (core_reset_before) begin
        resend_pending <= 1'b1;
      end else if (cfg_start) begin
        resend_pending <= 1'b0;
      end
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_start) begin
            cfg_request <= 1'b1;
            cfg_flush <= cfg_commit & hwdata[1];
            cfg_state <= CFG_REQ;
          end
        end

        CFG_REQ: begin
          if (core_reset_seen) begin
            cfg_request <= 1'b0;
            cfg_state <= CFG_IDLE;
          end else if (cfg_ack_seen) begin
            cfg_request <= 1'b0;
            cfg_state <= CFG_DRAIN;
          end
        end

        default: begin
          if (!cfg_ack_seen || core_reset_seen) begin
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // Compute the shadow and interrupt registers
  reg  [9:0]  width_next;
  reg  [8:0]  height_next;
  reg  [7:0]  lambda_next;
  reg  [15:0] ratio_next;
  reg  [3:0]  irq_status;
  reg  [3:0]  irq_enable;
  reg  [3:0]  irq_status_next;
  reg  [3:0]  irq_enable_next;

  wire [3:0]  event_set = (event_seen & !event_ack) ? event_causes : 4'd0;

  always @(*) begin
    width_next = cfg_width_m1;
    height_next = cfg_height_m1;
    lambda_next = cfg_lambda;
    ratio_next = cfg_ratio;
    irq_status_next = irq_status | event_set;
    irq_enable_next = irq_enable;
    if (write_now) begin
      case (data_addr)
        ADDR_FRAME_SIZE: begin
          width_next = hwdata[9:0];
          height_next = hwdata[24:16];
        end
        ADDR_LAMBDA: begin
          lambda_next = hwdata[7:0];
        end
        ADDR_SCENE_RATIO: begin
          ratio_next = hwdata[15:0];
        end
        ADDR_IRQ_STATUS: begin
          irq_status_next = (irq_status & ~hwdata[3:0]) | event_set;
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable_next = hwdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge hclk) begin
    if (!bus_rst_n) begin
      cfg_width_m1 <= RESET_WIDTH_M1;
      cfg_height_m1 <= RESET_HEIGHT_M1;
      cfg_lambda <= RESET_LAMBDA;
      cfg_ratio <= RESET_RATIO;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      event_ack <= 1'b0;
      irq <= 1'b0;
    end else begin
      cfg_width_m1 <= width_next;
      cfg_height_m1 <= height_next;
      cfg_lambda <= lambda_next;
      cfg_ratio <= ratio_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      event_ack <= event_seen;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read the registers as they will be after this edge
  // A read right behind a write to the same register then returns the new value.
  reg  [31:0] read_value;

  always @(*) begin
    case (a_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_FRAME_SIZE:  read_value = {7'd0, height_next, 6'd0, width_next};
      ADDR_LAMBDA:      read_value = {24'd0, lambda_next};
      ADDR_SCENE_RATIO: read_value = {16'd0, ratio_next};
      ADDR_STATUS:      read_value = {29'd0, core_reset_seen, core_idle_seen, cfg_busy_next};
      ADDR_IRQ_STATUS:  read_value = {28'd0, irq_status_next};
      ADDR_IRQ_ENABLE:  read_value = {28'd0, irq_enable_next};
      default:          read_value = 32'd0;
    endcase
  end

  // Choose the outcome of a new transfer
  reg [2:0] dispatch;

  always @(*) begin
    if (!slave_run) begin
      dispatch = PHASE_RESET;
    end else if (!a_size_ok) begin
      dispatch = PHASE_ERROR1;
    end else if (a_ctx) begin
      dispatch = (core_idle_seen && !core_reset_seen) ? PHASE_FREE : PHASE_ERROR1;
    end else if (a_write && a_config && cfg_busy_next) begin
      dispatch = PHASE_CONFIG;
    end else begin
      dispatch = PHASE_ACCESS;
    end
  end

  // Sequence the data phase
  reg [2:0] phase_next;

  always @(*) begin
    phase_next = phase;
    case (phase)
      PHASE_RESET: begin
        phase_next = dispatch;
      end

      PHASE_CONFIG: begin
        if (!cfg_busy_next) begin
          phase_next = PHASE_ACCESS;
        end
      end

      PHASE_FREE: begin
        if (core_reset_seen) begin
          phase_next = PHASE_ERROR1;
        end else if (!ctx_ack_seen && !ctx_refused_seen) begin
          phase_next = PHASE_CTX;
        end
      end

      PHASE_CTX: begin
        if (core_reset_seen || ctx_refused_seen) begin
          phase_next = PHASE_ERROR1;
        end else if (ctx_ack_seen) begin
          phase_next = PHASE_ACCESS;
        end
      end

      PHASE_ERROR1: begin
        phase_next = PHASE_ERROR2;
      end

      default: begin
        phase_next = new_valid ? dispatch : PHASE_IDLE;
      end
    endcase
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      bus_ready <= 1'b1;
      bus_reset_wait <= 1'b0;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      data_size_ok <= 1'b0;
      ctx_request <= 1'b0;
    end else begin
      phase <= phase_next;
      bus_ready <= (phase_next == PHASE_IDLE) | (phase_next == PHASE_ACCESS) | (phase_next == PHASE_ERROR2);
      bus_reset_wait <= (phase_next == PHASE_RESET);
      hresp <= (phase_next == PHASE_ERROR1) | (phase_next == PHASE_ERROR2);
      if (new_valid) begin
        data_size_ok <= a_size_ok;
      end
      if (new_valid && !a_write && phase_next == PHASE_ACCESS) begin
        hrdata <= read_value;
      end else if (phase == PHASE_CTX && phase_next == PHASE_ACCESS && !data_write) begin
        hrdata <= ctx_answer;
      end
      if (phase == PHASE_FREE && phase_next == PHASE_CTX) begin
        ctx_request <= 1'b1;
      end else if (phase == PHASE_CTX && phase_next != PHASE_CTX) begin
        ctx_request <= 1'b0;
      end
    end
  end

  // Hold the transfer's direction and address
  always @(posedge hclk) begin
    if (new_valid) begin
      data_write <= a_write;
      data_addr <= a_addr;
    end
  end

  // Take the context write data from the data phase
  always @(posedge hclk) begin
    if (phase == PHASE_FREE) begin
      ctx_request_wdata <= hwdata;
    end
  end

  assign ctx_request_write = data_write;
  assign ctx_request_addr = data_addr;

endmodule
