// Reference model self-test

module model_selftest;

  import lka_model_pkg::*;

  int passed = 0;
  int failed = 0;
  int unsigned seed = 1;

  function automatic void report(string name, bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic bit check(string what, int got, int want);
    if (got != want) begin
      $display("  %s: got %0d, expected %0d", what, got, want);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit check_entry(string what, entry_t got, entry_t want);
    if (got != want) begin
      $display("  %s: got %h", what, got);
      $display("  %s: expected %h", what, want);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic byte unsigned next_random();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed[23:16];
  endfunction

  function automatic lka_frame flat_frame(int columns, int rows, int value);
    lka_frame frame;
    frame = new(8 * columns, 8 * rows);
    foreach (frame.pix[k]) begin
      frame.pix[k] = 8'(value);
    end
    return frame;
  endfunction

  function automatic lka_frame random_frame(int columns, int rows);
    lka_frame frame;
    frame = new(8 * columns, 8 * rows);
    foreach (frame.pix[k]) begin
      frame.pix[k] = next_random();
    end
    return frame;
  endfunction

  // Content of source displaced by (dx, dy), so the true vector is (dx, dy)
  function automatic lka_frame moved_frame(lka_frame source, int dx, int dy);
    lka_frame frame;
    frame = new(source.width_px, source.height_px);
    for (int y = 0; y < frame.height_px; y++) begin
      for (int x = 0; x < frame.width_px; x++) begin
        frame.pix[y * frame.width_px + x] = source.at(x + dx, y + dy);
      end
    end
    return frame;
  endfunction

  // Vertical ramp 2 * (Y + offset) + 20, constant along each row
  function automatic lka_frame ramp_frame(int columns, int rows, int offset);
    lka_frame frame;
    frame = new(8 * columns, 8 * rows);
    for (int y = 0; y < frame.height_px; y++) begin
      for (int x = 0; x < frame.width_px; x++) begin
        frame.pix[y * frame.width_px + x] = 8'(2 * (y + offset) + 20);
      end
    end
    return frame;
  endfunction

  function automatic void set_pixel(lka_frame frame, int x, int y, int value);
    frame.pix[y * frame.width_px + x] = 8'(value);
  endfunction

  // Check one search result for every reference of a block
  function automatic bit check_block(lka_model model, int block, int x, int y, int cost);
    bit ok;
    ok = 1'b1;
    for (int role = 0; role < 5; role++) begin
      ok &= check($sformatf("block %0d vector %0d", block, role), int'(model.last_vectors[block][role]),
                  int'(vector_code(x, y)));
      ok &= check($sformatf("block %0d search cost %0d", block, role),
                  int'(model.last_costs[block][(role == 4) ? 5 : role + 1]), int'(cost));
    end
    return ok;
  endfunction

  task automatic test_satd();
    int diff [64];
    bit ok;
    ok = 1'b1;

    // Check a single pixel of -9
    foreach (diff[k]) begin
      diff[k] = 0;
    end
    diff[2 * 8 + 5] = -9;
    ok &= check("single pixel", int'(satd8x8(diff)), 144);

    // Check a constant difference of 3
    foreach (diff[k]) begin
      diff[k] = 3;
    end
    ok &= check("constant", int'(satd8x8(diff)), 192);

    // Check a checkerboard of 5 and -5
    foreach (diff[k]) begin
      diff[k] = ((k / 8 + k % 8) % 2 == 0) ? 5 : -5;
    end
    ok &= check("checkerboard", int'(satd8x8(diff)), 320);

    // Check the row 1 2 3 4 alone in the lower right quadrant
    foreach (diff[k]) begin
      diff[k] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      diff[4 * 8 + 4 + c] = c + 1;
    end
    ok &= check("one row", int'(satd8x8(diff)), 64);
    report("satd of known patterns", ok);
  endtask

  task automatic test_score();
    lka_model model;
    lka_frame cur;
    lka_frame previous;
    bit ok;
    ok = 1'b1;

    // Score flat 160 against flat 161 with the block above and left at 128
    model = new();
    model.width_blocks = 4;
    model.height_blocks = 2;
    cur = flat_frame(4, 2, 160);
    previous = flat_frame(4, 2, 161);
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b1);
    ok &= check("intra of block 0", int'(model.last_costs[0][0]), 1024);
    ok &= check("intra of block 1", int'(model.last_costs[1][0]), 0);
    ok &= check("intra of block 4", int'(model.last_costs[4][0]), 0);
    for (int k = 1; k < 12; k++) begin
      ok &= check($sformatf("cost %0d of block 5", k), int'(model.last_costs[5][k]), 32);
    end
    report("score of a flat difference", ok);
  endtask

  task automatic test_intra_dc();
    lka_model model;
    lka_frame cur;
    lka_frame previous;
    bit ok;
    ok = 1'b1;
    model = new();
    model.width_blocks = 4;
    model.height_blocks = 2;
    previous = flat_frame(4, 2, 0);

    // Round 1608 / 16 up to 101 for block 6 at (1, 1)
    cur = flat_frame(4, 2, 0);
    for (int k = 0; k < 8; k++) begin
      set_pixel(cur, 8 + k, 7, 100);
      set_pixel(cur, 7, 8 + k, (k == 5) ? 108 : 100);
      for (int c = 0; c < 8; c++) begin
        set_pixel(cur, 8 + c, 8 + k, 101);
      end
    end
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);
    ok &= check("DC of sum 1608", int'(model.last_costs[6][0]), 0);

    // Round 1607 / 16 down to 100
    cur = flat_frame(4, 2, 0);
    for (int k = 0; k < 8; k++) begin
      set_pixel(cur, 8 + k, 7, 96);
      set_pixel(cur, 7, 8 + k, (k == 2) ? 111 : 104);
      for (int c = 0; c < 8; c++) begin
        set_pixel(cur, 8 + c, 8 + k, 100);
      end
    end
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);
    ok &= check("DC of sum 1607", int'(model.last_costs[6][0]), 0);
    report("intra DC rounding", ok);
  endtask

  task automatic test_search_exact();
    lka_model model;
    lka_frame previous;
    lka_frame cur;
    bit ok;
    ok = 1'b1;

    // Move a random frame by (0, -4), found in step 1 from a zero predictor
    model = new();
    model.width_blocks = 4;
    model.height_blocks = 2;
    previous = random_frame(4, 2);
    cur = moved_frame(previous, 0, -4);
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);
    for (int block = 0; block < 8; block++) begin
      ok &= check_block(model, block, 0, -4, (block < 4) ? 16 : 0);
      ok &= check($sformatf("bi cost of block %0d", block), int'(model.last_costs[block][11]),
                  (block < 4) ? 32 : 0);
    end
    report("search finds a motion of (0, -4)", ok);
  endtask

  task automatic test_search_ramp();
    lka_model model;
    lka_frame previous;
    lka_frame cur;
    entry_t record;
    bit ok;

    // Follow a vertical ramp moved by 16 rows with lambda 4
    ok = 1'b1;
    model = new();
    model.width_blocks = 4;
    model.height_blocks = 5;
    previous = ramp_frame(4, 5, 0);
    cur = ramp_frame(4, 5, 16);
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);
    for (int block = 0; block < 12; block++) begin
      if (block < 4) begin
        ok &= check_block(model, block, 0, 7, 604);
      end else if (block < 8) begin
        ok &= check_block(model, block, 0, 12, 276);
      end else begin
        ok &= check_block(model, block, 0, 12, 256);
      end
    end
    ok &= check("bi cost of block 0", int'(model.last_costs[0][6]), 632);
    ok &= check("bi cost of block 4", int'(model.last_costs[4][6]), 296);
    report("search steps and vertical clamp, lambda 4", ok);

    // Repeat with lambda 0, where equal costs go to the first candidate
    ok = 1'b1;
    model = new();
    model.width_blocks = 4;
    model.height_blocks = 5;
    model.lambda = 0;
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);
    for (int block = 0; block < 12; block++) begin
      if (block < 4) begin
        ok &= check_block(model, block, -3, 7, 576);
      end else if (block < 8) begin
        ok &= check_block(model, block, -5, 12, 256);
      end else begin
        ok &= check_block(model, block, -9, 12, 256);
      end
    end
    report("search tie rule, lambda 0", ok);

    // Pack block 0: vectors (-3, 7), intra 2304, every other cost 576
    record = '0;
    record[3:0] = 4'd1;
    for (int role = 0; role < 5; role++) begin
      record[4 + 12 * role +: 12] = 12'h1FD;
    end
    record[79:64] = 16'd2304;
    for (int k = 1; k < 12; k++) begin
      record[64 + 16 * k +: 16] = 16'd576;
    end
    report("block record layout", check_entry("block 0", model.expected[0], record));
  endtask

  task automatic test_predictor();
    lka_model model;
    lka_frame previous;
    lka_frame cur;
    int motion_x [8];
    int motion_y [8];
    int cost [8];
    bit ok;

    // Give each block its own motion, one step 1 pair away from its predictor
    motion_x = '{0, 1, -4, 0, 1, 2, 2, 1};
    motion_y = '{-4, 0, 0, 4, 4, 0, 0, 0};
    cost = '{16, 4, 16, 16, 4, 4, 4, 4};
    ok = 1'b1;
    model = new();
    model.width_blocks = 4;
    model.height_blocks = 2;
    previous = random_frame(4, 2);
    cur = flat_frame(4, 2, 0);
    for (int block = 0; block < 8; block++) begin
      int by;
      int bx;
      by = block / 4;
      bx = (by == 0) ? block : 3 - block % 4;
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          set_pixel(cur, 8 * bx + c, 8 * by + r,
                    int'(previous.at(8 * bx + c + motion_x[block], 8 * by + r + motion_y[block])));
        end
      end
    end
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);
    for (int block = 0; block < 8; block++) begin
      ok &= check_block(model, block, motion_x[block], motion_y[block], cost[block]);
    end
    report("predictor is the median of its neighbours", ok);
  endtask

  task automatic test_horizontal_clamp();
    lka_model model;
    lka_frame previous;
    lka_frame cur;
    bit ok;
    ok = 1'b1;

    // Follow a horizontal ramp moved by 30 pixels, 4 more per block row
    model = new();
    model.width_blocks = 12;
    model.height_blocks = 8;
    previous = new(96, 64);
    cur = new(96, 64);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 96; x++) begin
        set_pixel(previous, x, y, x);
        set_pixel(cur, x, y, x + 30);
      end
    end
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);

    // Check column 5, which is clear of both frame edges
    for (int row = 0; row < 8; row++) begin
      int block;
      int x;
      block = 12 * row + ((row % 2 == 0) ? 5 : 6);
      x = (row < 5) ? 4 * row + 4 : 24;
      ok &= check($sformatf("row %0d vector", row), int'(model.last_vectors[block][0]), int'(vector_code(x, 0)));
      ok &= check($sformatf("row %0d cost", row), int'(model.last_costs[block][1]),
                  (row < 5) ? 32 * (26 - 4 * row) + 16 : (row == 5) ? 208 : 192);
    end
    report("horizontal clamp at 23 for the left candidate", ok);
  endtask

  task automatic test_bi_and_sums();
    lka_model model;
    lka_frame cur;
    lka_frame p1;
    lka_frame p2;
    lka_frame p3;
    lka_frame p4;
    lka_frame next;
    bit [511:0] record;
    int costs [12];
    int sums [9];
    bit ok;
    costs = '{0, 32, 0, 64, 0, 32, 32, 0, 0, 32, 0, 32};
    sums = '{896, 256, 32, 0, 64, 0, 0, 0, 32};
    ok = 1'b1;

    // Score flat 100 against 101, 100, 98, 100 and 99
    model = new();
    model.width_blocks = 4;
    model.height_blocks = 2;
    model.frame_number = 16'd77;
    cur = flat_frame(4, 2, 100);
    p1 = flat_frame(4, 2, 101);
    p2 = flat_frame(4, 2, 100);
    p3 = flat_frame(4, 2, 98);
    p4 = flat_frame(4, 2, 100);
    next = flat_frame(4, 2, 99);
    model.process_frame(cur, p1, p2, p3, p4, next, 1'b1);
    for (int k = 1; k < 12; k++) begin
      ok &= check($sformatf("cost %0d of block 3", k), int'(model.last_costs[3][k]), costs[k]);
    end

    // Check the frame record of a stream start
    record = '0;
    record[3:0] = 4'd2;
    record[5] = 1'b1;
    for (int k = 0; k < 9; k++) begin
      record[32 + 32 * k +: 32] = 32'(sums[k]);
    end
    ok &= check_entry("frame record low", model.expected[8], record[255:0]);
    ok &= check_entry("frame record high", model.expected[9], record[511:256]);
    ok &= check("frame word", int'(model.matrix[9]), 'h20000);
    ok &= check("next frame number", int'(model.frame_number), 1);
    report("bi-predicted rounding and frame sums", ok);
  endtask

  // Load one slot of the cost matrix: P-costs at distance 1 to 4, B-costs at distance 1 to 3
  function automatic void load_slot(lka_model model, int slot, int intra, int p_costs [4], int b_costs [3],
                                    int frame_word);
    model.matrix[slot * 16] = 32'(intra);
    model.matrix[slot * 16 + 1] = 32'd0;
    for (int d = 0; d < 4; d++) begin
      model.matrix[slot * 16 + 2 + d] = 32'(p_costs[d]);
    end
    for (int i = 0; i < 3; i++) begin
      model.matrix[slot * 16 + 6 + i] = 32'(b_costs[i]);
    end
    model.matrix[slot * 16 + 9] = 32'(frame_word);
    for (int k = 10; k < 16; k++) begin
      model.matrix[slot * 16 + k] = 32'd0;
    end
    model.valid[slot] = 1'b1;
  endfunction

  function automatic entry_t decision(int length, bit intra, int number, int cost, int b_frames);
    entry_t record;
    record = '0;
    record[3:0] = 4'd3;
    record[6:4] = 3'(length);
    record[7] = intra;
    record[8] = 1'b1;
    record[31:16] = 16'(number);
    record[67:32] = 36'(cost);
    record[75:72] = 4'(b_frames);
    return record;
  endfunction

  task automatic test_viterbi_b_count();
    lka_model model;
    int big;
    bit ok;
    big = 10000;
    ok = 1'b1;

    // Paths 2,1,1 and 1,3 both cost 1000, and the first has fewer B frames
    model = new();
    model.head = 4'd6;
    load_slot(model, 6, big, '{0, big, big, big}, '{0, big, big}, 40);
    load_slot(model, 7, big, '{big, 1000, big, big}, '{0, 0, big}, 41);
    load_slot(model, 8, big, '{0, big, big, big}, '{0, 0, big}, 42);
    load_slot(model, 9, big, '{0, big, 1000, big}, '{big, big, big}, 43);
    model.flush();
    ok &= check("decisions", int'(model.expected.size()), 3);
    ok &= check_entry("first decision", model.expected[0], decision(2, 1'b0, 40, 1000, 1));
    ok &= check_entry("second decision", model.expected[1], decision(1, 1'b0, 42, 0, 0));
    ok &= check_entry("third decision", model.expected[2], decision(1, 1'b0, 43, 0, 0));
    report("Viterbi prefers fewer B frames at equal cost", ok);
  endtask

  task automatic test_viterbi_allowed();
    lka_model model;
    bit ok;
    ok = 1'b1;

    // Frame 51 is a scene cut and frame 53 starts a stream, although B frames cost nothing
    model = new();
    model.head = 4'd14;
    load_slot(model, 14, 2000, '{1000, 1000, 1000, 1000}, '{0, 0, 0}, 50);
    load_slot(model, 15, 2000, '{1000, 1000, 1000, 1000}, '{0, 0, 0}, 'h10000 + 51);
    load_slot(model, 0, 2000, '{1000, 1000, 1000, 1000}, '{0, 0, 0}, 52);
    load_slot(model, 1, 2000, '{1000, 1000, 1000, 1000}, '{0, 0, 0}, 'h20000 + 53);
    model.flush();
    ok &= check("decisions", int'(model.expected.size()), 3);
    ok &= check_entry("first decision", model.expected[0], decision(2, 1'b1, 50, 5000, 1));
    ok &= check_entry("second decision", model.expected[1], decision(1, 1'b0, 52, 3000, 0));
    ok &= check_entry("third decision", model.expected[2], decision(1, 1'b1, 53, 2000, 0));
    ok &= check("head", int'(model.head), 2);
    report("Viterbi keeps scene cuts and stream starts out of B frames", ok);
  endtask

  task automatic test_scene_cut();
    lka_model model;
    lka_frame cur;
    lka_frame previous;
    bit [511:0] record;
    bit ok;
    int sums [9];
    sums = '{1024, 256, 32, 32, 32, 32, 32, 32, 32};

    // Sums are intra 1024 and forward 256, so 0x40 is exactly on the threshold
    cur = flat_frame(4, 2, 160);
    previous = flat_frame(4, 2, 161);
    // Ratio 0 would be far below the threshold, but turns the cut off
    for (int side = 0; side < 3; side++) begin
      ok = 1'b1;
      model = new();
      model.width_blocks = 4;
      model.height_blocks = 2;
      model.ratio = (side == 0) ? 'h40 : (side == 1) ? 'h3F : 'h0;
      model.head = 4'd5;
      model.frame_number = 16'd700;
      model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);
      record = '0;
      record[3:0] = 4'd2;
      record[4] = (side == 1);
      record[31:16] = 16'd700;
      for (int k = 0; k < 9; k++) begin
        record[32 + 32 * k +: 32] = 32'(sums[k]);
      end
      ok &= check("entries", int'(model.expected.size()), 10);
      ok &= check_entry("frame record low", model.expected[8], record[255:0]);
      ok &= check_entry("frame record high", model.expected[9], record[511:256]);
      for (int k = 0; k < 16; k++) begin
        ok &= check($sformatf("slot 5 word %0d", k), int'(model.matrix[5 * 16 + k]),
                    (k < 9) ? int'(sums[k]) : (k == 9) ? 700 + ((side == 1) ? 'h10000 : 0) : 0);
      end
      ok &= check("valid", int'(model.valid), 'h20);
      ok &= check("next frame number", int'(model.frame_number), 701);
      report((side == 0) ? "no scene cut at the threshold" : (side == 1) ? "scene cut below the threshold" : "no scene cut at ratio 0", ok);
    end

    // Compare on 48 bits
    ok = 1'b1;
    ok &= check("equal at 1.0", int'(is_scene_cut(32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'h0100)), 0);
    ok &= check("above at 0xFF", int'(is_scene_cut(32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'h00FF)), 1);
    ok &= check("carry out of 32 bits", int'(is_scene_cut(32'h0100_0000, 32'h0001_0000, 16'hFFFF)), 1);
    ok &= check("equal at 0xFFFF", int'(is_scene_cut(32'h00FF_FF00, 32'h0001_0000, 16'hFFFF)), 0);
    report("scene cut compare on 48 bits", ok);

    // Ratio 0 turns the cut off, 0x0001 does not
    ok = 1'b1;
    ok &= check("ratio 0, forward above intra", int'(is_scene_cut(32'hFFFF_FFFF, 32'h0000_0001, 16'h0000)), 0);
    ok &= check("ratio 0, intra 0", int'(is_scene_cut(32'h0000_0001, 32'h0000_0000, 16'h0000)), 0);
    ok &= check("ratio 0x0001, just above", int'(is_scene_cut(32'h0000_0001, 32'h0000_00FF, 16'h0001)), 1);
    ok &= check("ratio 0x0001, equal", int'(is_scene_cut(32'h0000_0001, 32'h0000_0100, 16'h0001)), 0);
    report("scene cut off at ratio 0", ok);
  endtask

  task automatic test_viterbi_tie();
    lka_model model;
    entry_t record;
    bit ok;
    int slots [3];
    int cost_x;
    slots = '{15, 0, 1};
    cost_x = 1000;
    ok = 1'b1;

    // Load three frames from head 15: P-costs X 0 X, B-costs X 0
    model = new();
    model.head = 4'd15;
    foreach (slots[i]) begin
      for (int k = 0; k < 16; k++) begin
        model.matrix[slots[i] * 16 + k] = 32'd0;
      end
      model.matrix[slots[i] * 16 + 0] = 32'd50000;
      model.matrix[slots[i] * 16 + 1] = 32'(cost_x);
      model.matrix[slots[i] * 16 + 2] = 32'(cost_x);
      model.matrix[slots[i] * 16 + 4] = 32'(cost_x);
      model.matrix[slots[i] * 16 + 6] = 32'(cost_x);
      model.matrix[slots[i] * 16 + 9] = 32'(20 + i);
      model.valid[slots[i]] = 1'b1;
    end

    // Flush: P then BP
    model.flush();
    ok &= check("decisions", int'(model.expected.size()), 2);
    record = '0;
    record[3:0] = 4'd3;
    record[6:4] = 3'd1;
    record[8] = 1'b1;
    record[31:16] = 16'd20;
    record[67:32] = 36'(2 * cost_x);
    record[75:72] = 4'd1;
    ok &= check_entry("first decision", model.expected[0], record);
    record[6:4] = 3'd2;
    record[31:16] = 16'd21;
    record[67:32] = 36'(cost_x);
    ok &= check_entry("second decision", model.expected[1], record);
    ok &= check("valid", int'(model.valid), 0);
    ok &= check("head", int'(model.head), 2);

    // Flush again with nothing left
    model.flush();
    ok &= check("empty flush", int'(model.expected.size()), 2);
    report("Viterbi tie goes to the shorter first mini-GOP", ok);
  endtask

  task automatic test_stream();
    lka_model model;
    lka_frame frames [];
    int frames_total;
    int decisions;
    int committed;
    int frame_records;
    int records_before;
    entry_t last;
    bit ok;
    frames_total = 64;
    ok = 1'b1;
    model = new();
    model.width_blocks = 4;
    model.height_blocks = 2;
    frames = new[frames_total];
    foreach (frames[i]) begin
      frames[i] = random_frame(4, 2);
    end

    // Run the stream, missing references taken from the nearest frame
    for (int i = 0; i < frames_total; i++) begin
      records_before = model.expected.size();
      model.process_frame(frames[i], frames[(i < 1) ? 0 : i - 1], frames[(i < 2) ? 0 : i - 2],
                          frames[(i < 3) ? 0 : i - 3], frames[(i < 4) ? 0 : i - 4],
                          frames[(i + 1 < frames_total) ? i + 1 : i], i == 0);
      if (i < 15) begin
        ok &= check($sformatf("entries of frame %0d", i), int'(model.expected.size() - records_before), 10);
      end
      if (i == 15) begin
        last = model.expected[model.expected.size() - 1];
        ok &= check("entries of frame 15", int'(model.expected.size() - records_before), 11);
        ok &= check("first decision type", int'(last[3:0]), 3);
        ok &= check("first decision length", int'(last[6:4]), 1);
        ok &= check("first decision is intra", int'(last[7]), 1);
        ok &= check("first decision frame", int'(last[31:16]), 0);
      end
      ok &= check($sformatf("window after frame %0d", i), int'($countones(model.valid) < 16), 1);
    end
    model.flush();

    // Walk the records: every frame committed once and in order
    decisions = 0;
    committed = 0;
    frame_records = 0;
    for (int k = 0; k < model.expected.size(); k++) begin
      case (model.expected[k][3:0])
        4'd2: begin
          ok &= check("frame number", int'(model.expected[k][31:16]), frame_records);
          frame_records++;
          k++;
        end
        4'd3: begin
          ok &= check("decision frame", int'(model.expected[k][31:16]), committed);
          if (model.expected[k][8]) begin
            ok &= check("frames before a flush decision", int'(frame_records), frames_total);
          end else begin
            ok &= check("window at a decision", int'(frame_records - committed), 16);
          end
          committed += int'(model.expected[k][6:4]);
          decisions++;
        end
        default: begin
        end
      endcase
    end
    ok &= check("frame records", int'(frame_records), frames_total);
    ok &= check("committed frames", int'(committed), frames_total);
    ok &= check("valid after flush", int'(model.valid), 0);
    ok &= check("head after flush", int'(model.head), frames_total % 16);
    ok &= check("next frame number", int'(model.frame_number), frames_total);
    $display("  %0d decisions over %0d frames", decisions, frames_total);
    report("stream of 64 frames with flush", ok);
  endtask

  task automatic test_wide_frame();
    lka_model model;
    lka_frame previous;
    lka_frame cur;
    bit ok;
    ok = 1'b1;

    // Run 1024x2 blocks moved by (0, -4)
    model = new();
    model.width_blocks = 1024;
    model.height_blocks = 2;
    previous = random_frame(1024, 2);
    cur = moved_frame(previous, 0, -4);
    model.process_frame(cur, previous, previous, previous, previous, previous, 1'b1);
    ok &= check("entries", int'(model.expected.size()), 2050);
    for (int block = 0; block < 2048; block++) begin
      ok &= check_block(model, block, 0, -4, (block < 1024) ? 16 : 0);
    end
    ok &= check("frame record type", int'(model.expected[2048][3:0]), 2);
    ok &= check("forward 1 sum", int'(model.expected[2048][95:64]), 1024 * 16);
    report("frame of 1024x2 blocks", ok);
  endtask

  initial begin
    $display("model self-test");
    test_satd();
    test_score();
    test_intra_dc();
    test_search_exact();
    test_search_ramp();
    test_predictor();
    test_horizontal_clamp();
    test_bi_and_sums();
    test_scene_cut();
    test_viterbi_tie();
    test_viterbi_b_count();
    test_viterbi_allowed();
    test_stream();
    test_wide_frame();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "model self-test failed");
    end
    $finish;
  end

endmodule
