// Testbench scenes, records and checks
`timescale 1ns/1ps

package lka_stimulus_pkg;
  import lka_model_pkg::*;

  // Window record types
  localparam int RECORD_FRAME = 1;
  localparam int RECORD_FILL = 2;
  localparam int RECORD_COLUMN = 3;
  localparam int RECORD_ROW = 4;
  localparam int RECORD_BLOCK = 5;

  // Result record types
  localparam int RESULT_BLOCK = 1;
  localparam int RESULT_FRAME = 2;
  localparam int RESULT_DECISION = 3;

  // Register addresses
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_FRAME_SIZE = 12'h008;
  localparam bit [11:0] REG_LAMBDA = 12'h00C;
  localparam bit [11:0] REG_SCENE_RATIO = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h018;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam bit [11:0] REG_CTX_SLOTS = 12'h020;
  localparam bit [11:0] REG_CTX_FRAME = 12'h024;
  localparam bit [11:0] REG_CTX_MATRIX = 12'h400;

  // Register fields
  localparam bit [31:0] CONTROL_COMMIT = 32'h1;
  localparam bit [31:0] CONTROL_FLUSH = 32'h2;
  localparam bit [31:0] STATUS_CFG_BUSY = 32'h1;
  localparam bit [31:0] STATUS_CORE_IDLE = 32'h2;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h4;
  localparam bit [31:0] IRQ_FRAME_DONE = 32'h1;
  localparam bit [31:0] IRQ_DECISION = 32'h2;
  localparam bit [31:0] IRQ_FLUSH_DONE = 32'h4;
  localparam bit [31:0] IRQ_STREAM_ERROR = 32'h8;
  localparam bit [31:0] RESET_FRAME_SIZE = 32'h010D01DF;

  // Sink modes
  localparam int SINK_CHECK = 0;
  localparam int SINK_CAPTURE = 1;
  localparam int SINK_IGNORE = 2;

  // Configuration set as software writes it
  typedef struct {
    int width;
    int height;
    int lambda;
    int ratio;
  } config_set_t;

  function automatic config_set_t make_set(int width, int height, int lambda, int ratio);
    config_set_t set;
    set.width = width;
    set.height = height;
    set.lambda = lambda;
    set.ratio = ratio;
    return set;
  endfunction

  function automatic config_set_t reset_set();
    return make_set(480, 270, 4, 'h200);
  endfunction

  function automatic bit [31:0] frame_size_word(config_set_t set);
    bit [31:0] word;
    word = 0;
    word[9:0] = 10'(set.width - 1);
    word[24:16] = 9'(set.height - 1);
    return word;
  endfunction

  // Apply the minimum frame size as the core does when it takes a set
  function automatic config_set_t effective_set(config_set_t set);
    config_set_t result;
    result = set;
    if (result.width < 4) result.width = 4;
    if (result.height < 2) result.height = 2;
    return result;
  endfunction

  function automatic bit same_set(config_set_t a, config_set_t b);
    return a.width == b.width && a.height == b.height && a.lambda == b.lambda && a.ratio == b.ratio;
  endfunction

  function automatic string set_text(config_set_t set);
    return $sformatf("%0dx%0d lambda %0d ratio 0x%04h", set.width, set.height, set.lambda, set.ratio);
  endfunction

  // Error reporting
  int error_count = 0;
  int error_limit = 5;
  bit finished = 0;

  // Pick one of two texts, since a conditional operator pads the shorter text with spaces
  function automatic string choose(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic string now_text();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", now_text(), text);
  endfunction

  function automatic void report_error(string text);
    if (finished) return;
    error_count++;
    $display("[%s] ERROR %s", now_text(), text);
    if (error_count >= error_limit) begin
      finished = 1;
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Hashes and random numbers
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash3(int unsigned seed, int a, int b);
    return mix(seed ^ mix(int'(a) * 32'h9E3779B1 ^ mix(int'(b) + 32'h85EBCA6B)));
  endfunction

  class lka_random;
    int unsigned state;

    function new(int unsigned seed);
      state = mix(seed + 32'h6A09E667);
      if (state == 0) state = 1;
    endfunction

    function void reseed(int unsigned seed);
      state = mix(seed + 32'h6A09E667);
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // Uniform integer from low to high, both included
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Bilinear blend of random lattice values spaced 2**shift apart
  function automatic int lattice(int unsigned seed, int x, int y, int shift, int span);
    int step;
    int cell_x;
    int cell_y;
    int fraction_x;
    int fraction_y;
    int v00;
    int v10;
    int v01;
    int v11;
    int top;
    int bottom;
    step = 1 << shift;
    cell_x = x >>> shift;
    cell_y = y >>> shift;
    fraction_x = x - (cell_x << shift);
    fraction_y = y - (cell_y << shift);
    v00 = int'(hash3(seed, cell_x, cell_y) % span);
    v10 = int'(hash3(seed, cell_x + 1, cell_y) % span);
    v01 = int'(hash3(seed, cell_x, cell_y + 1) % span);
    v11 = int'(hash3(seed, cell_x + 1, cell_y + 1) % span);
    top = v00 * (step - fraction_x) + v10 * fraction_x;
    bottom = v01 * (step - fraction_x) + v11 * fraction_x;
    return (top * (step - fraction_y) + bottom * fraction_y) >>> (2 * shift);
  endfunction

  // Texture with a smooth base for the search to follow and fine detail to lock on
  function automatic int texture(int unsigned seed, int x, int y, bit smooth);
    int value;
    value = 28 + lattice(seed, x, y, 4, 200);
    if (!smooth) begin
      value += lattice(seed ^ 32'h5BD1E995, x, y, 2, 81) - 40;
      value += int'(hash3(seed ^ 32'hC2B2AE35, x, y) % 17) - 8;
    end
    return clip(value, 0, 255);
  endfunction

  // Moving scene with sensor noise and scene cuts
  class lka_scene;
    int width_px;
    int height_px;
    int unsigned seed;
    bit smooth;
    int shift_x;
    int shift_y;
    int motion_x;
    int motion_y;
    bit object_on;
    int object_x;
    int object_y;
    int object_dx;
    int object_dy;
    int object_width;
    int object_height;
    int noise;
    int unsigned noise_seed;
    int frame_count;

    function new(int width_blocks, int height_blocks, int unsigned seed);
      this.width_px = 8 * width_blocks;
      this.height_px = 8 * height_blocks;
      this.seed = seed;
      this.noise_seed = mix(seed ^ 32'h27D4EB2F);
      this.noise = 2;
    endfunction

    function void cut(int unsigned new_seed, bit new_smooth);
      seed = new_seed;
      smooth = new_smooth;
      shift_x = int'(mix(new_seed) % 64);
      shift_y = int'(mix(new_seed + 1) % 64);
    endfunction

    function int pixel(int x, int y);
      int value;
      value = texture(seed, x + shift_x, y + shift_y, smooth);
      if (object_on && x >= object_x && x < object_x + object_width && y >= object_y && y < object_y + object_height) begin
        value = texture(seed ^ 32'h165667B1, x - object_x, y - object_y, 0);
      end
      if (noise > 0) begin
        value += int'(hash3(noise_seed ^ 32'(frame_count), x, y) % 32'(2 * noise + 1)) - noise;
      end
      return clip(value, 0, 255);
    endfunction

    // Render the present state, then move on by one frame
    function lka_frame next_frame();
      lka_frame frame;
      frame = new(width_px, height_px);
      for (int y = 0; y < height_px; y++) begin
        for (int x = 0; x < width_px; x++) begin
          frame.pix[y * width_px + x] = byte'(pixel(x, y));
        end
      end
      if (frame.at(width_px - 1, 0) != frame.pix[width_px - 1] || frame.at(0, height_px - 1) != frame.pix[(height_px - 1) * width_px]) begin
        report_error("the model's frame does not keep pixels in row order");
      end
      shift_x += motion_x;
      shift_y += motion_y;
      if (object_on) begin
        object_x += object_dx;
        object_y += object_dy;
        if (object_x < -object_width) object_x = width_px;
        if (object_x > width_px) object_x = -object_width;
        if (object_y < -object_height) object_y = height_px;
        if (object_y > height_px) object_y = -object_height;
      end
      frame_count++;
      return frame;
    endfunction
  endclass

  // Window stream beats
  localparam int MARK_FILL_START = 1;
  localparam int MARK_FILL_END = 2;
  localparam int MARK_FRAME = 3;

  typedef struct {
    logic [255:0] data;
    bit user;
    bit last;
    int mark;
  } beat_t;

  typedef beat_t beat_queue_t[$];

  function automatic logic [127:0] window_word(lka_frame frame, int column, int row);
    logic [127:0] word;
    for (int p = 0; p < 16; p++) word[8 * p +: 8] = frame.at(8 * column + p, row);
    return word;
  endfunction

  // Header beat, with junk only in the bits that its type ignores
  function automatic beat_t header_beat(int kind, int role, bit flag, logic [255:0] junk, bit last);
    beat_t beat;
    logic [255:0] used;
    used = 256'h10F;
    if (kind == RECORD_FILL) used |= 256'h70;
    beat.data = junk & ~used;
    beat.data[3:0] = 4'(kind);
    if (kind == RECORD_FILL) beat.data[6:4] = 3'(role);
    if (kind == RECORD_FRAME || kind == RECORD_FILL) beat.data[8] = flag;
    beat.user = 1;
    beat.last = last;
    beat.mark = 0;
    return beat;
  endfunction

  function automatic void add_words(ref beat_queue_t beats, ref logic [127:0] words[$]);
    for (int i = 0; i < words.size(); i += 2) begin
      beat_t beat;
      beat.data = {words[i + 1], words[i]};
      beat.user = 0;
      beat.last = 0;
      beat.mark = 0;
      beats.push_back(beat);
    end
    beats[beats.size() - 1].last = 1;
  endfunction

  function automatic beat_queue_t frame_record(bit first, logic [255:0] junk);
    beat_queue_t beats;
    beats.push_back(header_beat(RECORD_FRAME, 0, first, junk, 1));
    return beats;
  endfunction

  // Window of block 0, rows -12 to 19 and word columns -4 to 3
  function automatic beat_queue_t fill_record(lka_frame reference, int role, bit next_frame, logic [255:0] junk);
    beat_queue_t beats;
    logic [127:0] words[$];
    beats.push_back(header_beat(RECORD_FILL, role, next_frame, junk, 0));
    for (int r = 0; r < 32; r++) begin
      for (int k = -4; k < 4; k++) words.push_back(window_word(reference, k, r - 12));
    end
    add_words(beats, words);
    return beats;
  endfunction

  function automatic beat_queue_t column_record(lka_frame references[5], int bx, int by, logic [255:0] junk);
    beat_queue_t beats;
    logic [127:0] words[$];
    int column;
    column = by % 2 == 0 ? bx + 3 : bx - 3;
    beats.push_back(header_beat(RECORD_COLUMN, 0, 0, junk, 0));
    for (int r = 0; r < 32; r++) begin
      for (int role = 0; role < 5; role++) words.push_back(window_word(references[role], column, 8 * by - 12 + r));
    end
    add_words(beats, words);
    return beats;
  endfunction

  function automatic beat_queue_t row_record(lka_frame references[5], int bx, int by, logic [255:0] junk);
    beat_queue_t beats;
    logic [127:0] words[$];
    beats.push_back(header_beat(RECORD_ROW, 0, 0, junk, 0));
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 7; j++) begin
        for (int role = 0; role < 5; role++) words.push_back(window_word(references[role], bx - 3 + j, 8 * by + 12 + i));
      end
    end
    add_words(beats, words);
    return beats;
  endfunction

  function automatic beat_queue_t block_record(lka_frame current, int bx, int by, logic [255:0] junk);
    beat_queue_t beats;
    beat_t beat;
    beats.push_back(header_beat(RECORD_BLOCK, 0, 0, junk, 0));
    beat.mark = 0;
    for (int half = 0; half < 2; half++) begin
      beat.data = 0;
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) beat.data[8 * (8 * r + c) +: 8] = current.at(8 * bx + c, 8 * by + 4 * half + r);
      end
      beat.user = 0;
      beat.last = 0;
      beats.push_back(beat);
    end
    beat.data = 0;
    for (int i = 0; i < 8; i++) begin
      beat.data[8 * i +: 8] = by == 0 ? 8'd128 : current.at(8 * bx + i, 8 * by - 1);
      beat.data[8 * (8 + i) +: 8] = bx == 0 ? 8'd128 : current.at(8 * bx - 1, 8 * by + i);
    end
    beat.last = 1;
    beats.push_back(beat);
    return beats;
  endfunction

  // Block position in serpentine order
  function automatic int block_x(int block, int width);
    int row;
    row = block / width;
    return row % 2 == 0 ? block % width : width - 1 - block % width;
  endfunction

  function automatic int block_y(int block, int width);
    return block / width;
  endfunction

  // Records of one frame in stream order
  class lka_frame_records;
    lka_random random;
    bit junk_headers;
    bit shuffle_fills;

    function new(lka_random random);
      this.random = random;
    endfunction

    function logic [255:0] junk();
      return junk_headers ? random.wide() : 256'(0);
    endfunction

    function void append(ref beat_queue_t beats, input beat_queue_t record, input int mark);
      if (mark != 0) record[0].mark = mark;
      foreach (record[i]) beats.push_back(record[i]);
    endfunction

    // FRAME, the fills that were not preloaded, block 0, then a column or a row and a block for each block
    // A preloaded_role of -1 means that no window was preloaded.
    function beat_queue_t frame(lka_frame current, lka_frame references[5], int width, int height, bit first,
                                int preloaded_role, lka_frame preload, int preload_role, int preload_position, int block_limit);
      beat_queue_t beats;
      int roles[$];
      int record;
      int blocks;
      blocks = block_limit > 0 ? block_limit : width * height;
      append(beats, frame_record(first, junk()), MARK_FRAME);
      for (int role = 0; role < 5; role++) if (role != preloaded_role) roles.push_back(role);
      if (shuffle_fills) begin
        for (int i = roles.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = random.range(0, i);
          swap = roles[i];
          roles[i] = roles[j];
          roles[j] = swap;
        end
      end
      foreach (roles[i]) append(beats, fill_record(references[roles[i]], roles[i], 0, junk()), i == 0 ? MARK_FILL_START : 0);
      append(beats, block_record(current, 0, 0, junk()), 0);
      record = 0;
      for (int n = 1; n < blocks; n++) begin
        int bx;
        int by;
        bx = block_x(n, width);
        by = block_y(n, width);
        if (by == block_y(n - 1, width)) append(beats, column_record(references, bx, by, junk()), n == 1 ? MARK_FILL_END : 0);
        else append(beats, row_record(references, bx, by, junk()), n == 1 ? MARK_FILL_END : 0);
        if (preload != null && record == preload_position) append(beats, fill_record(preload, preload_role, 1, junk()), 0);
        record++;
        append(beats, block_record(current, bx, by, junk()), 0);
        if (preload != null && record == preload_position) append(beats, fill_record(preload, preload_role, 1, junk()), 0);
        record++;
      end
      return beats;
    endfunction
  endclass

  // Result entries with the place they belong to
  typedef struct {
    entry_t data;
    int kind;
    int part;
    string stream;
    int frame;
    int block;
    int width;
  } expected_t;

  typedef struct {
    entry_t first;
    entry_t second;
    int kind;
    string stream;
    int frame;
    longint unsigned cycle;
  } received_t;

  typedef struct {
    string name;
    int lsb;
    int width;
    bit vector;
  } field_t;

  typedef field_t field_queue_t[$];

  function automatic field_t field(string name, int lsb, int width, bit vector = 0);
    field_t result;
    result.name = name;
    result.lsb = lsb;
    result.width = width;
    result.vector = vector;
    return result;
  endfunction

  function automatic field_queue_t record_fields(int kind, int part);
    field_queue_t fields;
    string costs[12];
    string roles[5];
    costs = '{"intra", "forward 1", "forward 2", "forward 3", "forward 4", "backward",
              "bi P1+P2", "bi P1+P3", "bi P1+N", "bi P2+P3", "bi P2+N", "bi P3+N"};
    roles = '{"P1", "P2", "P3", "P4", "N"};
    if (kind == RESULT_BLOCK) begin
      fields.push_back(field("type", 0, 4));
      for (int i = 0; i < 5; i++) fields.push_back(field({"vector ", roles[i]}, 4 + 12 * i, 12, 1));
      for (int i = 0; i < 12; i++) fields.push_back(field(costs[i], 64 + 16 * i, 16));
    end else if (kind == RESULT_FRAME && part == 0) begin
      fields.push_back(field("type", 0, 4));
      fields.push_back(field("scene cut", 4, 1));
      fields.push_back(field("first of stream", 5, 1));
      fields.push_back(field("unused bits 15:6", 6, 10));
      fields.push_back(field("frame number", 16, 16));
      fields.push_back(field("intra sum", 32, 32));
      fields.push_back(field("forward 1 sum", 64, 32));
      for (int d = 1; d <= 4; d++) fields.push_back(field($sformatf("P-cost d=%0d", d), 64 + 32 * d, 32));
      fields.push_back(field("B-cost i=1", 224, 32));
    end else if (kind == RESULT_FRAME) begin
      fields.push_back(field("B-cost i=2", 0, 32));
      fields.push_back(field("B-cost i=3", 32, 32));
      fields.push_back(field("unused bits 511:320", 64, 192));
    end else begin
      fields.push_back(field("type", 0, 4));
      fields.push_back(field("length L", 4, 3));
      fields.push_back(field("I anchor", 7, 1));
      fields.push_back(field("flush", 8, 1));
      fields.push_back(field("unused bits 15:9", 9, 7));
      fields.push_back(field("first frame number", 16, 16));
      fields.push_back(field("path cost", 32, 36));
      fields.push_back(field("unused bits 71:68", 68, 4));
      fields.push_back(field("B frames", 72, 4));
      fields.push_back(field("unused bits 255:76", 76, 180));
    end
    return fields;
  endfunction

  function automatic entry_t field_value(entry_t entry, field_t f);
    entry_t mask;
    mask = (256'(1) << f.width) - 1;
    if (f.width >= 256) mask = '1;
    return (entry >> f.lsb) & mask;
  endfunction

  function automatic string vector_text(entry_t value);
    int x;
    int y;
    x = int'($signed(value[5:0]));
    y = int'($signed(value[11:6]));
    return $sformatf("(%0d, %0d)", x, y);
  endfunction

  function automatic string record_name(int kind);
    case (kind)
      RESULT_BLOCK: return "block record";
      RESULT_FRAME: return "frame record";
      RESULT_DECISION: return "decision record";
      default: return $sformatf("record of type %0d", kind);
    endcase
  endfunction

  function automatic string place_text(expected_t e);
    if (e.kind == RESULT_BLOCK) begin
      return $sformatf("stream %s frame %0d block %0d (bx %0d, by %0d)", e.stream, e.frame, e.block,
                       block_x(e.block, e.width), block_y(e.block, e.width));
    end
    if (e.kind == RESULT_FRAME) return $sformatf("stream %s frame %0d, entry %0d", e.stream, e.frame, e.part);
    return $sformatf("stream %s, first frame number %0d", e.stream, e.frame);
  endfunction

  // Name every field in which two entries differ
  function automatic string difference_text(expected_t e, entry_t got);
    field_queue_t fields;
    string text;
    fields = record_fields(e.kind, e.part);
    text = "";
    foreach (fields[i]) begin
      entry_t want;
      entry_t seen;
      want = field_value(e.data, fields[i]);
      seen = field_value(got, fields[i]);
      if (want != seen) begin
        if (fields[i].vector) begin
          text = {text, $sformatf("\n    %s expected %s got %s", fields[i].name, vector_text(want), vector_text(seen))};
        end else begin
          text = {text, $sformatf("\n    %s expected 0x%0h got 0x%0h", fields[i].name, want, seen)};
        end
      end
    end
    return text;
  endfunction

  // Decision record fields
  function automatic int decision_length(entry_t e);
    return int'(e[6:4]);
  endfunction

  function automatic bit decision_intra(entry_t e);
    return e[7];
  endfunction

  function automatic bit decision_flush(entry_t e);
    return e[8];
  endfunction

  function automatic int decision_frame(entry_t e);
    return int'(e[31:16]);
  endfunction

  function automatic string decision_text(entry_t e);
    return $sformatf("frame %0d L=%0d %s%s cost %0d B %0d", decision_frame(e), decision_length(e),
                     choose(decision_intra(e), "I", "P"), choose(decision_flush(e), " (flush)", ""), e[67:32], e[75:72]);
  endfunction

  // AHB transfers
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit other;
    bit [31:0] read_data;
    bit error;
    bit lost;
    int waits;
  } ahb_transfer_t;

  function automatic ahb_transfer_t transfer(bit write, bit [11:0] address, bit [31:0] data = 0, bit [2:0] size = 3'd2);
    ahb_transfer_t t;
    t.write = write;
    t.address = address;
    t.data = data;
    t.size = size;
    t.other = 0;
    t.read_data = 0;
    t.error = 0;
    t.lost = 0;
    t.waits = 0;
    return t;
  endfunction

  class ahb_request;
    ahb_transfer_t transfers[$];
    bit back_to_back;
    bit done;
  endclass

  // Move a model's new entries into the expected queue, tagged with their place
  class lka_expectation;
    static function void take(ref expected_t queue[$], input lka_model model, input string stream, input int frame,
                              input int width, input int limit);
      int part;
      int parts;
      int kind;
      int block;
      int taken;
      part = 0;
      parts = 1;
      kind = 0;
      block = 0;
      taken = 0;
      while (model.expected.size() > 0) begin
        entry_t e;
        expected_t x;
        e = model.expected.pop_front();
        if (part == 0) begin
          kind = int'(e[3:0]);
          parts = kind == RESULT_FRAME ? 2 : 1;
          if (kind < RESULT_BLOCK || kind > RESULT_DECISION) report_error($sformatf("the model produced a record of type %0d", kind));
        end
        x.data = e;
        x.kind = kind;
        x.part = part;
        x.stream = stream;
        x.frame = kind == RESULT_DECISION ? decision_frame(e) : frame;
        x.block = block;
        x.width = width;
        if (limit < 0 || taken < limit) queue.push_back(x);
        taken++;
        if (kind == RESULT_BLOCK) block++;
        part++;
        if (part == parts) part = 0;
      end
    endfunction
  endclass

  typedef struct {
    longint unsigned cycle;
    string stream;
    int frame;
    int block;
    int width;
  } block_time_t;

  // State shared by the port modules and the tests
  class lka_source_state;
    beat_t pending[$];
    bit abort;
    bit presenting;
    int random_cycles;
    int gap_percent;
    int gap_longest;
    lka_random random;
    lka_frame_records records;
    longint unsigned beats_moved;
    longint unsigned frames_taken;
    longint unsigned last_move_cycle;
    longint unsigned fill_start_cycle;
    longint unsigned fill_end_cycle;

    function new();
      gap_longest = 4;
      random = new(11);
      records = new(random);
    endfunction
  endclass

  class lka_sink_state;
    expected_t expected[$];
    received_t received[$];
    entry_t captured[$];
    block_time_t block_times[$];
    int mode;
    int ready_percent;
    bit ready_hold;
    bit armed;
    lka_random random;
    longint unsigned beats_taken;
    longint unsigned last_move_cycle;
    int records_checked[4];

    function new();
      mode = SINK_CHECK;
      ready_percent = 100;
      random = new(23);
    endfunction
  endclass

  class lka_bus_state;
    ahb_request requests[$];
    int wait_limit;
    int longest_wait;
    int idle_gap_longest;
    int other_waits;
    int random_cycles;
    bit armed;
    lka_random random;
    longint unsigned transfers_done;

    function new();
      wait_limit = 14;
      other_waits = 2;
      random = new(31);
    endfunction
  endclass

  lka_source_state source = new();
  lka_sink_state sink = new();
  lka_bus_state bus = new();

  // Clock edges and port values sampled on them
  event clk_edge;
  event hclk_edge;
  event hclk_fall;
  longint unsigned clk_cycle = 0;
  real clk_edge_ns = 0.0;
  real clk_period = 0.67;
  real hclk_period = 2.5;
  logic rst_level = 1;
  logic hresetn_level = 1;
  bit bus_release_request = 0;
  bit core_armed = 0;
  bit bus_armed = 0;
  logic seen_irq;
  logic seen_res_tvalid;
  logic seen_win_tvalid;
  logic seen_win_tready;

  // Frames of one stream, with the model that predicts it alone
  class lka_stream;
    string name;
    lka_frame frames[$];
    lka_model model;
    int width;
    int height;
    bit [31:0] saved_matrix[256];
    bit [15:0] saved_valid;
    bit [3:0] saved_head;
    bit [15:0] saved_frame;

    function new(string name, int width, int height);
      this.name = name;
      this.width = width;
      this.height = height;
      this.model = new();
    endfunction

    // Missing references are replaced by the nearest frame of the stream
    function lka_frame reference(int index, int role);
      int wanted;
      wanted = role == 4 ? index + 1 : index - 1 - role;
      wanted = clip(wanted, 0, frames.size() - 1);
      return frames[wanted];
    endfunction

    // Window for a role of the next frame, or none after the last frame
    // Callers use this instead of a conditional operator with null, which Verilator 5.046 frees twice.
    function lka_frame next_window(int index, int role = 4);
      if (index + 1 >= frames.size()) return null;
      return reference(index + 1, role);
    endfunction

    function void fill_scene(lka_scene scene, int count);
      for (int i = 0; i < count; i++) begin
        lka_frame frame;
        frame = scene.next_frame();
        frames.push_back(frame);
      end
    endfunction
  endclass

endpackage
