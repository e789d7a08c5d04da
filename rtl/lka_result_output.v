// Result records and stream

module lka_result_output (
  input  wire         clk,
  input  wire         rst_n,

  // Block record
  input  wire         blk_valid,
  input  wire [191:0] blk_costs,
  input  wire [59:0]  blk_vectors,
  output reg          block_start_ok,

  // Frame record
  input  wire         frame_request,
  output reg          frame_taken,
  input  wire [15:0]  frame_number,
  input  wire         frame_cut,
  input  wire         frame_is_first,
  input  wire [287:0] frame_sums,
  output reg          frame_written,

  // Decision record
  input  wire         decision_request,
  output reg          decision_taken,
  input  wire [2:0]   decision_length,
  input  wire         decision_intra,
  input  wire         decision_flush,
  input  wire [15:0]  decision_frame,
  input  wire [35:0]  decision_cost,
  input  wire [3:0]   decision_bcount,
  output reg          decision_written,

  // Result stream
  output reg  [127:0] res_tdata,
  output reg          res_tvalid,
  input  wire         res_tready,
  output reg          res_tlast,
  output reg          res_tuser
);

  localparam [3:0] TYPE_BLOCK    = 4'd1;
  localparam [3:0] TYPE_FRAME    = 4'd2;
  localparam [3:0] TYPE_DECISION = 4'd3;

  // Leave room for the blocks in flight and the frame and decision records after them
  localparam [7:0] BLOCK_LIMIT = 8'd104;

  // Buffer occupancy, in entries reserved and not yet sent
  reg  [7:0]   used;
  wire         entry_sent;

  // Write stage
  reg          write_valid;
  reg  [255:0] write_data;
  reg  [7:0]   write_pointer;
  reg          write_frame_end;
  reg          write_decision;
  reg          frame_second;

  // Record entries
  wire [255:0] block_entry    = {blk_costs, blk_vectors, TYPE_BLOCK};
  wire [255:0] frame_entry0   = {frame_sums[223:0], frame_number, 10'd0, frame_is_first, frame_cut, TYPE_FRAME};
  wire [255:0] frame_entry1   = {192'd0, frame_sums[287:224]};
  wire [255:0] decision_entry = {180'd0, decision_bcount, 4'd0, decision_cost, decision_frame, 7'd0,
                                 decision_flush, decision_intra, decision_length, TYPE_DECISION};

  wire         frame_room    = (used <= 8'd126);
  wire         decision_room = (used <= 8'd127);
  wire         take_frame    = !blk_valid & !frame_second & frame_request & !frame_taken & frame_room;
  wire         take_decision = !blk_valid & !frame_second & !take_frame & decision_request & !decision_taken & decision_room;
  wire         load_entry    = blk_valid | take_frame | frame_second | take_decision;

  // Pack one entry a cycle, a block record first
  always @(posedge clk) begin
    if (blk_valid) begin
      write_data <= block_entry;
    end else if (frame_second) begin
      write_data <= frame_entry1;
    end else if (take_frame) begin
      write_data <= frame_entry0;
    end else if (take_decision) begin
      write_data <= decision_entry;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pointer <= 8'd0;
      write_frame_end <= 1'b0;
      write_decision <= 1'b0;
      frame_second <= 1'b0;
      frame_taken <= 1'b0;
      decision_taken <= 1'b0;
      frame_written <= 1'b0;
      decision_written <= 1'b0;
    end else begin
      write_valid <= load_entry;
      write_frame_end <= frame_second;
      write_decision <= take_decision;
      frame_second <= take_frame;
      frame_taken <= frame_second;
      decision_taken <= take_decision;
      frame_written <= write_valid & write_frame_end;
      decision_written <= write_valid & write_decision;
      if (load_entry) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      used <= 8'd0;
      block_start_ok <= 1'b0;
    end else begin
      used <= used + {7'd0, load_entry} - {7'd0, entry_sent};
      block_start_ok <= (used <= BLOCK_LIMIT);
    end
  end

  // Read ahead into the held macro outputs
  reg  [7:0]   read_pointer;
  reg  [7:0]   unread;
  reg  [1:0]   read_ahead;
  reg  [7:0]   head_pointer;
  reg          head_half;
  reg          head_continued;
  reg          beat_moved;
  wire [255:0] buffer0_rdata;
  wire [255:0] buffer1_rdata;

  // Write the entry one below the write pointer
  wire [7:0]   write_entry = write_pointer - 8'd1;
  wire         write_bank  = write_entry[0];

  // Let a write to the same macro go first
  wire         read_issue = (unread != 8'd0) && (read_ahead != 2'd2)
                            && !(write_valid && (write_bank == read_pointer[0]));

  wire         write0 = write_valid & ~write_entry[0];
  wire         write1 = write_valid & write_entry[0];
  wire         read0  = read_issue & ~read_pointer[0];
  wire         read1  = read_issue & read_pointer[0];

  lka_sram_64x256 u_buffer0 (
    .clk   (clk),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? write_entry[6:1] : read_pointer[6:1]),
    .wdata (write_data),
    .rdata (buffer0_rdata)
  );

  lka_sram_64x256 u_buffer1 (
    .clk   (clk),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? write_entry[6:1] : read_pointer[6:1]),
    .wdata (write_data),
    .rdata (buffer1_rdata)
  );

  // The head state trails the stream by one beat, so res_tready only loads
  // registers. beat_moved says whether the candidate beat at the head has
  // already gone, in which case the beat after it is the next to send.
  wire [255:0] head_entry = head_pointer[0] ? buffer1_rdata : buffer0_rdata;
  wire [255:0] next_entry = head_pointer[0] ? buffer0_rdata : buffer1_rdata;
  wire         head_frame = !head_continued && (head_entry[3:0] == TYPE_FRAME);
  wire         head_ready = (read_ahead != 2'd0);
  wire         next_ready = (read_ahead == 2'd2);

  // Select the beat at the head or the one after it
  wire [127:0] this_data  = head_half ? head_entry[255:128] : head_entry[127:0];
  wire         this_first = !head_half & !head_continued;
  wire         this_last  = head_half & !head_frame;
  wire [127:0] after_data = head_half ? next_entry[127:0] : head_entry[255:128];
  wire         after_first = head_half & !head_frame;
  wire         after_last  = !head_half & !head_frame;
  wire         after_ready = head_half ? next_ready : head_ready;

  wire [127:0] beat_data  = beat_moved ? after_data  : this_data;
  wire         beat_first = beat_moved ? after_first : this_first;
  wire         beat_last  = beat_moved ? after_last  : this_last;
  wire         beat_ready = beat_moved ? after_ready : head_ready;

  // Load the output register when the sink has taken the beat
  wire         beat_load  = !res_tvalid | res_tready;

  always @(posedge clk) begin
    if (beat_load) begin
      res_tdata <= beat_data;
      res_tuser <= beat_first;
      res_tlast <= beat_last;
    end
  end

  // Free an entry once the head has passed it
  assign entry_sent = beat_moved & head_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      beat_moved <= 1'b0;
      read_pointer <= 8'd0;
      unread <= 8'd0;
      read_ahead <= 2'd0;
      head_pointer <= 8'd0;
      head_half <= 1'b0;
      head_continued <= 1'b0;
    end else begin
      if (beat_load) begin
        res_tvalid <= beat_ready;
      end
      beat_moved <= beat_load & beat_ready;
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      unread <= unread + {7'd0, write_valid} - {7'd0, read_issue};
      read_ahead <= read_ahead + {1'b0, read_issue} - {1'b0, entry_sent};
      if (beat_moved) begin
        head_half <= !head_half;
      end
      if (beat_moved && head_half) begin
        head_pointer <= head_pointer + 8'd1;
        head_continued <= head_frame;
      end
    end
  end

  // Enable the checks after the first reset
  // What they read is unknown until then. Nothing else reads the flag.
  reg reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check macro access and buffer room
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(blk_valid && used == 8'd128));
      assert (!(write_valid && read_issue && (write_bank == read_pointer[0])));
    end
  end

endmodule
