// Window stream ingest

module lka_window_ingest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [255:0] win_tdata,
  input  wire         win_tvalid,
  output reg          win_tready,
  input  wire         win_tlast,
  input  wire         win_tuser,

  input  wire [9:0]   act_width_m1,
  input  wire [8:0]   act_height_m1,
  input  wire         frame_start_ok,
  input  wire         engine_idle,
  input  wire         block_start,

  output wire         frame_accept,
  output reg          frame_start,
  output reg          frame_first,
  output reg          stream_error,

  input  wire [14:0]  role_bank,
  input  wire [2:0]   spare_bank,
  output reg          preload_valid,
  output reg  [2:0]   preload_role,

  output reg  [1:0]   write_valid,
  output reg  [5:0]   write_bank,
  output reg  [15:0]  write_address,
  output reg  [255:0] write_data,
  output reg          write_hold,
  input  wire [5:0]   write_room,

  output wire         block_write_valid,
  output wire [1:0]   block_write_beat,
  output reg          block_write_buffer,
  output wire [255:0] block_write_data,

  output reg          block_ready,
  output reg  [9:0]   block_bx,
  output reg  [8:0]   block_by,
  output reg          block_last
);

  localparam [3:0] TYPE_FRAME  = 4'd1;
  localparam [3:0] TYPE_FILL   = 4'd2;
  localparam [3:0] TYPE_COLUMN = 4'd3;
  localparam [3:0] TYPE_ROW    = 4'd4;
  localparam [3:0] TYPE_BLOCK  = 4'd5;

  // Record places in the frame order
  localparam [1:0] EXPECT_FRAME  = 2'd0;
  localparam [1:0] EXPECT_FILL   = 2'd1;
  localparam [1:0] EXPECT_UPDATE = 2'd2;
  localparam [1:0] EXPECT_BLOCK  = 2'd3;

  function [7:0] data_beats;
    input [3:0] kind;
    begin
      case (kind)
        TYPE_FILL:   data_beats = 8'd128;
        TYPE_COLUMN: data_beats = 8'd80;
        TYPE_ROW:    data_beats = 8'd140;
        TYPE_BLOCK:  data_beats = 8'd3;
        default:     data_beats = 8'd0;
      endcase
    end
  endfunction

  // Port record tracker
  // After the last beat of a BLOCK record the port stays closed until that block
  // starts, so that the next record cannot overwrite data the previous block reads.
  // After a stream error no block starts, so the port stays open to drop beats.
  reg  [3:0] port_type;
  reg  [7:0] port_left;
  reg        port_hold;
  reg        error_state;
  wire       port_accept = win_tvalid & win_tready;
  wire       port_block_end = port_accept & ~win_tuser & (port_type == TYPE_BLOCK) & (port_left == 8'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      port_type <= 4'd0;
      port_left <= 8'd0;
    end else if (port_accept) begin
      if (win_tuser) begin
        port_type <= win_tdata[3:0];
        port_left <= data_beats(win_tdata[3:0]);
      end else begin
        port_left <= port_left - 8'd1;
      end
    end
  end

  // Skid buffer: the head beat and one spare
  reg  [257:0] skid_head;
  reg  [257:0] skid_spare;
  reg  [1:0]   skid_count;
  wire         consume;
  wire         skid_push = port_accept;
  wire [1:0]   skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, consume};
  wire         hold_next = ((port_hold & ~block_start) | port_block_end) & ~error_state;
  wire [257:0] port_beat = {win_tuser, win_tlast, win_tdata};

  // Load a free register from the port whether or not a beat arrives, so that
  // win_tvalid reaches only the count; the count tells which beats are held.
  wire         head_from_port = (skid_count == 2'd0) | ((skid_count == 2'd1) & consume);
  wire         head_from_spare = consume & (skid_count == 2'd2);
  wire         spare_from_port = (skid_count == 2'd1);

  // Load the port registers on the ungated clock. A gated clock here races, in
  // simulation, with a source that drives the stream with nonblocking assignments.
  always @(posedge clk) begin
    if (head_from_port) begin
      skid_head <= port_beat;
    end else if (head_from_spare) begin
      skid_head <= skid_spare;
    end
    if (spare_from_port) begin
      skid_spare <= port_beat;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      port_hold <= 1'b0;
      win_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      port_hold <= hold_next;
      win_tready <= ~hold_next & (skid_count_next != 2'd2);
    end
  end

  // Head beat
  wire [257:0] head = skid_head;
  wire         head_valid = (skid_count != 2'd0);
  wire         head_user = head[257];
  wire         head_last = head[256];
  wire [255:0] head_data = head[255:0];
  wire [3:0]   head_type = head_data[3:0];
  wire [2:0]   head_role = head_data[6:4];
  wire         head_bit8 = head_data[8];

  // Parser state
  reg  [1:0] expect_place;
  reg  [1:0] resume_place;
  reg        in_record;
  reg  [3:0] record_type;
  reg        record_next_frame;
  reg  [2:0] record_bank;
  reg  [7:0] beats_left;
  reg        fill_second;
  reg  [1:0] words_done;
  reg  [1:0] block_beat;
  reg  [4:0] fill_mask;

  // Word counters of the record in progress
  reg  [7:0] fill_word;
  reg  [2:0] word_role;
  reg  [4:0] word_row;
  reg  [2:0] word_column;

  // Next block position
  reg  [9:0] next_bx;
  reg  [8:0] next_by;
  reg        next_row_start;
  reg        next_is_first;
  reg        next_is_second;

  wire       row_end = next_by[0] ? (next_bx == 10'd0) : (next_bx == act_width_m1);
  wire       frame_end = row_end & (next_by == act_height_m1);

  // Header checks
  wire header_seen = head_valid & ~in_record & ~error_state;
  wire type_frame = (head_type == TYPE_FRAME);
  wire type_fill = (head_type == TYPE_FILL);
  wire type_column = (head_type == TYPE_COLUMN);
  wire type_row = (head_type == TYPE_ROW);
  wire type_block = (head_type == TYPE_BLOCK);
  wire preload_place = ((expect_place == EXPECT_UPDATE) & ~next_is_second) | (expect_place == EXPECT_BLOCK);
  wire preload_ok = type_fill & head_bit8 & preload_place & ~preload_valid & (head_role <= 3'd4);

  reg place_ok;

  always @(*) begin
    case (expect_place)
      EXPECT_FRAME:  place_ok = type_frame;
      EXPECT_FILL:   place_ok = (type_fill & ~head_bit8 & (head_role <= 3'd4)) | (type_block & (fill_mask == 5'h1f));
      EXPECT_UPDATE: place_ok = (next_row_start ? type_row : type_column) | preload_ok;
      default:       place_ok = type_block | preload_ok;
    endcase
  end

  wire header_error = header_seen & (~head_user | ~place_ok | (head_last != type_frame));
  assign frame_accept = header_seen & ~header_error & type_frame & frame_start_ok & engine_idle;
  wire record_open = header_seen & ~header_error & ~type_frame;

  // Register the frame start for its run to the cost unit
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      frame_start <= frame_accept;
      frame_first <= frame_accept & head_bit8;
    end
  end

  // Data beat checks
  wire data_seen = head_valid & in_record & ~error_state;
  wire data_error = data_seen & (head_user | (head_last != (beats_left == 8'd1)));
  wire data_ok = data_seen & ~data_error;

  // Word placement
  wire [2:0] second_role = (word_role == 3'd4) ? 3'd0 : word_role + 3'd1;
  wire       second_wraps = (word_role == 3'd4);
  wire [4:0] column_row_second = word_row + {4'd0, second_wraps};
  wire [2:0] row_column_second = second_wraps ? ((word_column == 3'd6) ? 3'd0 : word_column + 3'd1) : word_column;
  wire [4:0] row_row_second = word_row + {4'd0, second_wraps & (word_column == 3'd6)};

  wire [4:0] column_base = {next_by[1:0], 3'd0} + 5'd20;
  wire [2:0] column_k = next_bx[2:0] + (next_by[0] ? 3'd5 : 3'd3);
  wire [4:0] row_base = {next_by[1:0], 3'd0} + 5'd12;
  wire [2:0] row_k = next_bx[2:0] + 3'd5;

  // Maps padded to eight entries, so that no index runs past the end
  wire [23:0] bank_of_role = {9'd0, role_bank};
  wire [7:0]  room_of_bank = {2'd0, write_room};

  reg  [7:0] address0;
  reg  [7:0] address1;
  reg  [2:0] bank0;
  reg  [2:0] bank1;

  always @(*) begin
    case (record_type)
      TYPE_COLUMN: begin
        address0 = {column_base + word_row, column_k};
        address1 = {column_base + column_row_second, column_k};
        bank0 = bank_of_role[3*word_role +: 3];
        bank1 = bank_of_role[3*second_role +: 3];
      end
      TYPE_ROW: begin
        address0 = {row_base + word_row, row_k + word_column};
        address1 = {row_base + row_row_second, row_k + row_column_second};
        bank0 = bank_of_role[3*word_role +: 3];
        bank1 = bank_of_role[3*second_role +: 3];
      end
      default: begin
        address0 = {fill_word[7:3] + 5'd20, fill_word[2:0] + 3'd4};
        address1 = address0;
        bank0 = record_bank;
        bank1 = record_bank;
      end
    endcase
  end

  // Bank write requests
  // FILL sends both words of a beat to one bank, one word a cycle. COLUMN and ROW
  // words of a beat go to two different banks and may be taken in either order.
  wire is_fill = (record_type == TYPE_FILL);
  wire is_update = (record_type == TYPE_COLUMN) | (record_type == TYPE_ROW);
  wire is_block = (record_type == TYPE_BLOCK);
  // ROW and FILL words of the frame wait in the bank buffers until the reads end
  wire hold_words = ~((record_type == TYPE_COLUMN) | (is_fill & record_next_frame));
  wire room0 = room_of_bank[bank0];
  wire room1 = room_of_bank[bank1];

  wire fill_push = data_ok & is_fill & room0;
  wire push0 = fill_push ? ~fill_second : (data_ok & is_update & ~words_done[0] & room0);
  wire push1 = fill_push ? fill_second : (data_ok & is_update & ~words_done[1] & room1);
  wire update_done = ((words_done[0] | push0) & (words_done[1] | push1));
  wire beat_done = data_ok & (is_block | (is_fill & fill_push & fill_second) | (is_update & update_done));

  // Register the requests before their run to the bank channels
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 2'd0;
    end else begin
      write_valid <= {push1, push0};
    end
  end

  wire gclk_request;

  lka_clock_gate u_gate_request (
    .clk     (clk),
    .enable  (push0 | push1),
    .scan_en (scan_en),
    .gclk    (gclk_request)
  );

  always @(posedge gclk_request) begin
    write_bank <= {bank1, bank0};
    write_address <= {address1, address0};
    write_data <= head_data;
    write_hold <= hold_words;
  end

  assign block_write_valid = data_ok & is_block;
  assign block_write_beat = block_beat;
  assign block_write_data = head_data;

  wire error_now = header_error | data_error;
  wire record_end = beat_done & (beats_left == 8'd1);

  assign consume = frame_accept | record_open | beat_done | (head_valid & error_state);

  // Parser registers
  always @(posedge clk) begin
    if (!rst_n) begin
      expect_place <= EXPECT_FRAME;
      resume_place <= EXPECT_FRAME;
      in_record <= 1'b0;
      record_type <= 4'd0;
      record_next_frame <= 1'b0;
      record_bank <= 3'd0;
      beats_left <= 8'd0;
      fill_second <= 1'b0;
      words_done <= 2'd0;
      block_beat <= 2'd0;
      fill_mask <= 5'd0;
      error_state <= 1'b0;
      stream_error <= 1'b0;
      preload_valid <= 1'b0;
      preload_role <= 3'd0;
      fill_word <= 8'd0;
      word_role <= 3'd0;
      word_row <= 5'd0;
      word_column <= 3'd0;
      next_bx <= 10'd0;
      next_by <= 9'd0;
      next_row_start <= 1'b1;
      next_is_first <= 1'b1;
      next_is_second <= 1'b0;
      block_write_buffer <= 1'b0;
      block_ready <= 1'b0;
      block_bx <= 10'd0;
      block_by <= 9'd0;
      block_last <= 1'b0;
    end else begin
      stream_error <= error_now;
      if (error_now) begin
        error_state <= 1'b1;
      end

      if (block_start) begin
        block_ready <= 1'b0;
      end

      // Start a frame
      if (frame_accept) begin
        expect_place <= EXPECT_FILL;
        fill_mask <= preload_valid ? (5'd1 << preload_role) : 5'd0;
        preload_valid <= 1'b0;
        next_bx <= 10'd0;
        next_by <= 9'd0;
        next_row_start <= 1'b1;
        next_is_first <= 1'b1;
        next_is_second <= 1'b0;
        block_write_buffer <= 1'b0;
      end

      // Open a record
      if (record_open) begin
        in_record <= 1'b1;
        record_type <= head_type;
        record_next_frame <= type_fill & head_bit8;
        beats_left <= data_beats(head_type);
        fill_second <= 1'b0;
        words_done <= 2'd0;
        block_beat <= 2'd0;
        fill_word <= 8'd0;
        word_role <= 3'd0;
        word_row <= 5'd0;
        word_column <= 3'd0;
        if (type_fill & head_bit8) begin
          record_bank <= spare_bank;
          preload_valid <= 1'b1;
          preload_role <= head_role;
          resume_place <= expect_place;
        end else begin
          record_bank <= bank_of_role[3*head_role +: 3];
          resume_place <= expect_place;
        end
        if (type_fill & ~head_bit8) begin
          fill_mask <= fill_mask | (5'd1 << head_role);
        end
      end

      // Count words
      if (fill_push) begin
        fill_second <= ~fill_second;
        fill_word <= fill_word + 8'd1;
      end
      if (is_update & data_ok) begin
        if (beat_done) begin
          words_done <= 2'd0;
        end else begin
          words_done <= words_done | {push1, push0};
        end
      end
      if (beat_done & is_update) begin
        word_role <= (second_role == 3'd4) ? 3'd0 : second_role + 3'd1;
        if (record_type == TYPE_COLUMN) begin
          word_row <= column_row_second + {4'd0, second_role == 3'd4};
        end else if (second_role == 3'd4) begin
          word_column <= (row_column_second == 3'd6) ? 3'd0 : row_column_second + 3'd1;
          word_row <= row_row_second + {4'd0, row_column_second == 3'd6};
        end else begin
          word_column <= row_column_second;
          word_row <= row_row_second;
        end
      end
      if (beat_done & is_block) begin
        block_beat <= block_beat + 2'd1;
      end
      if (beat_done) begin
        beats_left <= beats_left - 8'd1;
      end

      // Close a record
      if (record_end) begin
        in_record <= 1'b0;
        if (is_block) begin
          block_ready <= 1'b1;
          block_bx <= next_bx;
          block_by <= next_by;
          block_last <= frame_end;
          block_write_buffer <= ~block_write_buffer;
          next_is_first <= 1'b0;
          next_is_second <= next_is_first;
          expect_place <= frame_end ? EXPECT_FRAME : EXPECT_UPDATE;
          next_row_start <= row_end;
          if (row_end) begin
            next_by <= next_by + 9'd1;
          end else if (next_by[0]) begin
            next_bx <= next_bx - 10'd1;
          end else begin
            next_bx <= next_bx + 10'd1;
          end
        end else if (is_update) begin
          expect_place <= EXPECT_BLOCK;
        end else if (record_next_frame) begin
          expect_place <= resume_place;
        end else begin
          expect_place <= EXPECT_FILL;
        end
      end
    end
  end

endmodule
