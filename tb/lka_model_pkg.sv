// Lookahead engine reference model

package lka_model_pkg;

  typedef bit [255:0] entry_t;

  // Left candidate offsets of the four pairs in each step
  localparam int STEP_OFFSET_X [3][4] = '{'{-1, -4, 0, -1}, '{-1, -2, 1, -1}, '{-1, -1, 0, -1}};
  localparam int STEP_OFFSET_Y [3][4] = '{'{-4, 0, 0, 4}, '{-2, 0, 0, 2}, '{-1, 0, 0, 1}};

  // Bi-predicted pairs, references numbered P1 P2 P3 P4 N as 0 to 4
  localparam int BI_FIRST [6] = '{0, 0, 0, 1, 1, 2};
  localparam int BI_SECOND [6] = '{1, 2, 4, 2, 4, 4};

  localparam longint unsigned SUM_LIMIT = 64'hFFFF_FFFF;

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int median3(int a, int b, int c);
    int low;
    int high;
    int upper;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    upper = (high < c) ? high : c;
    return (low > upper) ? low : upper;
  endfunction

  // Sum of absolute 4x4 Hadamard coefficients over the four quadrants
  function automatic int satd8x8(int diff [64]);
    int total;
    int rows [4][4];
    int s0;
    int s1;
    int s2;
    int s3;
    total = 0;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      int base;
      base = (quadrant / 2) * 32 + (quadrant % 2) * 4;

      // Transform each row
      for (int r = 0; r < 4; r++) begin
        s0 = diff[base + r * 8] + diff[base + r * 8 + 1];
        s1 = diff[base + r * 8] - diff[base + r * 8 + 1];
        s2 = diff[base + r * 8 + 2] + diff[base + r * 8 + 3];
        s3 = diff[base + r * 8 + 2] - diff[base + r * 8 + 3];
        rows[r][0] = s0 + s2;
        rows[r][1] = s1 + s3;
        rows[r][2] = s0 - s2;
        rows[r][3] = s1 - s3;
      end

      // Transform each column and add magnitudes
      for (int c = 0; c < 4; c++) begin
        s0 = rows[0][c] + rows[1][c];
        s1 = rows[0][c] - rows[1][c];
        s2 = rows[2][c] + rows[3][c];
        s3 = rows[2][c] - rows[3][c];
        total += absolute(s0 + s2) + absolute(s1 + s3) + absolute(s0 - s2) + absolute(s1 - s3);
      end
    end
    return total;
  endfunction

  function automatic bit [11:0] vector_code(int x, int y);
    return {y[5:0], x[5:0]};
  endfunction

  function automatic bit is_scene_cut(bit [31:0] forward1_sum, bit [31:0] intra_sum, bit [15:0] ratio);
    bit [47:0] inter;
    bit [47:0] limit;
    if (ratio == 16'd0) return 1'b0;
    inter = {8'd0, forward1_sum, 8'd0};
    limit = 48'(intra_sum) * 48'(ratio);
    return inter > limit;
  endfunction

  class lka_frame;
    int width_px;
    int height_px;
    byte unsigned pix [];

    function new(int width_px, int height_px);
      this.width_px = width_px;
      this.height_px = height_px;
      pix = new[width_px * height_px];
    endfunction

    function byte unsigned at(int x, int y);
      return pix[clamp(y, 0, height_px - 1) * width_px + clamp(x, 0, width_px - 1)];
    endfunction
  endclass

  class lka_model;
    int width_blocks = 480;
    int height_blocks = 270;
    int lambda = 4;
    int ratio = 'h200;
    entry_t expected [$];
    bit [31:0] matrix [256];
    bit [15:0] valid;
    bit [3:0] head;
    bit [15:0] frame_number;
    bit [15:0] last_costs [$][12];
    bit [11:0] last_vectors [$][5];

    local lka_frame references [5];
    local int columns;
    local int blocks;
    local int lambda_value;
    local int current [64];
    local int final_x [];
    local int final_y [];
    local longint unsigned sums [9];
    local int position_slot [17];

    function new();
      reset();
    endfunction

    function void reset();
      valid = '0;
      head = '0;
      frame_number = '0;
    endfunction

    function void process_frame(lka_frame cur, lka_frame p1, lka_frame p2, lka_frame p3, lka_frame p4,
                                lka_frame n, bit first_of_stream);
      int rows;
      bit scene_cut;
      bit [15:0] number;
      bit [511:0] record;
      bit [3:0] slot;

      // Take the active set
      columns = (width_blocks < 4) ? 4 : width_blocks;
      rows = (height_blocks < 2) ? 2 : height_blocks;
      blocks = columns * rows;
      lambda_value = lambda & 255;
      references[0] = p1;
      references[1] = p2;
      references[2] = p3;
      references[3] = p4;
      references[4] = n;
      final_x = new[5 * blocks];
      final_y = new[5 * blocks];
      last_costs.delete();
      last_vectors.delete();
      for (int k = 0; k < 9; k++) begin
        sums[k] = 0;
      end

      // Score every block in serpentine order
      for (int block = 0; block < blocks; block++) begin
        score_block(cur, block);
      end

      // Close the frame
      scene_cut = is_scene_cut(sums[1][31:0], sums[0][31:0], ratio[15:0]);
      number = first_of_stream ? 16'd0 : frame_number;
      frame_number = number + 16'd1;

      // Emit the frame record
      record = '0;
      record[3:0] = 4'd2;
      record[4] = scene_cut;
      record[5] = first_of_stream;
      record[31:16] = number;
      for (int k = 0; k < 9; k++) begin
        record[32 + 32 * k +: 32] = sums[k][31:0];
      end
      expected.push_back(record[255:0]);
      expected.push_back(record[511:256]);

      // Place the frame in its slot
      slot = head + 4'($countones(valid));
      for (int k = 0; k < 16; k++) begin
        matrix[int'(slot) * 16 + k] = (k < 9) ? sums[k][31:0] : 32'd0;
      end
      matrix[int'(slot) * 16 + 9] = {14'd0, first_of_stream, scene_cut, number};
      valid[slot] = 1'b1;

      // Search once the window is full
      if ($countones(valid) == 16) begin
        decide(1'b0);
      end
    endfunction

    function void flush();
      while (valid != '0) begin
        decide(1'b1);
      end
    endfunction

    local function int block_satd(lka_frame frame, int x0, int y0);
      int diff [64];
      int index;

      // Read inside the frame directly, and clamp only at its edges
      if (x0 >= 0 && y0 >= 0 && x0 + 8 <= frame.width_px && y0 + 8 <= frame.height_px) begin
        for (int r = 0; r < 8; r++) begin
          index = (y0 + r) * frame.width_px + x0;
          for (int c = 0; c < 8; c++) begin
            diff[r * 8 + c] = current[r * 8 + c] - int'(frame.pix[index + c]);
          end
        end
      end else begin
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            diff[r * 8 + c] = current[r * 8 + c] - int'(frame.at(x0 + c, y0 + r));
          end
        end
      end
      return satd8x8(diff);
    endfunction

    local function int cost_of(int satd, int mvd);
      int cost;
      cost = (satd >>> 1) + lambda_value * mvd;
      return (cost > 65535) ? 65535 : cost;
    endfunction

    local function void search(int role, int bx, int by, int px, int py,
                               output int best_x, output int best_y, output int best_cost);
      int center_x;
      int center_y;
      int step_x;
      int step_y;
      int step_cost;
      center_x = px;
      center_y = py;
      best_x = px;
      best_y = py;
      best_cost = 0;
      step_x = 0;
      step_y = 0;
      step_cost = 0;
      for (int step = 0; step < 3; step++) begin
        for (int candidate = 0; candidate < 8; candidate++) begin
          int x;
          int y;
          int cost;
          x = clamp(center_x + STEP_OFFSET_X[step][candidate / 2], -24, 23) + candidate % 2;
          y = clamp(center_y + STEP_OFFSET_Y[step][candidate / 2], -12, 12);
          cost = cost_of(block_satd(references[role], 8 * bx + x, 8 * by + y),
                         absolute(x - px) + absolute(y - py));
          if (candidate == 0 || cost < step_cost) begin
            step_x = x;
            step_y = y;
            step_cost = cost;
          end
        end

        // Later steps replace the best only when strictly lower
        if (step == 0 || step_cost < best_cost) begin
          best_x = step_x;
          best_y = step_y;
          best_cost = step_cost;
        end
        center_x = best_x;
        center_y = best_y;
      end
    endfunction

    local function int stored_x(int role, int bx, int by);
      return final_x[role * blocks + by * columns + bx];
    endfunction

    local function int stored_y(int role, int bx, int by);
      return final_y[role * blocks + by * columns + bx];
    endfunction

    local function void accumulate(int index, int term);
      sums[index] += longint'(term);
      if (sums[index] > SUM_LIMIT) begin
        sums[index] = SUM_LIMIT;
      end
    endfunction

    local function void score_block(lka_frame cur, int block);
      int by;
      int bx;
      int top [8];
      int left [8];
      int diff [64];
      int dc;
      int intra;
      int costs [12];
      int search_cost;
      int score;
      int vector_x [5];
      int vector_y [5];
      int mvd [5];
      bit [15:0] cost_fields [12];
      bit [11:0] vector_fields [5];
      entry_t entry;

      by = block / columns;
      bx = (by % 2 == 0) ? block % columns : columns - 1 - block % columns;

      // Load the block and its neighbours
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          current[r * 8 + c] = int'(cur.at(8 * bx + c, 8 * by + r));
        end
      end
      for (int k = 0; k < 8; k++) begin
        top[k] = (by == 0) ? 128 : int'(cur.at(8 * bx + k, 8 * by - 1));
        left[k] = (bx == 0) ? 128 : int'(cur.at(8 * bx - 1, 8 * by + k));
      end

      // Search each reference from its predictor
      for (int role = 0; role < 5; role++) begin
        int previous_x;
        int previous_y;
        int above_x;
        int above_y;
        int far_x;
        int far_y;
        int far_column;
        int px;
        int py;
        previous_x = 0;
        previous_y = 0;
        above_x = 0;
        above_y = 0;
        far_x = 0;
        far_y = 0;
        if (block > 0) begin
          int previous_by;
          int previous_bx;
          previous_by = (block - 1) / columns;
          previous_bx = (previous_by % 2 == 0) ? (block - 1) % columns : columns - 1 - (block - 1) % columns;
          previous_x = stored_x(role, previous_bx, previous_by);
          previous_y = stored_y(role, previous_bx, previous_by);
        end
        if (by > 0) begin
          above_x = stored_x(role, bx, by - 1);
          above_y = stored_y(role, bx, by - 1);
          far_column = (by % 2 == 0) ? bx + 1 : bx - 1;
          if (far_column >= 0 && far_column < columns) begin
            far_x = stored_x(role, far_column, by - 1);
            far_y = stored_y(role, far_column, by - 1);
          end
        end
        px = median3(previous_x, above_x, far_x);
        py = median3(previous_y, above_y, far_y);
        search(role, bx, by, px, py, vector_x[role], vector_y[role], search_cost);
        costs[(role == 4) ? 5 : role + 1] = search_cost;
        mvd[role] = absolute(vector_x[role] - px) + absolute(vector_y[role] - py);
        final_x[role * blocks + by * columns + bx] = vector_x[role];
        final_y[role * blocks + by * columns + bx] = vector_y[role];
      end

      // Score DC, horizontal and vertical prediction
      dc = 8;
      for (int k = 0; k < 8; k++) begin
        dc += top[k] + left[k];
      end
      dc = dc >> 4;
      for (int k = 0; k < 64; k++) begin
        diff[k] = current[k] - dc;
      end
      intra = cost_of(satd8x8(diff), 0);
      for (int k = 0; k < 64; k++) begin
        diff[k] = current[k] - left[k / 8];
      end
      score = cost_of(satd8x8(diff), 0);
      intra = (score < intra) ? score : intra;
      for (int k = 0; k < 64; k++) begin
        diff[k] = current[k] - top[k % 8];
      end
      score = cost_of(satd8x8(diff), 0);
      intra = (score < intra) ? score : intra;
      costs[0] = intra;

      // Score the six bi-predicted pairs
      for (int pair = 0; pair < 6; pair++) begin
        int first;
        int second;
        first = BI_FIRST[pair];
        second = BI_SECOND[pair];
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            int a;
            int b;
            a = int'(references[first].at(8 * bx + vector_x[first] + c, 8 * by + vector_y[first] + r));
            b = int'(references[second].at(8 * bx + vector_x[second] + c, 8 * by + vector_y[second] + r));
            diff[r * 8 + c] = current[r * 8 + c] - ((a + b + 1) >> 1);
          end
        end
        costs[6 + pair] = cost_of(satd8x8(diff), mvd[first] + mvd[second]);
      end

      // Add the block into the frame sums
      accumulate(0, costs[0]);
      accumulate(1, costs[1]);
      for (int d = 1; d <= 4; d++) begin
        accumulate(1 + d, (costs[d] < intra) ? costs[d] : intra);
      end
      for (int i = 1; i <= 3; i++) begin
        int term;
        int bi_with_n;
        bi_with_n = (i == 1) ? costs[8] : (i == 2) ? costs[10] : costs[11];
        term = intra;
        term = (costs[i] < term) ? costs[i] : term;
        term = (costs[5] < term) ? costs[5] : term;
        term = (bi_with_n < term) ? bi_with_n : term;
        accumulate(5 + i, term);
      end

      // Emit the block record
      entry = '0;
      entry[3:0] = 4'd1;
      for (int role = 0; role < 5; role++) begin
        vector_fields[role] = vector_code(vector_x[role], vector_y[role]);
        entry[4 + 12 * role +: 12] = vector_fields[role];
      end
      for (int k = 0; k < 12; k++) begin
        cost_fields[k] = costs[k][15:0];
        entry[64 + 16 * k +: 16] = cost_fields[k];
      end
      expected.push_back(entry);
      last_costs.push_back(cost_fields);
      last_vectors.push_back(vector_fields);
    endfunction

    local function bit [31:0] word(int position, int index);
      return matrix[position_slot[position] * 16 + index];
    endfunction

    local function bit is_first(int position);
      return matrix[position_slot[position] * 16 + 9][17];
    endfunction

    local function bit is_cut(int position);
      return matrix[position_slot[position] * 16 + 9][16];
    endfunction

    local function bit mini_gop_allowed(int start, int length);
      if (length > 1 && is_first(start + length)) begin
        return 1'b0;
      end
      for (int i = 1; i < length; i++) begin
        if (is_cut(start + i) || is_first(start + i)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    local function longint unsigned mini_gop_cost(int start, int length);
      longint unsigned cost;
      int anchor;
      anchor = start + length;
      if (is_cut(anchor) || is_first(anchor)) begin
        cost = longint'(word(anchor, 0));
      end else begin
        cost = longint'(word(anchor, 1 + length));
      end
      for (int i = 1; i < length; i++) begin
        cost += longint'(word(start + i, 5 + i));
      end
      return cost;
    endfunction

    local function void decide(bit by_flush);
      int count;
      longint unsigned path_cost [17];
      int path_b [17];
      int path_length [17];
      int length;
      bit [31:0] frame_word;
      entry_t entry;

      // List the uncommitted frames from the head
      count = 0;
      for (int i = 0; i < 16; i++) begin
        int slot;
        slot = (int'(head) + i) % 16;
        if (valid[slot]) begin
          count++;
          position_slot[count] = slot;
        end
      end
      if (count == 0) begin
        return;
      end

      // Find the best path backwards from the last frame
      path_cost[count] = 0;
      path_b[count] = 0;
      path_length[count] = 0;
      for (int p = count - 1; p >= 0; p--) begin
        path_length[p] = 0;
        path_cost[p] = 0;
        path_b[p] = 0;
        for (int l = 1; l <= 4 && p + l <= count; l++) begin
          longint unsigned cost;
          int b;
          if (mini_gop_allowed(p, l)) begin
            cost = mini_gop_cost(p, l) + path_cost[p + l];
            b = l - 1 + path_b[p + l];

            // Choices come in increasing length, so an equal cost and B count keeps the shorter one
            if (path_length[p] == 0 || cost < path_cost[p] || (cost == path_cost[p] && b < path_b[p])) begin
              path_cost[p] = cost;
              path_b[p] = b;
              path_length[p] = l;
            end
          end
        end
      end

      // Emit the decision record
      length = path_length[0];
      entry = '0;
      entry[3:0] = 4'd3;
      entry[6:4] = 3'(length);
      entry[7] = is_cut(length) | is_first(length);
      entry[8] = by_flush;
      frame_word = word(1, 9);
      entry[31:16] = frame_word[15:0];
      entry[67:32] = path_cost[0][35:0];
      entry[75:72] = 4'(path_b[0]);
      expected.push_back(entry);

      // Commit the first mini-GOP
      for (int k = 1; k <= length; k++) begin
        valid[position_slot[k]] = 1'b0;
      end
      head = head + 4'(length);
    endfunction
  endclass

endpackage
