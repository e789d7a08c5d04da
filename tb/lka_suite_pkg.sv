// Testbench tests and the steps they share
`timescale 1ns/1ps

// Lane count of the level under test, which the ID register reports
`ifndef LKA_LANES
`define LKA_LANES 8
`endif

package lka_suite_pkg;
  import lka_model_pkg::*;
  import lka_stimulus_pkg::*;

  class lka_test;
    string test_name = "workload";
    int seed = 1;
    int frame_count = 0;

    // What the bench knows of the engine
    config_set_t shadow;
    config_set_t core_pending;
    bit preloaded = 0;
    int preloaded_role = 4;
    int preload_role = 4;
    bit stream_error_expected = 0;
    lka_stream active;
    int frame_flags[int];

    // Bus accesses, handed to the master between edges
    task access(ref ahb_transfer_t transfers[$], input bit back_to_back);
      ahb_request request;
      request = new();
      request.transfers = transfers;
      request.back_to_back = back_to_back;
      @(hclk_fall);
      bus.requests.push_back(request);
      while (!request.done) @(hclk_edge);
      transfers = request.transfers;
    endtask

    task read(input bit [11:0] address, output bit [31:0] data, output bit error);
      ahb_transfer_t transfers[$];
      transfers.push_back(transfer(0, address));
      access(transfers, 0);
      data = transfers[0].read_data;
      error = transfers[0].error || transfers[0].lost;
    endtask

    task write(input bit [11:0] address, input bit [31:0] data, output bit error);
      ahb_transfer_t transfers[$];
      transfers.push_back(transfer(1, address, data));
      access(transfers, 0);
      error = transfers[0].error || transfers[0].lost;
    endtask

    task read_ok(input bit [11:0] address, output bit [31:0] data);
      bit error;
      read(address, data, error);
      if (error) report_error($sformatf("read of 0x%03h got ERROR", address));
    endtask

    task write_ok(input bit [11:0] address, input bit [31:0] data);
      bit error;
      write(address, data, error);
      if (error) report_error($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
    endtask

    task read_expect(input bit [11:0] address, input bit [31:0] value, input string name);
      bit [31:0] data;
      read_ok(address, data);
      if (data !== value) report_error($sformatf("%s read 0x%08h, expected 0x%08h", name, data, value));
    endtask

    // Window beats, queued for the source
    task send(beat_queue_t beats);
      foreach (beats[i]) source.pending.push_back(beats[i]);
      while ((source.pending.size() > 0 || source.presenting) && !source.abort) @(clk_edge);
    endtask

    task drive_stream_random(int cycles);
      source.random_cycles = cycles;
      while (source.random_cycles > 0) @(clk_edge);
    endtask

    task drive_bus_random(int cycles);
      bus.random_cycles = cycles;
      while (bus.random_cycles > 0) @(hclk_edge);
    endtask

    // Release hresetn at an hclk edge, from the testbench's reset register
    task release_bus();
      bus_release_request = 1;
      @(hclk_edge);
    endtask

    // Resets
    task core_reset_started();
      source.abort = 1;
      sink.expected.delete();
      if (active != null) active.model.reset();
      preloaded = 0;
      core_pending = reset_set();
    endtask

    task core_reset(real length_ns);
      rst_level = 0;
      core_armed = 1;
      sink.armed = 1;
      core_reset_started();
      #(length_ns);
      rst_level = 1;
    endtask

    task bus_reset(real length_ns);
      hresetn_level = 0;
      bus_armed = 1;
      bus.armed = 1;
      shadow = reset_set();
      #(length_ns);
      release_bus();
    endtask

    // Enable the interrupts again and put back the shadow that the core holds
    task after_bus_reset();
      write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
      write_set(core_pending);
    endtask

    task both_resets(real length_ns);
      rst_level = 0;
      hresetn_level = 0;
      core_armed = 1;
      bus_armed = 1;
      sink.armed = 1;
      bus.armed = 1;
      core_reset_started();
      shadow = reset_set();
      #(length_ns);
      rst_level = 1;
      release_bus();
      @(hclk_edge);
    endtask

    // Wait until the core is out of reset and has taken the shadow again
    task recover_core();
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_ok(REG_STATUS, status);
        polls++;
      end while ((status & STATUS_CORE_RESET) != 0 && polls < 100);
      if ((status & STATUS_CORE_RESET) != 0) report_error("STATUS.CORE_RESET stays high after rst_n rose");
      repeat (12) @(hclk_edge);
      wait_config_done();
      core_pending = shadow;
      source.abort = 0;
    endtask

    // Configuration
    task wait_config_done();
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_ok(REG_STATUS, status);
        polls++;
      end while ((status & STATUS_CFG_BUSY) != 0 && polls < 100);
      if ((status & STATUS_CFG_BUSY) != 0) report_error("STATUS.CFG_BUSY stays high");
    endtask

    task write_set(config_set_t set);
      ahb_transfer_t transfers[$];
      transfers.push_back(transfer(1, REG_FRAME_SIZE, frame_size_word(set)));
      transfers.push_back(transfer(1, REG_LAMBDA, 32'(set.lambda)));
      transfers.push_back(transfer(1, REG_SCENE_RATIO, 32'(set.ratio)));
      access(transfers, 1);
      foreach (transfers[i]) begin
        if (transfers[i].error || transfers[i].lost) report_error($sformatf("configuration write to 0x%03h failed", transfers[i].address));
      end
      shadow = set;
    endtask

    task commit(bit flush);
      write_ok(REG_CONTROL, flush ? CONTROL_FLUSH : CONTROL_COMMIT);
      repeat (2) @(hclk_edge);
      wait_config_done();
      core_pending = shadow;
    endtask

    task apply_set(config_set_t set);
      write_set(set);
      commit(0);
    endtask

    // Wait for an interrupt cause, then clear it
    task wait_flag(bit [31:0] mask, int limit_reads, string what);
      bit [31:0] status;
      int reads;
      reads = 0;
      forever begin
        read_ok(REG_IRQ_STATUS, status);
        if ((status & IRQ_STREAM_ERROR) != 0 && !stream_error_expected) begin
          report_error("STREAM_ERROR is set: the engine found the window stream malformed");
          write_ok(REG_IRQ_STATUS, IRQ_STREAM_ERROR);
        end
        if ((status & mask) != 0) break;
        reads++;
        if (reads >= limit_reads) begin
          report_error($sformatf("%s not raised (IRQ_STATUS 0x%08h)", what, status));
          return;
        end
        if (seen_irq !== 1'b1) repeat (16) @(hclk_edge);
      end
      write_ok(REG_IRQ_STATUS, mask);
    endtask

    task wait_drained(int limit_cycles);
      int waited;
      waited = 0;
      while (sink.expected.size() > 0 && waited < limit_cycles) begin
        @(clk_edge);
        waited++;
      end
      if (sink.expected.size() > 0) begin
        report_error($sformatf("%0d result entries missing after %0d cycles, next %s of %s", sink.expected.size(), limit_cycles,
                               record_name(sink.expected[0].kind), place_text(sink.expected[0])));
        sink.expected.delete();
      end
    endtask

    task wait_core_idle();
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_ok(REG_STATUS, status);
        polls++;
        if ((status & STATUS_CORE_IDLE) == 0) repeat (8) @(hclk_edge);
      end while ((status & STATUS_CORE_IDLE) == 0 && polls < 2000);
      if ((status & STATUS_CORE_IDLE) == 0) report_error("STATUS.CORE_IDLE stays low");
    endtask

    // Frames
    task run_frame_with(lka_stream s, int index, bit first, lka_frame preload, int preload_position,
                        int block_limit, config_set_t set);
      lka_frame references[5];
      for (int role = 0; role < 5; role++) references[role] = s.reference(index, role);
      if (s.frames[index].width_px != 8 * set.width || s.frames[index].height_px != 8 * set.height) begin
        report_error($sformatf("frame %0d of stream %s does not fit the set %s", index, s.name, set_text(set)));
        return;
      end
      s.model.width_blocks = set.width;
      s.model.height_blocks = set.height;
      s.model.lambda = set.lambda;
      s.model.ratio = set.ratio;
      s.model.process_frame(s.frames[index], references[0], references[1], references[2], references[3], references[4], first);
      lka_expectation::take(sink.expected, s.model, s.name, index, set.width, block_limit > 0 ? block_limit : -1);
      send(source.records.frame(s.frames[index], references, set.width, set.height, first, preloaded ? preloaded_role : -1,
                                preload, preload_role, preload_position, block_limit));
      preloaded = preload != null && !source.abort;
      preloaded_role = preload_role;
    endtask

    task run_frame(lka_stream s, int index, bit first, lka_frame preload, int preload_position);
      run_frame_with(s, index, first, preload, preload_position, 0, effective_set(core_pending));
    endtask

    // Wait until the next FRAME record has been taken, then 500 cycles into its frame
    // The record waits for the last frame's end, which takes longer with fewer lanes.
    task wait_into_frame(longint unsigned taken_before);
      while (source.frames_taken == taken_before && !source.abort) @(clk_edge);
      repeat (500) @(clk_edge);
    endtask

    // Wait for an hclk fall one hclk period before a fall that lies 0.25 to 0.4 of a clk cycle after a clk edge
    // Every trial of a sweep then meets the same phase of the two clocks, so that its step alone
    // decides in which clk cycle the two requests meet.
    task align_clocks();
      real phase;
      int falls;
      falls = 0;
      do begin
        @(hclk_fall);
        phase = ($realtime + hclk_period - clk_edge_ns) / clk_period;
        phase = phase - $floor(phase);
        falls++;
      end while ((phase < 0.25 || phase >= 0.4) && falls < 400);
    endtask

    // Queue a frame's beats after a number of clk cycles from the next hclk fall
    task offer_frame(beat_queue_t beats, int delay);
      @(hclk_fall);
      repeat (delay) @(clk_edge);
      foreach (beats[i]) source.pending.push_back(beats[i]);
    endtask

    // Flush a stream and wait until its decisions have left
    task flush_stream(lka_stream s, config_set_t set);
      s.model.flush();
      lka_expectation::take(sink.expected, s.model, s.name, -1, s.width, -1);
      write_set(set);
      write_ok(REG_CONTROL, CONTROL_FLUSH);
      core_pending = shadow;
      wait_flag(IRQ_FLUSH_DONE, 400, "FLUSH_DONE");
      wait_drained(200000);
    endtask

    // Scenes
    function lka_stream motion_stream(string name, int width, int height, int count, int unsigned scene_seed,
                                      int cut_at, bit smooth_cut);
      lka_stream s;
      lka_scene scene;
      lka_random random;
      s = new(name, width, height);
      scene = new(width, height, scene_seed);
      random = new(scene_seed);
      scene.noise = 2;
      scene.object_on = 1;
      scene.object_width = 24;
      scene.object_height = 12;
      scene.object_x = random.range(0, 8 * width - 1);
      scene.object_y = random.range(0, 8 * height - 1);
      scene.object_dx = random.range(-3, 3);
      scene.object_dy = random.range(-2, 2);
      for (int i = 0; i < count; i++) begin
        if (i % 5 == 0) begin
          scene.motion_x = random.range(-3, 3);
          scene.motion_y = random.range(-2, 2);
        end
        if (i == cut_at) scene.cut(mix(scene_seed + 32'(i)), smooth_cut);
        s.fill_scene(scene, 1);
      end
      return s;
    endfunction

    function lka_stream static_stream(string name, int width, int height, int count, int unsigned scene_seed);
      lka_stream s;
      lka_scene scene;
      s = new(name, width, height);
      scene = new(width, height, scene_seed);
      scene.noise = 3;
      s.fill_scene(scene, count);
      return s;
    endfunction

    function lka_model clone_model(lka_model model);
      lka_model copy;
      copy = new();
      copy.matrix = model.matrix;
      copy.valid = model.valid;
      copy.head = model.head;
      copy.frame_number = model.frame_number;
      return copy;
    endfunction

    // Give a model the frame size, lambda and ratio of a set
    function void use_set(lka_model model, config_set_t set);
      model.width_blocks = set.width;
      model.height_blocks = set.height;
      model.lambda = set.lambda;
      model.ratio = set.ratio;
    endfunction

    // Context access
    task save_context(lka_stream s);
      ahb_transfer_t transfers[$];
      bit [31:0] slots;
      bit [31:0] number;
      read_ok(REG_CTX_SLOTS, slots);
      read_ok(REG_CTX_FRAME, number);
      s.saved_valid = slots[15:0];
      s.saved_head = slots[19:16];
      s.saved_frame = number[15:0];
      if (slots[15:0] !== s.model.valid || slots[19:16] !== s.model.head || slots[31:20] != 0) begin
        report_error($sformatf("stream %s: CTX_SLOTS 0x%08h, model valid 0x%04h head %0d", s.name, slots, s.model.valid, s.model.head));
      end
      if (number !== 32'(s.model.frame_number)) begin
        report_error($sformatf("stream %s: CTX_FRAME 0x%08h, model frame number %0d", s.name, number, s.model.frame_number));
      end
      for (int slot = 0; slot < 16; slot++) begin
        if (!s.saved_valid[slot]) continue;
        for (int word = 0; word < 10; word++) transfers.push_back(transfer(0, REG_CTX_MATRIX + 12'(64 * slot + 4 * word)));
      end
      access(transfers, 1);
      foreach (transfers[i]) begin
        int index;
        index = (int'(transfers[i].address) - int'(REG_CTX_MATRIX)) / 4;
        if (transfers[i].error || transfers[i].lost) report_error($sformatf("stream %s: context read of matrix word %0d failed", s.name, index));
        s.saved_matrix[index] = transfers[i].read_data;
        if (transfers[i].read_data !== s.model.matrix[index]) begin
          report_error($sformatf("stream %s: matrix slot %0d word %0d read 0x%08h, model 0x%08h", s.name, index / 16, index % 16,
                                 transfers[i].read_data, s.model.matrix[index]));
        end
      end
    endtask

    task restore_context(lka_stream s);
      ahb_transfer_t transfers[$];
      for (int slot = 0; slot < 16; slot++) begin
        if (!s.saved_valid[slot]) continue;
        for (int word = 0; word < 10; word++) begin
          transfers.push_back(transfer(1, REG_CTX_MATRIX + 12'(64 * slot + 4 * word), s.saved_matrix[16 * slot + word]));
        end
      end
      transfers.push_back(transfer(1, REG_CTX_SLOTS, {12'h0, s.saved_head, s.saved_valid}));
      transfers.push_back(transfer(1, REG_CTX_FRAME, {16'h0, s.saved_frame}));
      access(transfers, 1);
      foreach (transfers[i]) begin
        if (transfers[i].error || transfers[i].lost) report_error($sformatf("stream %s: context write to 0x%03h failed", s.name, transfers[i].address));
      end
    endtask

    // Load frame slots for a directed search, and give the model the same context
    task load_context(lka_model model, bit [31:0] matrix[256], bit [15:0] valid, bit [3:0] head, bit [15:0] number);
      ahb_transfer_t transfers[$];
      for (int i = 0; i < 256; i++) begin
        if (valid[i / 16]) transfers.push_back(transfer(1, REG_CTX_MATRIX + 12'(4 * i), matrix[i]));
      end
      transfers.push_back(transfer(1, REG_CTX_SLOTS, {12'h0, head, valid}));
      transfers.push_back(transfer(1, REG_CTX_FRAME, {16'h0, number}));
      access(transfers, 1);
      foreach (transfers[i]) begin
        if (transfers[i].error || transfers[i].lost) report_error($sformatf("context write to 0x%03h failed", transfers[i].address));
      end
      for (int i = 0; i < 256; i++) begin
        if (valid[i / 16]) model.matrix[i] = matrix[i];
      end
      model.valid = valid;
      model.head = head;
      model.frame_number = number;
    endtask

    // Write the slot state and the frame number, and give the model the same
    task load_slots(lka_model model, bit [15:0] valid, bit [3:0] head, bit [15:0] number);
      ahb_transfer_t transfers[$];
      transfers.push_back(transfer(1, REG_CTX_SLOTS, {12'h0, head, valid}));
      transfers.push_back(transfer(1, REG_CTX_FRAME, {16'h0, number}));
      access(transfers, 1);
      foreach (transfers[i]) begin
        if (transfers[i].error || transfers[i].lost) report_error($sformatf("context write to 0x%03h failed", transfers[i].address));
      end
      model.valid = valid;
      model.head = head;
      model.frame_number = number;
    endtask

    task check_slots(lka_model model, string what);
      bit [31:0] slots;
      bit [31:0] number;
      read_ok(REG_CTX_SLOTS, slots);
      read_ok(REG_CTX_FRAME, number);
      if (slots !== {12'h0, model.head, model.valid} || number !== {16'h0, model.frame_number}) begin
        report_error($sformatf("%s: CTX_SLOTS 0x%08h CTX_FRAME 0x%08h, model valid 0x%04h head %0d frame %0d", what, slots, number,
                               model.valid, model.head, model.frame_number));
      end
    endtask

    // Decision rules that follow from the frame words alone
    function int check_decision_rules(string stream);
      int previous_anchor;
      int count;
      previous_anchor = -1;
      count = 0;
      foreach (sink.received[i]) begin
        received_t r;
        entry_t e;
        int first;
        int length;
        int anchor;
        r = sink.received[i];
        if (r.stream != stream) continue;
        if (r.kind == RESULT_FRAME) begin
          frame_flags[int'(r.first[31:16])] = {30'h0, r.first[5], r.first[4]};
          if (r.first[5]) previous_anchor = -1;
          continue;
        end
        if (r.kind != RESULT_DECISION) continue;
        e = r.first;
        count++;
        first = decision_frame(e);
        length = decision_length(e);
        anchor = (first + length - 1) & 16'hFFFF;
        if (length < 1 || length > 4) report_error($sformatf("decision %s has a length outside 1 to 4", decision_text(e)));
        if (previous_anchor >= 0 && first != ((previous_anchor + 1) & 16'hFFFF)) begin
          report_error($sformatf("decision %s does not follow the anchor at frame %0d", decision_text(e), previous_anchor));
        end
        for (int j = 0; j < length - 1; j++) begin
          int b;
          b = (first + j) & 16'hFFFF;
          if (frame_flags.exists(b) && frame_flags[b] != 0) begin
            report_error($sformatf("decision %s makes frame %0d a B frame, but it is a scene cut or first frame", decision_text(e), b));
          end
        end
        if (frame_flags.exists(anchor)) begin
          if (decision_intra(e) != (frame_flags[anchor] != 0)) begin
            report_error($sformatf("decision %s: anchor type does not match the frame word of frame %0d", decision_text(e), anchor));
          end
          if (frame_flags[anchor][1] && length != 1) report_error($sformatf("decision %s: a first frame must end a mini-GOP of length 1", decision_text(e)));
        end
        previous_anchor = anchor;
      end
      return count;
    endfunction

    // Run one frame and find the set that the core ran it with
    task identify_set(lka_stream s, int index, config_set_t wanted, config_set_t other, bit other_allowed,
                      output int which);
      lka_model models[2];
      entry_t predictions[2][$];
      config_set_t sets[2];
      lka_frame references[5];
      int shortest;
      int quiet;
      int waited;
      sets[0] = effective_set(wanted);
      sets[1] = effective_set(other);
      for (int role = 0; role < 5; role++) references[role] = s.reference(index, role);
      for (int c = 0; c < 2; c++) begin
        models[c] = clone_model(s.model);
        models[c].width_blocks = sets[c].width;
        models[c].height_blocks = sets[c].height;
        models[c].lambda = sets[c].lambda;
        models[c].ratio = sets[c].ratio;
        models[c].process_frame(s.frames[index], references[0], references[1], references[2], references[3], references[4], 0);
        predictions[c] = models[c].expected;
        models[c].expected.delete();
      end
      shortest = predictions[0].size() < predictions[1].size() ? predictions[0].size() : predictions[1].size();
      sink.captured.delete();
      sink.mode = SINK_CAPTURE;
      send(source.records.frame(s.frames[index], references, sets[0].width, sets[0].height, 0, -1, null, 4, 0, 0));
      preloaded = 0;
      waited = 0;
      while (sink.captured.size() < shortest && waited < 100000) begin
        @(clk_edge);
        waited++;
      end
      quiet = 0;
      while (quiet < 600) begin
        longint unsigned beats_before;
        beats_before = sink.beats_taken;
        @(clk_edge);
        quiet = sink.beats_taken == beats_before ? quiet + 1 : 0;
      end
      sink.mode = SINK_CHECK;
      which = -1;
      if (predictions[0] == predictions[1]) report_error($sformatf("frame %0d cannot tell set %s from %s", index, set_text(wanted), set_text(other)));
      for (int c = 0; c < 2; c++) begin
        if (predictions[c].size() != sink.captured.size()) continue;
        which = c;
        foreach (predictions[c][i]) if (predictions[c][i] !== sink.captured[i]) which = -1;
        if (which == c) break;
      end
      if (which < 0) begin
        expected_t tag;
        int block;
        block = 0;
        tag.stream = s.name;
        tag.frame = index;
        tag.width = sets[0].width;
        report_error($sformatf("frame %0d ran with neither set %s nor %s (%0d entries, %0d expected)", index, set_text(wanted),
                               set_text(other), sink.captured.size(), predictions[0].size()));
        foreach (sink.captured[i]) begin
          if (i >= predictions[0].size()) break;
          tag.data = predictions[0][i];
          tag.kind = int'(predictions[0][i][3:0]);
          tag.part = 0;
          tag.block = i;
          if (predictions[0][i] !== sink.captured[i]) begin
            report_error($sformatf("first difference from set %s, entry %0d:%s", set_text(wanted), i, difference_text(tag, sink.captured[i])));
            break;
          end
        end
        which = 0;
      end else if (which == 1 && !other_allowed) begin
        report_error($sformatf("frame %0d ran with set %s, expected %s", index, set_text(other), set_text(wanted)));
      end
      s.model = models[which];
      core_pending = which == 0 ? wanted : other;
    endtask

    task finish_test();
      wait_drained(200000);
      repeat (600) @(clk_edge);
      if (sink.expected.size() > 0) report_error("result entries still outstanding at the end");
      note($sformatf("records checked: %0d block, %0d frame, %0d decision; %0d AHB transfers, longest wait %0d hclk",
                     sink.records_checked[RESULT_BLOCK], sink.records_checked[RESULT_FRAME], sink.records_checked[RESULT_DECISION],
                     bus.transfers_done, bus.longest_wait));
      finished = 1;
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL with %0d errors", error_count);
      $finish;
    endtask

    task start_bench(bit random_start);
      note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period, hclk_period));
      if (random_start) begin
        fork
          drive_stream_random(12);
          drive_bus_random(3);
        join
      end
      #1.3;
      both_resets(10.0);
      write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
      recover_core();
    endtask

    // Background bus traffic
    bit poll_stop = 0;

    task poll_bus();
      while (!poll_stop) begin
        ahb_transfer_t transfers[$];
        transfers.push_back(transfer(0, REG_STATUS));
        transfers.push_back(transfer(0, REG_ID));
        transfers.push_back(transfer(0, REG_IRQ_STATUS));
        access(transfers, bus.random.chance(50));
        if (!transfers[1].lost && !transfers[1].error && transfers[1].read_data[31:8] !== 24'h4C4B02) begin
          report_error($sformatf("ID read 0x%08h", transfers[1].read_data));
        end
        repeat (bus.random.range(0, 20)) @(hclk_edge);
      end
    endtask

    // Throughput figures from the block record times
    function void report_throughput(longint unsigned fills[$]);
      int row_intervals[$];
      int changes[$];
      int per_block;
      int row_change;
      int fill;
      int shortest;
      longint unsigned frame_8k;
      for (int i = 1; i < sink.block_times.size(); i++) begin
        int interval;
        interval = int'(sink.block_times[i].cycle - sink.block_times[i - 1].cycle);
        if (sink.block_times[i].frame != sink.block_times[i - 1].frame || sink.block_times[i].block != sink.block_times[i - 1].block + 1) continue;
        if (block_y(sink.block_times[i].block, sink.block_times[i].width) == block_y(sink.block_times[i - 1].block, sink.block_times[i].width)) row_intervals.push_back(interval);
        else changes.push_back(interval);
      end
      if (row_intervals.size() == 0 || changes.size() == 0 || fills.size() == 0) begin
        report_error("too few block records to measure the throughput");
        return;
      end
      per_block = row_intervals.max()[0];
      shortest = row_intervals.min()[0];
      row_change = changes.max()[0] - per_block;
      fill = int'(fills.max()[0]);
      note($sformatf("block interval in a row: %0d to %0d cycles over %0d intervals", shortest, per_block, row_intervals.size()));
      note($sformatf("interval across a row change: %0d to %0d cycles over %0d changes", changes.min()[0], changes.max()[0], changes.size()));
      note($sformatf("frame fill: %0d to %0d cycles over %0d frames", fills.min()[0], fill, fills.size()));
      frame_8k = longint'(per_block) * 129600 + longint'(row_change) * 269 + longint'(fill);
      note($sformatf("8K frame at these figures: %0d cycles, %0.1f frames a second", frame_8k, 1.0e9 / (clk_period * real'(frame_8k))));
      $display("FIGURE cycles_per_block %0d", per_block);
      $display("FIGURE row_change_cycles %0d", row_change);
      $display("FIGURE frame_fill_cycles %0d", fill);
    endfunction

    task test_workload();
      lka_stream s;
      config_set_t set;
      longint unsigned fills[$];
      int frames;
      frames = frame_count > 0 ? frame_count : 20;
      set = make_set(8, 4, 4, 'h200);
      s = motion_stream("A", 8, 4, frames, 32'(seed), frames * 2 / 3, 0);
      active = s;
      start_bench(0);
      apply_set(set);
      for (int t = 0; t < frames; t++) begin
        run_frame(s, t, t == 0, s.next_window(t), 2 * 8 * 3 - 3);
        if (t > 0) fills.push_back(source.fill_end_cycle - source.fill_start_cycle);
        note($sformatf("frame %0d of %0d sent, fill %0d cycles, %0d block records checked", t + 1, frames,
                       source.fill_end_cycle - source.fill_start_cycle, sink.records_checked[RESULT_BLOCK]));
      end
      wait_drained(200000);
      flush_stream(s, set);
      note($sformatf("%0d decision records", check_decision_rules("A")));
      report_throughput(fills);
    endtask

    task test_stalls();
      int widths[4];
      int heights[4];
      widths = '{4, 5, 7, 4};
      heights = '{2, 3, 2, 4};
      start_bench(0);
      source.gap_percent = 30;
      source.gap_longest = 5;
      source.records.junk_headers = 1;
      source.records.shuffle_fills = 1;
      sink.ready_percent = 60;
      bus.idle_gap_longest = 3;
      poll_stop = 0;
      fork
        poll_bus();
        begin
          for (int i = 0; i < 4; i++) begin
            lka_stream s;
            config_set_t set;
            int records;
            set = make_set(widths[i], heights[i], 3 + i, 'h180 + 16 * i);
            s = motion_stream($sformatf("%0dx%0d", widths[i], heights[i]), widths[i], heights[i], 3, 32'(seed * 17 + i), -1, 0);
            active = s;
            apply_set(set);
            records = 2 * (widths[i] * heights[i] - 1);
            for (int t = 0; t < 3; t++) begin
              // Preload each role in turn, N included
              preload_role = (2 * i + t) % 5;
              run_frame(s, t, t == 0, s.next_window(t, preload_role), source.random.range(0, records - 2));
            end
            preload_role = 4;
            wait_drained(200000);
            flush_stream(s, set);
            void'(check_decision_rules(s.name));
            note($sformatf("%0dx%0d frames with stalls checked", widths[i], heights[i]));
          end
          poll_stop = 1;
        end
      join

      // Hold the result stream until the buffer fills and the window stream stops
      begin
        lka_stream s;
        config_set_t set;
        bit sending;
        set = make_set(4, 4, 5, 'h200);
        s = motion_stream("full", 4, 4, 9, 32'(seed * 19), -1, 0);
        active = s;
        apply_set(set);
        source.gap_percent = 0;
        sink.ready_hold = 1;
        sending = 1;
        fork
          begin
            for (int t = 0; t < 9; t++) run_frame(s, t, t == 0, null, 0);
            sending = 0;
          end
          begin
            while (sending && !(seen_win_tvalid === 1'b1 && clk_cycle - source.last_move_cycle > 3000)) @(clk_edge);
            if (sending) note($sformatf("window stream held back with %0d result entries waiting", sink.expected.size()));
            else report_error("the window stream never stopped while the result stream was held");
            if (seen_res_tvalid !== 1'b1) report_error("res_tvalid low with records waiting");
            sink.ready_hold = 0;
          end
        join
        wait_drained(200000);
        flush_stream(s, set);
      end
    endtask

    task test_static();
      lka_stream s;
      config_set_t set;
      int frames;
      int decisions;
      int flushed;
      bit first_seen;
      frames = frame_count > 0 ? frame_count : 64;
      set = make_set(4, 2, 4, 'h200);
      s = static_stream("S", 4, 2, frames, 32'(seed * 13));
      active = s;
      start_bench(0);
      apply_set(set);
      for (int t = 0; t < frames; t++) begin
        run_frame(s, t, t == 0, s.next_window(t), 5);
        if (t % 8 == 7) note($sformatf("frame %0d of %0d sent", t + 1, frames));
      end
      wait_drained(200000);
      flush_stream(s, set);

      // Expect I, then BBBP throughout
      decisions = 0;
      flushed = 0;
      first_seen = 0;
      foreach (sink.received[i]) begin
        entry_t e;
        if (sink.received[i].kind != RESULT_DECISION) continue;
        e = sink.received[i].first;
        if (!first_seen) begin
          first_seen = 1;
          if (decision_length(e) != 1 || !decision_intra(e) || decision_frame(e) != 0 || decision_flush(e)) report_error($sformatf("first decision %s, expected frame 0 L=1 I", decision_text(e)));
        end else if (!decision_flush(e)) begin
          decisions++;
          if (decision_length(e) != 4 || decision_intra(e)) report_error($sformatf("decision %s in a static scene, expected L=4 P", decision_text(e)));
        end else begin
          flushed++;
          if (decision_intra(e)) report_error($sformatf("flush decision %s has an I anchor", decision_text(e)));
        end
      end
      if (!first_seen || decisions < (frames - 20) / 4) report_error($sformatf("only %0d BBBP decisions for %0d frames", decisions, frames));
      note($sformatf("decisions: I, then %0d times BBBP, then %0d from the flush", decisions, flushed));
      void'(check_decision_rules("S"));
    endtask

    // FRAME records against a commit, in clk cycles from the hclk edge of the COMMIT write
    localparam int COMMIT_FIRST_OFFSET = 6;
    localparam int COMMIT_OFFSETS = 18;

    function bit cut_at_ratio(longint unsigned forward, longint unsigned intra, longint unsigned ratio);
      return ratio != 0 && (forward << 8) > intra * ratio;
    endfunction

    task test_scenecut();
      lka_stream s;
      lka_scene scene;
      config_set_t set;
      int frames;
      bit want[$];
      int ratios[$];
      int seen[4];
      longint unsigned taken;
      frames = frame_count > 0 ? frame_count : 11;
      set = make_set(4, 2, 4, 'h200);
      s = new("C", 4, 2);
      scene = new(4, 2, 32'(seed * 29));
      scene.motion_x = 2;
      scene.motion_y = 1;
      for (int t = 0; t < frames; t++) begin
        if (t == 3) scene.cut(32'(seed * 31), 1);
        if (t == 7) scene.cut(32'(seed * 37), 0);
        if (t == 9) scene.cut(32'(seed * 41), 1);
        s.fill_scene(scene, 1);
      end
      active = s;
      start_bench(0);
      apply_set(set);
      want.push_back(0);
      ratios.push_back(set.ratio);
      seen = '{0, 0, 0, 0};
      for (int t = 0; t < frames; t++) begin
        taken = source.frames_taken;
        fork
          run_frame(s, t, t == 0, null, 0);
          if (t + 1 < frames) begin
            lka_model scratch;
            lka_frame references[5];
            entry_t e;
            longint unsigned intra;
            longint unsigned forward;
            longint unsigned threshold;
            int range;
            int ratio;
            bit cut;

            // Find the frame's sums and put the ratio just on one side of them
            wait_into_frame(taken);
            scratch = new();
            scratch.width_blocks = 4;
            scratch.height_blocks = 2;
            scratch.lambda = set.lambda;
            scratch.ratio = set.ratio;
            for (int role = 0; role < 5; role++) references[role] = s.reference(t + 1, role);
            scratch.process_frame(s.frames[t + 1], references[0], references[1], references[2], references[3], references[4], 0);
            e = scratch.expected[8];
            intra = e[63:32];
            forward = e[95:64];
            threshold = intra == 0 ? 0 : (forward << 8) / intra;
            range = threshold >= 'h100 ? 2 : 0;
            cut = seen[range] <= seen[range + 1];
            if (cut) ratio = cut_at_ratio(forward, intra, threshold) ? int'(threshold) : int'(threshold) - 1;
            else ratio = int'(threshold) + 1;
            if (ratio > 'hFFFF) begin
              ratio = 'hFFFF;
              cut = 1;
            end
            if (ratio < 0) begin
              ratio = 0;
              cut = 0;
            end
            cut = cut_at_ratio(forward, intra, longint'(ratio));
            seen[(ratio >= 'h100 ? 2 : 0) + (cut ? 0 : 1)]++;
            want.push_back(cut);
            ratios.push_back(ratio);
            note($sformatf("frame %0d: intra sum %0d, forward 1 sum %0d, ratio 0x%04h, cut %0b", t + 1, intra, forward, ratio, cut));
            set.ratio = ratio;
            apply_set(set);
          end
        join
      end
      wait_drained(200000);
      flush_stream(s, set);

      // Check the cut flag of every frame record
      foreach (sink.received[i]) begin
        int t;
        if (sink.received[i].kind != RESULT_FRAME) continue;
        t = sink.received[i].frame;
        if (sink.received[i].first[4] != want[t]) report_error($sformatf("frame %0d: scene cut %0b at ratio 0x%04h, expected %0b", t, sink.received[i].first[4], ratios[t], want[t]));
      end
      note($sformatf("cuts below 1.0: %0d, no cut below 1.0: %0d, cuts from 1.0: %0d, no cut from 1.0: %0d", seen[0], seen[1], seen[2], seen[3]));
      if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0 || seen[3] == 0) report_error("the scenes did not reach both sides of the threshold at ratios below and above 1.0");
      foreach (sink.received[i]) begin
        if (sink.received[i].kind != RESULT_DECISION) continue;
        if (decision_frame(sink.received[i].first) != 0 || decision_length(sink.received[i].first) != 1 || !decision_intra(sink.received[i].first)) begin
          report_error($sformatf("first decision %s, expected frame 0 L=1 I", decision_text(sink.received[i].first)));
        end
        break;
      end
      void'(check_decision_rules("C"));

      // Take the intra sum times the ratio just past 32 bits
      // A carry lost into the top 16 bits of the product would then show as a cut.
      begin
        lka_stream w;
        lka_scene grain;
        lka_model scratch;
        lka_frame references[5];
        entry_t e;
        longint unsigned intra;
        longint unsigned forward;
        longint unsigned ratio;
        w = new("W", 4, 4);
        grain = new(4, 4, 32'(seed * 43));
        grain.noise = 100;
        w.fill_scene(grain, 2);
        active = w;
        set = make_set(4, 4, 4, 'h200);
        apply_set(set);
        run_frame(w, 0, 1, null, 0);
        scratch = clone_model(w.model);
        scratch.width_blocks = 4;
        scratch.height_blocks = 4;
        scratch.lambda = set.lambda;
        scratch.ratio = set.ratio;
        for (int role = 0; role < 5; role++) references[role] = w.reference(1, role);
        scratch.process_frame(w.frames[1], references[0], references[1], references[2], references[3], references[4], 0);
        e = scratch.expected[16];
        intra = e[63:32];
        forward = e[95:64];
        ratio = ((64'd1 << 32) + intra - 1) / intra;
        note($sformatf("grainy frame: intra sum %0d, forward 1 sum %0d, ratio 0x%04h", intra, forward, ratio));
        if (ratio > 'hFFFF || intra * ratio - (64'd1 << 32) >= forward << 8) begin
          report_error("the grainy frame does not bring the product past 32 bits with a cut below it");
        end
        set.ratio = int'(ratio);
        apply_set(set);
        run_frame(w, 1, 0, null, 0);
        wait_drained(200000);
        flush_stream(w, set);
      end

      test_ratio_zero();
    endtask

    // Stream with scene cuts at frames 3 and 6
    function lka_stream cut_stream(string name, int count);
      lka_stream s;
      lka_scene scene;
      s = new(name, 4, 2);
      scene = new(4, 2, 32'(seed * 47));
      scene.motion_x = 1;
      scene.motion_y = 1;
      for (int t = 0; t < count; t++) begin
        if (t == 3) scene.cut(32'(seed * 53), 1);
        if (t == 6) scene.cut(32'(seed * 79), 1);
        s.fill_scene(scene, 1);
      end
      return s;
    endfunction

    // Check each frame record's cut bit against its own sums and the ratio it ran with
    function int check_cut_bits(string stream, int ratios[$]);
      int cuts;
      cuts = 0;
      foreach (sink.received[i]) begin
        entry_t e;
        int t;
        bit want;
        if (sink.received[i].stream != stream || sink.received[i].kind != RESULT_FRAME) continue;
        e = sink.received[i].first;
        t = sink.received[i].frame;
        want = cut_at_ratio(e[95:64], e[63:32], longint'(ratios[t]));
        if (e[4] != want) report_error($sformatf("stream %s frame %0d: scene cut %0b at ratio 0x%04h, expected %0b", stream, t, e[4], ratios[t], want));
        if (e[4]) cuts++;
      end
      return cuts;
    endfunction

    task test_ratio_zero();
      lka_stream z;
      lka_stream y;
      lka_stream r;
      lka_stream q;
      lka_stream h;
      lka_model scratch;
      config_set_t set;
      config_set_t sets[2];
      int ratios[$];
      int real_cuts;
      int intra_anchors;
      int index;
      string outcomes;
      bit seen_old;
      bit seen_new;
      longint unsigned taken;

      // Find the real cuts of the stream at the reset ratio
      z = cut_stream("Z", 8);
      scratch = new();
      scratch.width_blocks = 4;
      scratch.height_blocks = 2;
      scratch.ratio = 'h200;
      real_cuts = 0;
      for (int t = 0; t < 8; t++) begin
        lka_frame references[5];
        int first_entry;
        for (int role = 0; role < 5; role++) references[role] = z.reference(t, role);
        first_entry = scratch.expected.size();
        scratch.process_frame(z.frames[t], references[0], references[1], references[2], references[3], references[4], t == 0);
        if (t > 0 && scratch.expected[first_entry + 8][4]) real_cuts++;
        else if (t == 3 || t == 6) report_error($sformatf("frame %0d of the cut stream is no scene cut at ratio 0x0200", t));
      end
      note($sformatf("cut stream: %0d cuts at ratio 0x0200", real_cuts));

      // Run it at ratio 0: no cut in the records, and only frame 0 an I anchor
      active = z;
      set = make_set(4, 2, 4, 'h0000);
      apply_set(set);
      ratios.delete();
      for (int t = 0; t < 8; t++) begin
        run_frame(z, t, t == 0, null, 0);
        ratios.push_back(set.ratio);
      end
      wait_drained(200000);
      flush_stream(z, set);
      if (check_cut_bits("Z", ratios) != 0) report_error("a scene cut was reported at ratio 0");
      void'(check_decision_rules("Z"));
      intra_anchors = 0;
      foreach (sink.received[i]) begin
        if (sink.received[i].stream == "Z" && sink.received[i].kind == RESULT_DECISION && decision_intra(sink.received[i].first)) intra_anchors++;
      end
      if (intra_anchors != 1) report_error($sformatf("%0d I anchors at ratio 0, expected only the first frame", intra_anchors));
      note($sformatf("ratio 0: no cut among %0d real cuts, %0d I anchor", real_cuts, intra_anchors));

      // Run the same frames at ratio 0x0001, which still cuts
      y = cut_stream("Y", 8);
      active = y;
      set = make_set(4, 2, 4, 'h0001);
      apply_set(set);
      for (int t = 0; t < 8; t++) run_frame(y, t, t == 0, null, 0);
      wait_drained(200000);
      flush_stream(y, set);
      ratios.delete();
      for (int t = 0; t < 8; t++) ratios.push_back(set.ratio);
      real_cuts = check_cut_bits("Y", ratios);
      foreach (sink.received[i]) begin
        if (sink.received[i].stream == "Y" && sink.received[i].kind == RESULT_FRAME && (sink.received[i].frame == 3 || sink.received[i].frame == 6)
            && !sink.received[i].first[4]) report_error($sformatf("frame %0d is no scene cut at ratio 0x0001", sink.received[i].frame));
      end
      void'(check_decision_rules("Y"));
      note($sformatf("ratio 0x0001: %0d cuts", real_cuts));

      // Set one high bit of the ratio a frame, beside bit 0
      // Frame t runs at 0x0001 | (0x80 << t), so that each bit from 8 to 15 decides one frame's cut.
      h = cut_stream("H", 9);
      active = h;
      ratios.delete();
      for (int t = 0; t < 9; t++) begin
        set = make_set(4, 2, 4, t == 0 ? 'h0001 : 'h0001 | ('h80 << t));
        apply_set(set);
        ratios.push_back(set.ratio);
        run_frame(h, t, t == 0, null, 0);
      end
      wait_drained(200000);
      flush_stream(h, set);
      real_cuts = check_cut_bits("H", ratios);
      void'(check_decision_rules("H"));
      foreach (sink.received[i]) begin
        entry_t e;
        if (sink.received[i].stream != "H" || sink.received[i].kind != RESULT_FRAME || sink.received[i].frame == 0) continue;
        e = sink.received[i].first;
        if (cut_at_ratio(e[95:64], e[63:32], longint'(ratios[sink.received[i].frame])) == cut_at_ratio(e[95:64], e[63:32], 1)) begin
          report_error($sformatf("frame %0d of the bit sweep cuts alike at ratio 0x%04h and 0x0001", sink.received[i].frame,
                                 ratios[sink.received[i].frame]));
        end
      end
      note($sformatf("ratio bits 8 to 15, one a frame: %0d cuts", real_cuts));

      // Change the ratio by a commit during each frame, 0 and 0x0001 in turn
      r = cut_stream("R", 8);
      active = r;
      set = make_set(4, 2, 4, 'h0000);
      apply_set(set);
      ratios.delete();
      for (int t = 0; t < 8; t++) begin
        ratios.push_back(set.ratio);
        taken = source.frames_taken;
        fork
          run_frame(r, t, t == 0, null, 0);
          if (t + 1 < 8) begin
            wait_into_frame(taken);
            set.ratio = (t % 2 == 0) ? 'h0001 : 'h0000;
            apply_set(set);
          end
        join
      end
      wait_drained(200000);
      flush_stream(r, set);
      real_cuts = check_cut_bits("R", ratios);
      if (real_cuts == 0) report_error("no scene cut at ratio 0x0001 between frames at ratio 0");
      void'(check_decision_rules("R"));
      note($sformatf("ratio changed during each frame: %0d cuts, all at ratio 0x0001", real_cuts));

      // Commit one clk cycle later each time against a FRAME record
      // Every frame runs with one whole set, and the frame after it with the new one.
      sets[0] = make_set(4, 2, 4, 'h0000);
      sets[1] = make_set(4, 2, 4, 'h0001);
      q = motion_stream("Q", 4, 2, 2 * COMMIT_OFFSETS + 1, 32'(seed * 61), -1, 0);
      active = q;
      apply_set(sets[0]);
      run_frame(q, 0, 1, null, 0);
      wait_drained(200000);
      index = 1;
      outcomes = "";
      seen_old = 0;
      seen_new = 0;
      for (int k = 0; k < COMMIT_OFFSETS; k++) begin
        config_set_t previous;
        config_set_t next;
        int which;
        previous = core_pending;
        next = same_set(previous, sets[0]) ? sets[1] : sets[0];
        write_set(next);
        wait_core_idle();
        fork
          write_ok(REG_CONTROL, CONTROL_COMMIT);
          begin
            @(hclk_fall);
            repeat (COMMIT_FIRST_OFFSET + k) @(clk_edge);
            identify_set(q, index, next, previous, 1, which);
          end
        join
        index++;
        outcomes = {outcomes, choose(which == 0, " new", " old")};
        if (which == 0) seen_new = 1;
        else seen_old = 1;
        wait_config_done();
        core_pending = next;
        run_frame(q, index, 0, null, 0);
        index++;
        wait_drained(200000);
      end
      note($sformatf("set of a frame whose FRAME record came %0d to %0d clk cycles after COMMIT:%s", COMMIT_FIRST_OFFSET,
                     COMMIT_FIRST_OFFSET + COMMIT_OFFSETS - 1, outcomes));
      if (!seen_old || !seen_new) report_error("the commits did not reach both sides of the FRAME record");
      flush_stream(q, core_pending);
    endtask

    task test_sizes();
      lka_stream narrow;
      lka_stream wide;
      start_bench(0);

      // Frame size below the minimum is taken as 4x2
      narrow = motion_stream("4x2", 4, 2, 2, 32'(seed * 41), -1, 0);
      active = narrow;
      apply_set(make_set(1, 1, 4, 'h200));
      read_expect(REG_FRAME_SIZE, 32'h0, "FRAME_SIZE");
      run_frame(narrow, 0, 1, narrow.reference(1, 4), 5);
      run_frame(narrow, 1, 0, null, 0);
      wait_drained(200000);
      flush_stream(narrow, make_set(1, 1, 4, 'h200));
      note("4x2 frames checked");

      // Widest frame, continuing the same stream
      wide = motion_stream("1024x2", 1024, 2, 3, 32'(seed * 43), -1, 0);
      wide.model = narrow.model;
      active = wide;
      apply_set(make_set(1024, 2, 6, 'h200));
      run_frame(wide, 1, 0, null, 0);
      note("1024x2 frame sent");
      wait_drained(200000);
      flush_stream(wide, make_set(1024, 2, 6, 'h200));
      note($sformatf("1024x2 frame checked, %0d block records", sink.records_checked[RESULT_BLOCK]));
    endtask

    task test_core_reset();
      lka_stream s;
      config_set_t set;
      real points[4];
      int t;
      points = '{0.15, 0.4, 0.6, 0.85};
      set = make_set(4, 2, 4, 'h200);
      s = motion_stream("R", 4, 2, 40, 32'(seed * 47), -1, 0);
      active = s;
      start_bench(0);
      apply_set(set);
      t = 0;
      run_frame(s, t, 1, null, 0);
      t++;
      wait_drained(200000);

      // Reset at several points of a cycle with a window beat moving
      foreach (points[i]) begin
        bit results_waiting;
        if (i % 2 == 1) begin
          sink.ready_hold = 1;
          run_frame(s, t, 0, null, 0);
          t++;
          repeat (20000) begin
            if (seen_res_tvalid === 1'b1) break;
            @(clk_edge);
          end
        end
        fork
          run_frame(s, t, 0, null, 0);
          begin
            longint unsigned start;
            start = source.beats_moved;
            do @(clk_edge); while (!(source.beats_moved > start + 20 && seen_win_tvalid === 1'b1 && seen_win_tready === 1'b1));
            #(points[i] * clk_period);
            results_waiting = seen_res_tvalid === 1'b1;
            core_reset(10.0);
          end
        join
        t++;
        sink.ready_hold = 0;
        recover_core();
        note($sformatf("core reset at %0.2f of a cycle with a window beat moving%s", points[i], choose(results_waiting, " and a result beat waiting", "")));
        run_frame(s, t, 1, null, 0);
        t++;
        wait_drained(200000);
      end

      // Reset in mid-traffic, then a FRAME in the first cycle after it
      fork
        run_frame(s, t, 0, null, 0);
        begin
          int start;
          start = sink.records_checked[RESULT_BLOCK];
          while (sink.records_checked[RESULT_BLOCK] < start + 3) @(clk_edge);
          #(0.3 * clk_period);
          core_reset(10.0);
        end
      join
      t++;
      @(clk_edge);
      source.abort = 0;

      // The core runs this frame with its reset set, so only row 0 is sent and checked
      run_frame_with(s, t, 1, null, 0, 4, make_set(4, 2, 4, 'h200));
      t++;
      wait_drained(50000);
      note("FRAME in the first cycle after a core reset taken, row 0 checked");
      core_reset(10.0);
      recover_core();

      // Stream errors from an unknown record type and from tuser high on a data beat
      for (int variant = 0; variant < 2; variant++) begin
        beat_queue_t beats;
        stream_error_expected = 1;
        sink.mode = SINK_IGNORE;
        if (variant == 0) begin
          beats.push_back(header_beat(4'hE, 0, 0, 0, 1));
        end else begin
          beats = frame_record(1, 0);
          beats.push_back(header_beat(RECORD_FILL, 0, 0, 0, 0));
          beats.push_back(header_beat(RECORD_FILL, 0, 0, 0, 0));
        end
        fork
          send(beats);
          begin
            wait_flag(IRQ_STREAM_ERROR, 200, "STREAM_ERROR");
            source.abort = 1;
          end
        join
        core_reset(10.0);
        recover_core();
        sink.mode = SINK_CHECK;
        stream_error_expected = 0;
        repeat (3) @(hclk_edge);
        if (seen_irq !== 1'b0) report_error("irq still high after STREAM_ERROR was cleared");
        note($sformatf("stream error %0d raised STREAM_ERROR", variant));
        run_frame(s, t, 1, s.reference(t + 1, 4), 5);
        t++;
        run_frame(s, t, 0, null, 0);
        t++;
        wait_drained(200000);
      end
      flush_stream(s, set);
      test_stream_error();
    endtask

    // Beats offered after a stream error must each be taken within this many cycles
    localparam int DROP_WAIT_LIMIT = 16;

    // After a stream error every beat is taken and dropped until a core reset
    task test_stream_error();
      lka_stream s;
      config_set_t set;
      lka_frame references[5];
      beat_queue_t beats;
      beat_queue_t after;
      bit [31:0] status;
      longint unsigned start;
      int bad;
      int longest;
      set = make_set(4, 2, 4, 'h200);
      s = motion_stream("E", 4, 2, 5, 32'(seed * 89), -1, 0);
      active = s;
      apply_set(set);
      run_frame(s, 0, 1, null, 0);
      wait_drained(200000);
      note("stream error: frame 0 checked");

      // Give the COLUMN record of block 2 an unknown type, then send the frame after it
      // Its header follows FRAME, five FILLs, BLOCK 0, COLUMN 1 and BLOCK 1.
      bad = 1 + 5 * 129 + 4 + 81 + 4;
      for (int role = 0; role < 5; role++) references[role] = s.reference(1, role);
      beats = source.records.frame(s.frames[1], references, set.width, set.height, 0, -1, null, 4, 0, 0);
      if (beats[bad].user !== 1'b1 || beats[bad].data[3:0] !== 4'(RECORD_COLUMN)) report_error("beat of the COLUMN header of block 2 not found");
      beats[bad].data[3:0] = 4'h7;
      for (int role = 0; role < 5; role++) references[role] = s.reference(2, role);
      after = source.records.frame(s.frames[2], references, set.width, set.height, 0, -1, null, 4, 0, 0);
      foreach (after[i]) beats.push_back(after[i]);

      // Expect the block records of blocks 0 and 1 alone
      s.model.process_frame(s.frames[1], s.reference(1, 0), s.reference(1, 1), s.reference(1, 2), s.reference(1, 3), s.reference(1, 4), 0);
      lka_expectation::take(sink.expected, s.model, s.name, 1, set.width, 2);
      stream_error_expected = 1;
      start = source.beats_moved;
      longest = 0;
      fork
        send(beats);
        begin
          int waited;
          waited = 0;
          while (source.beats_moved <= start + bad && !source.abort) @(clk_edge);
          while ((source.pending.size() > 0 || source.presenting) && !source.abort) begin
            @(clk_edge);
            waited = (seen_win_tvalid === 1'b1 && seen_win_tready !== 1'b1) ? waited + 1 : 0;
            if (waited > longest) longest = waited;
            if (waited > DROP_WAIT_LIMIT) begin
              report_error($sformatf("win_tready low for %0d cycles after a stream error, with beat %0d of %0d offered",
                                     waited, source.beats_moved - start, beats.size()));
              source.abort = 1;
            end
          end
        end
      join
      wait_flag(IRQ_STREAM_ERROR, 200, "STREAM_ERROR");
      wait_drained(200000);
      note($sformatf("stream error: %0d beats after the bad header taken, longest wait %0d cycles", source.beats_moved - start - bad - 1, longest));

      // Run clean frames after the core reset
      core_reset(10.0);
      recover_core();
      stream_error_expected = 0;
      write_ok(REG_IRQ_STATUS, 32'hF);
      run_frame(s, 3, 1, null, 0);
      run_frame(s, 4, 0, null, 0);
      wait_drained(200000);
      read_ok(REG_IRQ_STATUS, status);
      if ((status & IRQ_STREAM_ERROR) != 0) report_error("STREAM_ERROR raised again after the core reset");
      if ((status & IRQ_FRAME_DONE) == 0) report_error("FRAME_DONE not raised by the frames after the core reset");
      note("stream error: frames after the core reset checked");
      flush_stream(s, set);
    endtask

    task test_bus_reset();
      lka_stream s;
      lka_stream trial;
      config_set_t set;
      config_set_t sets[2];
      string outcomes;
      int t;
      int index;
      set = make_set(4, 2, 5, 'h200);
      s = motion_stream("B", 4, 2, 12, 32'(seed * 53), -1, 0);
      active = s;
      start_bench(0);
      apply_set(set);

      // Bus reset under traffic, then a write and a read in the first cycle after its release
      t = 0;
      for (int i = 0; i < 3; i++) begin
        poll_stop = 0;
        fork
          run_frame(s, t, t == 0, s.reference(t + 1, 4), 5);
          poll_bus();
          begin
            ahb_transfer_t transfers[$];
            repeat (300 + 200 * i) @(clk_edge);
            #(0.2 * i + 0.1);
            poll_stop = 1;
            hresetn_level = 0;
            shadow = reset_set();
            #10.0;
            begin
              ahb_request request;
              request = new();
              request.transfers.push_back(transfer(1, REG_LAMBDA, 32'(20 + i)));
              request.transfers.push_back(transfer(0, REG_LAMBDA));
              request.back_to_back = 1;

              // Queue the transfers so that the master starts them at the releasing edge
              @(hclk_fall);
              bus.requests.push_back(request);
              release_bus();
              while (!request.done) @(hclk_edge);
              transfers = request.transfers;
            end
            if (transfers[0].error || transfers[0].lost || transfers[1].error || transfers[1].lost || transfers[1].read_data !== 32'(20 + i)) begin
              report_error($sformatf("write and read in the first cycle after hresetn rose: %s%s read 0x%08h",
                                     choose(transfers[0].error, "write ERROR ", ""), choose(transfers[1].error, "read ERROR ", ""), transfers[1].read_data));
            end
            shadow.lambda = 20 + i;
            note($sformatf("access in the first cycle after the bus reset served after %0d wait states", transfers[0].waits));
            read_expect(REG_FRAME_SIZE, RESET_FRAME_SIZE, "FRAME_SIZE after bus reset");
            read_expect(REG_SCENE_RATIO, 32'h200, "SCENE_RATIO after bus reset");
            read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after bus reset");
            write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
          end
        join
        t++;
      end
      run_frame(s, t, 0, null, 0);
      t++;
      wait_drained(200000);

      // Hold the bus reset over a whole frame, whose events must then be lost
      repeat (40) @(hclk_edge);
      write_ok(REG_IRQ_STATUS, 32'hF);
      hresetn_level = 0;
      bus_armed = 1;
      bus.armed = 1;
      shadow = reset_set();
      run_frame(s, t, 0, null, 0);
      t++;
      wait_drained(200000);
      repeat (40) @(hclk_edge);
      release_bus();
      after_bus_reset();
      repeat (40) @(hclk_edge);
      read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a frame ended during a bus reset");
      note("events of a frame that ended during a bus reset were dropped");
      flush_stream(s, set);

      // Bus reset in each cycle of a configuration transfer
      // Both ratios give cuts where the reset ratio gives none, so a set mixed with the reset shadow shows.
      // This test also runs with a 3.3 ns hclk, because at 2.5 ns no hclk edge falls in the last two core
      // cycles of the copy, where the shadow is reset but the request is still seen high.
      sets[0] = make_set(4, 2, 3, 'h0001);
      sets[1] = make_set(4, 2, 11, 'h0002);
      trial = motion_stream("T", 4, 2, 24, 32'(seed * 59), -1, 0);
      active = trial;
      apply_set(sets[0]);
      run_frame(trial, 0, 1, null, 0);
      wait_drained(200000);
      flush_stream(trial, sets[0]);
      index = 1;
      outcomes = "";
      for (int k = 0; k < 16; k++) begin
        config_set_t previous;
        config_set_t next;
        int which;
        previous = core_pending;
        next = same_set(previous, sets[0]) ? sets[1] : sets[0];
        write_set(next);
        write_ok(REG_CONTROL, CONTROL_COMMIT);
        repeat (k) @(hclk_edge);
        #(0.3 * hclk_period);
        bus_reset(10.0);
        write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
        identify_set(trial, index, next, previous, 1, which);
        index++;
        outcomes = {outcomes, choose(which == 0, " new", " old")};
        flush_stream(trial, which == 0 ? next : previous);
      end
      note($sformatf("set after a bus reset 0 to 15 hclk cycles after COMMIT:%s", outcomes));
    endtask

    task test_both_resets();
      lka_stream s;
      config_set_t set;
      config_set_t sets[2];
      string outcomes;
      int t;
      set = make_set(4, 2, 6, 'h200);
      s = motion_stream("D", 4, 2, 64, 32'(seed * 61), -1, 0);
      active = s;
      start_bench(1);
      apply_set(set);

      // Both resets at random points of traffic
      t = 0;
      sink.ready_percent = 50;
      for (int r = 0; r < 3; r++) begin
        poll_stop = 0;
        fork
          run_frame(s, t, 1, null, 0);
          poll_bus();
          begin
            repeat (source.random.range(200, 1500)) @(clk_edge);
            #(source.random.range(0, 600) / 1000.0);
            poll_stop = 1;
            both_resets(10.0);
          end
        join
        t++;
        write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
        recover_core();
        read_expect(REG_FRAME_SIZE, RESET_FRAME_SIZE, "FRAME_SIZE after both resets");
        apply_set(set);
        run_frame(s, t, 1, null, 0);
        t++;
        wait_drained(200000);
        note($sformatf("both resets at a random point of traffic, %0d", r));
      end
      sink.ready_percent = 100;
      flush_stream(s, set);

      // Core reset in each cycle of a configuration transfer
      sets[0] = make_set(4, 2, 3, 'h0001);
      sets[1] = make_set(4, 2, 11, 'hFFFF);
      apply_set(sets[0]);
      outcomes = "";
      for (int k = 0; k < 16; k++) begin
        config_set_t previous;
        config_set_t next;
        int which;
        previous = core_pending;
        next = same_set(previous, sets[0]) ? sets[1] : sets[0];
        write_set(next);
        write_ok(REG_CONTROL, CONTROL_COMMIT);
        repeat (k) @(hclk_edge);
        #(0.6 * hclk_period);
        core_reset(10.0);
        recover_core();
        identify_set(s, t, next, previous, 0, which);
        t++;
        outcomes = {outcomes, choose(which == 0, " new", " old")};
        flush_stream(s, next);
      end
      note($sformatf("set after a core reset 0 to 15 hclk cycles after COMMIT:%s", outcomes));

      // Each reset in each cycle of a context access
      run_frame(s, t, 1, null, 0);
      t++;
      wait_drained(200000);
      for (int kind = 0; kind < 2; kind++) begin
        int served;
        int failed;
        served = 0;
        failed = 0;
        for (int k = 0; k < 12; k++) begin
          ahb_transfer_t transfers[$];
          bit [15:0] number;
          wait_core_idle();
          number = s.model.frame_number;
          transfers.push_back(transfer(0, REG_CTX_FRAME));
          fork
            access(transfers, 0);
            begin
              repeat (k + 2) @(hclk_edge);
              #(0.5 * hclk_period);
              if (kind == 0) core_reset(10.0);
              else bus_reset(10.0);
            end
          join
          if (kind == 0) recover_core();
          else after_bus_reset();
          if (transfers[0].lost && kind == 0) report_error("a context read was lost in a core reset");
          if (!transfers[0].lost && !transfers[0].error) begin
            served++;
            if (transfers[0].read_data !== 32'(number)) report_error($sformatf("context read across a reset gave 0x%08h, expected 0x%04h", transfers[0].read_data, number));
          end else begin
            failed++;
          end
          check_slots(s.model, "context after a reset during a context read");
        end
        note($sformatf("%s reset during a context read: %0d served, %0d ended with ERROR or lost", choose(kind == 0, "core", "bus"), served, failed));
        run_frame(s, t, 1, null, 0);
        t++;
        wait_drained(200000);
      end

      // Each reset while a frame's events cross to the bus side
      for (int kind = 0; kind < 2; kind++) begin
        for (int k = 0; k < 6; k++) begin
          fork
            run_frame(s, t, 1, null, 0);
            begin
              int frames_before;
              frames_before = sink.records_checked[RESULT_FRAME];
              while (sink.records_checked[RESULT_FRAME] == frames_before) @(clk_edge);
              repeat (6 * k) @(clk_edge);
              if (kind == 0) core_reset(10.0);
              else bus_reset(10.0);
            end
          join
          t++;
          if (kind == 0) recover_core();
          else after_bus_reset();
          wait_drained(200000);
          write_ok(REG_IRQ_STATUS, 32'hF);
          run_frame(s, t, 1, null, 0);
          t++;
          wait_drained(200000);
          wait_flag(IRQ_FRAME_DONE, 40, "FRAME_DONE after a reset during an event");
        end
        note($sformatf("%s reset while events cross: later events still arrive", choose(kind == 0, "core", "bus")));
      end

      // Both resets in cycles of a configuration transfer
      for (int k = 0; k < 10; k += 3) begin
        write_set(sets[k % 2]);
        write_ok(REG_CONTROL, CONTROL_COMMIT);
        repeat (k) @(hclk_edge);
        #(0.4 * hclk_period);
        both_resets(10.0);
        write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
        recover_core();
        read_expect(REG_LAMBDA, 32'h4, "LAMBDA after both resets");
        apply_set(set);
        run_frame(s, t, 1, null, 0);
        t++;
        wait_drained(200000);
      end
      note("both resets during configuration transfers");
      flush_stream(s, set);
      test_context_reset();
    endtask

    // Core resets after a refused context read, in steps after the read's address phase
    localparam real REFUSED_RESET_FIRST_NS = 5.0;
    localparam real REFUSED_RESET_STEP_NS = 0.25;
    localparam int REFUSED_RESET_STEPS = 17;

    // A context read that the core refuses ends with ERROR, even when a core reset follows at once
    task test_context_reset();
      lka_stream s;
      config_set_t set;
      beat_queue_t header;
      bit [31:0] answer;
      string waits;
      set = make_set(4, 2, 4, 'h200);
      s = motion_stream("K", 4, 2, 2, 32'(seed * 103), -1, 0);
      active = s;
      core_reset(10.0);
      recover_core();
      apply_set(set);
      run_frame(s, 0, 1, null, 0);
      wait_drained(200000);
      header = frame_record(0, 0);
      answer = s.model.matrix[0];

      // Read CTX_FRAME as a FRAME record is taken, and reset the core a step later each trial
      // The first trial has no reset, so the core alone refuses the read.
      waits = "";
      for (int k = -1; k < REFUSED_RESET_STEPS; k++) begin
        ahb_transfer_t transfers[$];
        real delay;
        delay = REFUSED_RESET_FIRST_NS + REFUSED_RESET_STEP_NS * k;
        wait_core_idle();
        read_expect(REG_CTX_MATRIX, answer, "matrix word 0");
        transfers.push_back(transfer(0, REG_CTX_FRAME));
        align_clocks();
        fork
          access(transfers, 0);
          begin
            offer_frame(header, 0);
            if (k >= 0) begin
              repeat (2) @(hclk_edge);
              #(delay);
              core_reset(10.0);
            end
          end
        join
        if (k < 0) core_reset(10.0);
        recover_core();
        if (transfers[0].lost || !transfers[0].error) begin
          report_error($sformatf("context read refused against a FRAME record%s ended %s with 0x%08h (matrix word 0 is 0x%08h)",
                                 choose(k < 0, "", $sformatf(", core reset %0.2f ns after its address phase,", delay)),
                                 choose(transfers[0].lost, "lost", "OKAY"), transfers[0].read_data, answer));
        end
        waits = {waits, $sformatf(" %0d", transfers[0].waits)};
      end
      note($sformatf("context reads refused against FRAME, no reset then a core reset %0.2f to %0.2f ns after the address phase: responses after%s wait states",
                     REFUSED_RESET_FIRST_NS, REFUSED_RESET_FIRST_NS + REFUSED_RESET_STEP_NS * (REFUSED_RESET_STEPS - 1), waits));
      run_frame(s, 1, 1, null, 0);
      wait_drained(200000);
      flush_stream(s, set);
    endtask

    task test_config();
      lka_stream s;
      config_set_t set;
      config_set_t previous;
      ahb_transfer_t transfers[$];
      bit [31:0] data;
      int index;
      int lambda_step;
      int waits[$];
      set = make_set(4, 2, 4, 'h200);
      s = motion_stream("G", 4, 2, 80, 32'(seed * 67), -1, 0);
      active = s;
      start_bench(0);

      // Register map
      read_ok(REG_ID, data);
      if (data !== {24'h4C4B02, 8'(`LKA_LANES)}) report_error($sformatf("ID 0x%08h, expected 0x%08h", data, {24'h4C4B02, 8'(`LKA_LANES)}));
      note($sformatf("ID 0x%08h, %0d lanes", data, data[7:0]));
      read_expect(REG_FRAME_SIZE, RESET_FRAME_SIZE, "FRAME_SIZE");
      read_expect(REG_LAMBDA, 32'h4, "LAMBDA");
      read_expect(REG_SCENE_RATIO, 32'h200, "SCENE_RATIO");
      read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
      read_expect(REG_CONTROL, 32'h0, "CONTROL");
      read_expect(REG_STATUS, STATUS_CORE_IDLE, "STATUS");
      transfers.delete();
      transfers.push_back(transfer(1, REG_FRAME_SIZE, 32'hFFFFFFFF));
      transfers.push_back(transfer(1, REG_LAMBDA, 32'hFFFFFFFF));
      transfers.push_back(transfer(1, REG_SCENE_RATIO, 32'hFFFFFFFF));
      transfers.push_back(transfer(1, REG_IRQ_ENABLE, 32'hFFFFFFFF));
      transfers.push_back(transfer(1, REG_CTX_SLOTS, 32'hFFFFFFFF));
      transfers.push_back(transfer(1, REG_CTX_FRAME, 32'hFFFFFFFF));
      transfers.push_back(transfer(1, 12'h028, 32'hFFFFFFFF));
      transfers.push_back(transfer(1, 12'h100, 32'hFFFFFFFF));
      transfers.push_back(transfer(0, REG_FRAME_SIZE));
      transfers.push_back(transfer(0, REG_LAMBDA));
      transfers.push_back(transfer(0, REG_SCENE_RATIO));
      transfers.push_back(transfer(0, REG_IRQ_ENABLE));
      transfers.push_back(transfer(0, REG_CTX_SLOTS));
      transfers.push_back(transfer(0, REG_CTX_FRAME));
      transfers.push_back(transfer(0, 12'h028));
      transfers.push_back(transfer(0, 12'h100));
      transfers.push_back(transfer(0, 12'h3FC));
      access(transfers, 1);
      begin
        bit [31:0] masks[9];
        masks = '{32'h01FF03FF, 32'hFF, 32'hFFFF, 32'hF, 32'h000FFFFF, 32'hFFFF, 32'h0, 32'h0, 32'h0};
        foreach (transfers[i]) if (transfers[i].error || transfers[i].lost) report_error($sformatf("access %0d of the register map got ERROR", i));
        for (int i = 0; i < 9; i++) begin
          if (transfers[8 + i].read_data !== masks[i]) report_error($sformatf("0x%03h read 0x%08h after writing ones, expected 0x%08h", transfers[8 + i].address, transfers[8 + i].read_data, masks[i]));
        end
      end
      s.model.valid = 16'hFFFF;
      s.model.head = 4'hF;
      s.model.frame_number = 16'hFFFF;
      transfers.delete();
      transfers.push_back(transfer(1, REG_CTX_SLOTS, 32'h0));
      transfers.push_back(transfer(1, REG_CTX_FRAME, 32'h0));
      transfers.push_back(transfer(1, REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR));
      access(transfers, 0);
      s.model.valid = 0;
      s.model.head = 0;
      s.model.frame_number = 0;
      check_slots(s.model, "context after clearing");

      // IRQ_ENABLE keeps its value through reads and idle cycles
      write_ok(REG_IRQ_ENABLE, 32'h5);
      repeat (4) begin
        repeat (3) @(hclk_edge);
        read_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE after reads and idle bus cycles");
      end
      write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);

      // Sizes other than a word get ERROR and change nothing
      write_set(set);
      transfers.delete();
      transfers.push_back(transfer(1, REG_LAMBDA, 32'h77, 3'd0));
      transfers.push_back(transfer(0, REG_ID, 0, 3'd1));
      transfers.push_back(transfer(0, REG_CTX_FRAME, 0, 3'd0));
      transfers.push_back(transfer(1, REG_SCENE_RATIO, 32'h1234, 3'd3));
      access(transfers, 0);
      foreach (transfers[i]) if (!transfers[i].error) report_error($sformatf("access of size %0d to 0x%03h did not get ERROR", transfers[i].size, transfers[i].address));
      read_expect(REG_LAMBDA, 32'(set.lambda), "LAMBDA after a byte write");
      read_expect(REG_SCENE_RATIO, 32'(set.ratio), "SCENE_RATIO after a doubleword write");

      // Back-to-back accesses mixed with another slave's
      bus.other_waits = 3;
      transfers.delete();
      transfers.push_back(transfer(1, REG_LAMBDA, 32'h9));
      transfers.push_back(transfer(0, REG_LAMBDA));
      transfers.push_back(transfer(0, REG_ID));
      transfers[2].other = 1;
      transfers.push_back(transfer(1, REG_LAMBDA, 32'h66));
      transfers[3].other = 1;
      transfers.push_back(transfer(0, REG_LAMBDA));
      transfers.push_back(transfer(1, REG_LAMBDA, 32'(set.lambda)));
      transfers.push_back(transfer(0, REG_LAMBDA));
      access(transfers, 1);
      if (transfers[1].read_data !== 32'h9 || transfers[4].read_data !== 32'h9 || transfers[6].read_data !== 32'(set.lambda)) begin
        report_error($sformatf("back-to-back LAMBDA reads 0x%0h 0x%0h 0x%0h", transfers[1].read_data, transfers[4].read_data, transfers[6].read_data));
      end

      // STATUS around commits
      write_ok(REG_CONTROL, 32'h0);
      read_expect(REG_STATUS, STATUS_CORE_IDLE, "STATUS after writing 0 to CONTROL");
      write_ok(REG_CONTROL, CONTROL_COMMIT);
      read_ok(REG_STATUS, data);
      if ((data & STATUS_CFG_BUSY) == 0) report_error("STATUS.CFG_BUSY low right after COMMIT");
      wait_config_done();
      core_pending = shadow;
      note("register map, sizes and bus sharing checked");

      // Each reset alone and both together after an odd and an even number of updates
      index = 0;
      lambda_step = 0;
      for (int updates = 1; updates <= 2; updates++) begin
        for (int kind = 0; kind < 3; kind++) begin
          config_set_t last;
          int which;
          previous = core_pending;
          for (int u = 0; u < updates; u++) begin
            lambda_step++;
            apply_set(make_set(4, 2, 5 + lambda_step % 11, 'h100 + 8 * lambda_step));
          end
          last = core_pending;
          if (kind == 0) begin
            core_reset(10.0);
            recover_core();
            identify_set(s, index, last, previous, 0, which);
            index++;
            flush_stream(s, last);
          end else if (kind == 1) begin
            bus_reset(10.0);
            write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
            read_expect(REG_LAMBDA, 32'h4, "LAMBDA after bus reset");
            identify_set(s, index, last, previous, 0, which);
            index++;
            flush_stream(s, last);
          end else begin
            both_resets(10.0);
            write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
            recover_core();

            // The core has its reset set, 480 blocks wide, so only row 0 is checked
            run_frame_with(s, index, 1, null, 0, 4, make_set(4, 2, 4, 'h200));
            index++;
            wait_drained(50000);
            core_reset(10.0);
            recover_core();
            apply_set(set);
          end
          note($sformatf("%s reset after %0d updates", choose(kind == 0, "core", choose(kind == 1, "bus", "both resets")), updates));
        end
      end

      // Shadow write in each cycle of a transfer
      for (int k = 0; k < 16; k++) begin
        config_set_t carried;
        config_set_t written;
        int which;
        carried = make_set(4, 2, 2 + k % 7, 'h200);
        written = make_set(4, 2, 20 + k, 'h200);
        write_set(carried);
        write_ok(REG_CONTROL, CONTROL_COMMIT);
        repeat (k) @(hclk_edge);
        transfers.delete();
        transfers.push_back(transfer(1, REG_LAMBDA, 32'(written.lambda)));
        access(transfers, 0);
        waits.push_back(transfers[0].waits);
        read_expect(REG_LAMBDA, 32'(written.lambda), "LAMBDA written during a transfer");
        shadow = written;
        wait_config_done();
        core_pending = carried;
        identify_set(s, index, carried, written, 0, which);
        index++;
        flush_stream(s, carried);
      end
      note($sformatf("wait states of a shadow write 0 to 15 cycles after COMMIT: %p", waits));
      if (waits[0] == 0) report_error("a shadow write in the cycle after COMMIT got no wait state");

      // Commit during a frame, two commits before a FRAME, context access during a frame
      apply_set(make_set(4, 2, 5, 'h200));
      fork
        run_frame(s, index, 1, null, 0);
        begin
          repeat (700) @(clk_edge);
          transfers.delete();
          transfers.push_back(transfer(0, REG_CTX_SLOTS));
          transfers.push_back(transfer(1, REG_CTX_FRAME, 32'h1234));
          transfers.push_back(transfer(0, REG_CTX_MATRIX + 12'h40));
          transfers.push_back(transfer(0, REG_STATUS));
          access(transfers, 1);
          for (int i = 0; i < 3; i++) if (!transfers[i].error) report_error($sformatf("context access to 0x%03h during a frame did not get ERROR", transfers[i].address));
          if ((transfers[3].read_data & STATUS_CORE_IDLE) != 0) report_error("STATUS.CORE_IDLE high during a frame");
          apply_set(make_set(4, 2, 9, 'h200));
        end
      join
      index++;
      fork
        run_frame(s, index, 0, null, 0);
        begin
          repeat (700) @(clk_edge);
          apply_set(make_set(4, 2, 2, 'h200));
          apply_set(make_set(4, 2, 12, 'h300));
        end
      join
      index++;
      run_frame(s, index, 0, null, 0);
      index++;
      wait_drained(200000);
      wait_core_idle();
      check_slots(s.model, "context after a context write during a frame");
      note("commits during frames apply at the next FRAME");

      // Context access against a FRAME record
      begin
        int served;
        served = 0;
        for (int k = 0; k < 6; k++) begin
          bit [15:0] number;
          wait_core_idle();
          number = s.model.frame_number;
          transfers.delete();
          transfers.push_back(transfer(0, REG_CTX_FRAME));
          fork
            access(transfers, 0);
            begin
              repeat (4 * k) @(clk_edge);
              run_frame(s, index, 0, null, 0);
            end
          join
          index++;
          if (!transfers[0].error) begin
            served++;
            if (transfers[0].read_data !== 32'(number)) report_error($sformatf("context read against FRAME gave 0x%08h, expected 0x%04h", transfers[0].read_data, number));
          end
          wait_drained(200000);
        end
        note($sformatf("context reads against FRAME: %0d served, %0d ERROR", served, 6 - served));
      end

      // Interrupt line
      write_ok(REG_IRQ_ENABLE, IRQ_FRAME_DONE);
      write_ok(REG_IRQ_STATUS, 32'hF);
      run_frame(s, index, 0, null, 0);
      index++;
      wait_drained(200000);
      wait_flag_set(IRQ_FRAME_DONE);
      repeat (2) @(hclk_edge);
      if (seen_irq !== 1'b1) report_error("irq low with FRAME_DONE set and enabled");
      write_ok(REG_IRQ_STATUS, IRQ_FRAME_DONE);
      repeat (3) @(hclk_edge);
      if (seen_irq !== 1'b0) report_error("irq high after FRAME_DONE was cleared");
      write_ok(REG_IRQ_ENABLE, 32'h0);
      run_frame(s, index, 0, null, 0);
      index++;
      wait_drained(200000);
      wait_flag_set(IRQ_FRAME_DONE);
      repeat (3) @(hclk_edge);
      if (seen_irq !== 1'b0) report_error("irq high with FRAME_DONE set but not enabled");
      write_ok(REG_IRQ_ENABLE, IRQ_FRAME_DONE);
      repeat (3) @(hclk_edge);
      if (seen_irq !== 1'b1) report_error("irq low after FRAME_DONE was enabled");
      write_ok(REG_IRQ_STATUS, 32'hF);
      write_ok(REG_IRQ_ENABLE, IRQ_FLUSH_DONE | IRQ_STREAM_ERROR);
      flush_stream(s, core_pending);
      read_ok(REG_IRQ_STATUS, data);
      if ((data & IRQ_DECISION) == 0) report_error("DECISION not set after a flush with decisions");
      write_ok(REG_IRQ_STATUS, 32'hF);
      flush_stream(s, core_pending);
      note("interrupt causes, enables and an empty flush checked");

      // Commit and flush while the core is in reset
      // The reset outlasts the polls, the context read and the four writes at any wait states, and
      // the test fails if the CONTROL write still ended after it.
      fork
        core_reset(100.0);
        begin
          int polls;
          #2.0;
          polls = 0;
          do begin
            read_ok(REG_STATUS, data);
            polls++;
          end while ((data & STATUS_CORE_RESET) == 0 && polls < 6);
          if ((data & STATUS_CORE_RESET) == 0) report_error("STATUS.CORE_RESET not seen during a core reset");
          transfers.delete();
          transfers.push_back(transfer(0, REG_CTX_FRAME));
          access(transfers, 0);
          if (!transfers[0].error) report_error("context read during a core reset did not get ERROR");
          write_set(make_set(4, 2, 13, 'h200));
          write_ok(REG_CONTROL, CONTROL_COMMIT | CONTROL_FLUSH);
          if (rst_level !== 1'b0) report_error("the CONTROL write ended after the core reset");
        end
      join
      recover_core();
      run_frame(s, index, 1, null, 0);
      index++;
      wait_drained(200000);
      repeat (40) @(hclk_edge);
      read_ok(REG_IRQ_STATUS, data);
      if ((data & IRQ_FLUSH_DONE) != 0) report_error("a FLUSH written during a core reset was carried out");
      flush_stream(s, core_pending);
      note("commit during a core reset applied without a flush");
      test_frame_race();
    endtask

    // FRAME records against a context access or a FLUSH, in clk cycles from the hclk fall
    // at which the access is queued
    localparam int RACE_FIRST_OFFSET = 4;
    localparam int RACE_OFFSETS = 9;
    localparam int FLUSH_FIRST_OFFSET = 9;
    localparam int FLUSH_OFFSETS = 9;

    // A context access or a FLUSH that meets a FRAME record is served before the frame or after it, never with it
    task test_frame_race();
      lka_stream s;
      config_set_t set;
      lka_random random;
      bit [31:0] matrix[256];
      int index;
      set = make_set(4, 2, 4, 'h200);
      s = motion_stream("F", 4, 2, 2 + 2 * RACE_OFFSETS + FLUSH_OFFSETS, 32'(seed * 97), -1, 0);
      active = s;
      apply_set(set);
      run_frame(s, 0, 1, null, 0);
      wait_drained(200000);
      index = 1;

      // Write or read CTX_FRAME, with the FRAME record one clk cycle later each trial
      // A write ends with ERROR and no effect, or is served and numbers the frame. A read ends
      // with ERROR, or is served and gives the number before the frame.
      for (int kind = 0; kind < 2; kind++) begin
        string outcomes;
        outcomes = "";
        for (int k = 0; k < RACE_OFFSETS; k++) begin
          ahb_transfer_t transfers[$];
          lka_frame references[5];
          beat_queue_t beats;
          bit [15:0] number;
          bit [15:0] value;
          wait_core_idle();
          number = s.model.frame_number;
          value = number + 16'h1000;
          if (kind == 0) transfers.push_back(transfer(1, REG_CTX_FRAME, 32'(value)));
          else transfers.push_back(transfer(0, REG_CTX_FRAME));
          for (int role = 0; role < 5; role++) references[role] = s.reference(index, role);
          beats = source.records.frame(s.frames[index], references, set.width, set.height, 0, -1, null, 4, 0, 0);
          align_clocks();
          fork
            access(transfers, 0);
            offer_frame(beats, RACE_FIRST_OFFSET + k);
          join

          // Give the model the outcome before the frame's records leave
          if (transfers[0].lost) begin
            report_error($sformatf("context %s against a FRAME record was lost", choose(kind == 0, "write", "read")));
          end else if (transfers[0].error) begin
            outcomes = {outcomes, " E"};
          end else begin
            outcomes = {outcomes, " S"};
            if (kind == 0) s.model.frame_number = value;
            else if (transfers[0].read_data !== 32'(number)) begin
              report_error($sformatf("context read against a FRAME record %0d clk cycles after the request got 0x%08h, expected ERROR or 0x%04h",
                                     RACE_FIRST_OFFSET + k, transfers[0].read_data, number));
            end
          end
          s.model.process_frame(s.frames[index], references[0], references[1], references[2], references[3], references[4], 0);
          lka_expectation::take(sink.expected, s.model, s.name, index, set.width, -1);
          while ((source.pending.size() > 0 || source.presenting) && !source.abort) @(clk_edge);
          wait_drained(200000);
          index++;
        end
        note($sformatf("context %s against FRAME %0d to %0d clk cycles later (E ERROR, S served):%s", choose(kind == 0, "write", "read"),
                       RACE_FIRST_OFFSET, RACE_FIRST_OFFSET + RACE_OFFSETS - 1, outcomes));
        if (outcomes.len() > 0 && (outcomes.substr(1, 1) != "E" || outcomes.substr(outcomes.len() - 1, outcomes.len() - 1) != "S")) begin
          report_error("the context accesses did not reach both sides of the FRAME record");
        end
      end

      // Fill every slot of the cost matrix once
      random = new(32'(seed * 101));
      foreach (matrix[i]) matrix[i] = 0;
      for (int slot = 0; slot < 16; slot++) begin
        int base;
        base = random.range(1000, 3000);
        matrix[16 * slot + 0] = 32'(random.range(20000, 40000));
        for (int w = 1; w < 9; w++) matrix[16 * slot + w] = 32'(base * w / 2 + random.range(0, 2000));
        matrix[16 * slot + 9] = 32'(16'h3000 + slot);
      end
      wait_core_idle();
      load_context(s.model, matrix, 16'hFFFF, 4'd0, s.model.frame_number);

      // Write FLUSH with fifteen frames waiting, with the FRAME record one clk cycle later each trial
      // The flush's decisions leave before the frame, or the frame and its search go first and
      // the flush then commits that frame too.
      begin
        string outcomes;
        outcomes = "";
        for (int k = 0; k < FLUSH_OFFSETS; k++) begin
          lka_model models[2];
          entry_t predictions[2][$];
          lka_frame references[5];
          beat_queue_t beats;
          bit [3:0] head;
          bit [15:0] valid;
          int shortest;
          int quiet;
          int which;
          head = 4'(k);
          valid = 16'((32'h7FFF << head) | (32'h7FFF >> (16 - int'(head))));
          wait_core_idle();
          load_slots(s.model, valid, head, s.model.frame_number);
          for (int role = 0; role < 5; role++) references[role] = s.reference(index, role);
          for (int c = 0; c < 2; c++) begin
            models[c] = clone_model(s.model);
            use_set(models[c], set);
            if (c == 0) models[c].flush();
            models[c].process_frame(s.frames[index], references[0], references[1], references[2], references[3], references[4], 0);
            if (c == 1) models[c].flush();
            predictions[c] = models[c].expected;
            models[c].expected.delete();
          end
          beats = source.records.frame(s.frames[index], references, set.width, set.height, 0, -1, null, 4, 0, 0);
          shortest = predictions[0].size() < predictions[1].size() ? predictions[0].size() : predictions[1].size();
          sink.captured.delete();
          sink.mode = SINK_CAPTURE;
          align_clocks();
          fork
            write_ok(REG_CONTROL, CONTROL_FLUSH);
            offer_frame(beats, FLUSH_FIRST_OFFSET + k);
          join
          while ((source.pending.size() > 0 || source.presenting) && !source.abort) @(clk_edge);
          quiet = 0;
          while (quiet < 600 || sink.captured.size() < shortest) begin
            longint unsigned beats_before;
            beats_before = sink.beats_taken;
            @(clk_edge);
            quiet = sink.beats_taken == beats_before ? quiet + 1 : 0;
            if (quiet > 100000) break;
          end
          sink.mode = SINK_CHECK;

          // Find the order that the records match
          which = -1;
          for (int c = 0; c < 2; c++) begin
            if (predictions[c].size() != sink.captured.size()) continue;
            which = c;
            foreach (predictions[c][i]) if (predictions[c][i] !== sink.captured[i]) which = -1;
            if (which == c) break;
          end
          if (which < 0) begin
            report_error($sformatf("FLUSH against a FRAME record %0d clk cycles later: %0d result entries match neither the flush first (%0d) nor the frame first (%0d)",
                                   FLUSH_FIRST_OFFSET + k, sink.captured.size(), predictions[0].size(), predictions[1].size()));
            foreach (sink.captured[i]) begin
              if (i >= predictions[0].size() || i >= predictions[1].size()) break;
              if (sink.captured[i] !== predictions[0][i] && sink.captured[i] !== predictions[1][i]) begin
                report_error($sformatf("entry %0d is a %s, where the flush first gives a %s and the frame first a %s", i,
                                       record_name(int'(sink.captured[i][3:0])), record_name(int'(predictions[0][i][3:0])),
                                       record_name(int'(predictions[1][i][3:0]))));
                break;
              end
            end
            which = 1;
          end
          outcomes = {outcomes, choose(which == 0, " F", " R")};
          s.model = models[which];
          wait_flag(IRQ_FLUSH_DONE, 400, "FLUSH_DONE");
          index++;
        end
        note($sformatf("FLUSH against FRAME %0d to %0d clk cycles later (F flush first, R frame first):%s", FLUSH_FIRST_OFFSET,
                       FLUSH_FIRST_OFFSET + FLUSH_OFFSETS - 1, outcomes));
        if (outcomes.substr(1, 1) != "R" || outcomes.substr(outcomes.len() - 1, outcomes.len() - 1) != "F") begin
          report_error("the FLUSH writes did not reach both sides of the FRAME record");
        end
      end
      run_frame(s, index, 0, null, 0);
      wait_drained(200000);
      flush_stream(s, set);
      test_flush_idle();
    endtask

    // FRAME records for a FLUSH written during their frame, in clk cycles from the hclk fall
    // at which each is queued, and the STATUS reads that follow the FLUSH write
    // The engine starts a block only at the end of an 8-cycle slot, so the FRAME record moves by a
    // whole slot a trial, and the frame's end by 0.36 ns against the 2.5 ns hclk. Seven trials then
    // put an hclk edge in every clk cycle around that end, where CORE_IDLE must not rise.
    localparam int IDLE_FIRST_OFFSET = 4;
    localparam int SLOT_CYCLES = 8;
    localparam int IDLE_OFFSETS = 7;
    localparam int IDLE_POLLS = 1400;

    // Wait as align_clocks does, for an hclk fall that also keeps its place in the engine's slot
    // The slot counter runs freely from the core reset, so the testbench's clk count stands for it.
    task align_clocks_to_slot();
      int tries;
      tries = 0;
      do begin
        align_clocks();
        tries++;
      end while (clk_cycle % SLOT_CYCLES != 0 && tries < 600);
      if (clk_cycle % SLOT_CYCLES != 0) report_error("no hclk fall found at the same place of a slot");
    endtask

    // CORE_IDLE stays low from a FLUSH written during a frame until that flush has ended
    task test_flush_idle();
      lka_stream s;
      config_set_t set;
      lka_frame references[5];
      beat_queue_t beats;
      string rises;
      set = make_set(4, 2, 4, 'h200);
      s = motion_stream("L", 4, 2, 2, 32'(seed * 107), -1, 0);
      active = s;
      use_set(s.model, set);
      apply_set(set);
      for (int role = 0; role < 5; role++) references[role] = s.reference(1, role);
      beats = source.records.frame(s.frames[1], references, set.width, set.height, 0, -1, null, 4, 0, 0);
      rises = "";
      for (int k = 0; k < IDLE_OFFSETS; k++) begin
        ahb_transfer_t transfers[$];
        longint unsigned taken;
        int committed;
        int rise;

        // Run the same frame from the same context each trial
        wait_core_idle();
        load_slots(s.model, 16'h0, 4'd0, 16'd600);
        s.model.process_frame(s.frames[1], references[0], references[1], references[2], references[3], references[4], 0);
        lka_expectation::take(sink.expected, s.model, s.name, 1, set.width, -1);
        s.model.flush();
        lka_expectation::take(sink.expected, s.model, s.name, -1, set.width, -1);

        // Offer the frame, then write FLUSH once the FRAME record is taken
        taken = source.frames_taken;
        align_clocks_to_slot();
        offer_frame(beats, IDLE_FIRST_OFFSET + SLOT_CYCLES * k);
        while (source.frames_taken == taken && !source.abort) @(clk_edge);
        write_ok(REG_CONTROL, CONTROL_FLUSH);
        core_pending = shadow;

        // Read STATUS in every hclk cycle until well after the flush
        for (int i = 0; i < IDLE_POLLS; i++) transfers.push_back(transfer(0, REG_STATUS));
        access(transfers, 1);

        // Check that CORE_IDLE rises once, after the transfer has ended
        committed = -1;
        rise = -1;
        foreach (transfers[i]) begin
          bit busy;
          bit idle;
          if (transfers[i].error || transfers[i].lost) begin
            report_error($sformatf("STATUS read %0d after a FLUSH during a frame failed", i));
            break;
          end
          busy = (transfers[i].read_data & STATUS_CFG_BUSY) != 0;
          idle = (transfers[i].read_data & STATUS_CORE_IDLE) != 0;
          if (!busy && committed < 0) committed = i;
          if (idle && committed < 0) begin
            report_error($sformatf("STATUS.CORE_IDLE high in read %0d after a FLUSH write, before its transfer ended", i));
            break;
          end
          if (idle && rise < 0) rise = i;
          if (!idle && rise >= 0) begin
            report_error($sformatf("STATUS.CORE_IDLE read 1 in read %0d and 0 in read %0d, before the FLUSH written during the frame had ended (FRAME record %0d clk cycles after the hclk fall)",
                                   rise, i, IDLE_FIRST_OFFSET + SLOT_CYCLES * k));
            break;
          end
        end
        if (rise < 0) report_error($sformatf("STATUS.CORE_IDLE still low %0d reads after a FLUSH during a frame", IDLE_POLLS));
        rises = {rises, $sformatf(" %0d", rise)};
        wait_flag(IRQ_FLUSH_DONE, 40, "FLUSH_DONE");
        wait_drained(200000);
      end
      note($sformatf("FLUSH during a frame whose FRAME record came %0d to %0d clk cycles after the hclk fall: CORE_IDLE first read 1 in STATUS read%s",
                     IDLE_FIRST_OFFSET, IDLE_FIRST_OFFSET + SLOT_CYCLES * (IDLE_OFFSETS - 1), rises));
    endtask

    // Poll IRQ_STATUS until a cause is set, without clearing it
    task wait_flag_set(bit [31:0] mask);
      bit [31:0] status;
      int reads;
      reads = 0;
      do begin
        read_ok(REG_IRQ_STATUS, status);
        reads++;
      end while ((status & mask) == 0 && reads < 40);
      if ((status & mask) == 0) report_error($sformatf("IRQ_STATUS 0x%08h lacks 0x%0h", status, mask));
    endtask

    task test_streams();
      lka_stream streams[2];
      config_set_t sets[2];
      lka_stream current;
      int frames;
      frames = frame_count > 0 ? frame_count : 17;
      streams[0] = motion_stream("A", 4, 2, frames, 32'(seed * 71), 9, 0);
      streams[1] = motion_stream("B", 4, 2, frames, 32'(seed * 73), -1, 0);
      sets[0] = make_set(4, 2, 4, 'h200);
      sets[1] = make_set(4, 2, 7, 'h180);
      start_bench(0);
      current = null;
      for (int i = 0; i < frames; i++) begin
        for (int x = 0; x < 2; x++) begin
          if (current != null) begin
            wait_drained(200000);
            wait_core_idle();
            save_context(current);
          end
          if (i == 0) begin
            streams[x].saved_valid = 0;
            streams[x].saved_head = 0;
            streams[x].saved_frame = 0;
          end
          restore_context(streams[x]);
          apply_set(sets[x]);
          active = streams[x];
          run_frame(streams[x], i, i == 0, null, 0);
          current = streams[x];
        end
        note($sformatf("frame %0d of both streams sent", i));
      end
      for (int x = 0; x < 2; x++) begin
        wait_drained(200000);
        wait_core_idle();
        save_context(current);
        restore_context(streams[x]);
        flush_stream(streams[x], sets[x]);
        check_slots(streams[x].model, $sformatf("stream %s after its flush", streams[x].name));
        current = streams[x];
        note($sformatf("stream %s: %0d decision records, as it decides alone", streams[x].name, check_decision_rules(streams[x].name)));
      end
    endtask

    // Directed searches loaded through context access
    task run_search(lka_stream v, string name, bit [31:0] sums[$][9], bit [1:0] flags[$], bit [3:0] head,
                    bit [15:0] number, int real_frame, output entry_t decisions[$]);
      bit [31:0] matrix[256];
      bit [15:0] valid;
      config_set_t set;
      set = make_set(4, 2, 4, 'h200);
      foreach (matrix[i]) matrix[i] = 0;
      valid = 0;
      frame_flags.delete();
      foreach (sums[p]) begin
        int slot;
        slot = (int'(head) + p) % 16;
        for (int w = 0; w < 9; w++) matrix[16 * slot + w] = sums[p][w];
        matrix[16 * slot + 9] = {14'h0, flags[p], 16'(int'(number) + p)};
        valid[slot] = 1;
        frame_flags[(int'(number) + p) & 16'hFFFF] = int'(flags[p]);
      end
      sink.received.delete();
      wait_core_idle();
      load_context(v.model, matrix, valid, head, 16'(int'(number) + sums.size()));
      if (real_frame >= 0) begin
        run_frame(v, real_frame, 0, null, 0);
        wait_drained(200000);
      end
      flush_stream(v, set);
      check_slots(v.model, name);
      void'(check_decision_rules(v.name));
      decisions.delete();
      foreach (sink.received[i]) if (sink.received[i].kind == RESULT_DECISION) decisions.push_back(sink.received[i].first);
      foreach (decisions[i]) note($sformatf("%s: %s", name, decision_text(decisions[i])));
    endtask

    function void make_sums(ref bit [31:0] sums[$][9], input int intra, int p1, int p2, int p3, int p4, int b1, int b2, int b3);
      bit [31:0] row[9];
      row = '{32'(intra), 32'(p1 + 500), 32'(p1), 32'(p2), 32'(p3), 32'(p4), 32'(b1), 32'(b2), 32'(b3)};
      sums.push_back(row);
    endfunction

    task test_viterbi();
      lka_stream v;
      bit [31:0] sums[$][9];
      bit [1:0] flags[$];
      entry_t decisions[$];
      lka_random random;
      start_bench(0);
      apply_set(make_set(4, 2, 4, 'h200));
      v = motion_stream("V", 4, 2, 3, 32'(seed * 79), -1, 0);
      active = v;
      random = new(32'(seed * 83));

      // A tie of P,BP and BP,P goes to the shorter first mini-GOP
      sums.delete();
      flags.delete();
      for (int p = 0; p < 3; p++) begin
        make_sums(sums, 5000, 1000, 0, 1000, 2000, 1000, 0, 5000);
        flags.push_back(0);
      end
      run_search(v, "tie", sums, flags, 4'd5, 16'd100, -1, decisions);
      if (decisions.size() == 0 || decision_length(decisions[0]) != 1 || decision_intra(decisions[0])) report_error("tie case: the first mini-GOP is not a single P frame");

      // A cost tie of P,BBP and BP,P,P goes to the path with fewer B frames, which is the longer first mini-GOP
      sums.delete();
      flags.delete();
      make_sums(sums, 5000, 100, 5000, 5000, 5000, 50, 5000, 5000);
      make_sums(sums, 5000, 100, 50, 5000, 5000, 50, 1000, 5000);
      make_sums(sums, 5000, 100, 1000, 5000, 5000, 1000, 50, 5000);
      make_sums(sums, 5000, 100, 5000, 100, 5000, 5000, 5000, 5000);
      for (int p = 0; p < 4; p++) flags.push_back(0);
      run_search(v, "tie on B frames", sums, flags, 4'd2, 16'd200, -1, decisions);
      if (decisions.size() == 0 || decision_length(decisions[0]) != 2 || decision_intra(decisions[0])) report_error("B frame tie case: the first mini-GOP is not BP");

      // A scene cut forces an I anchor
      sums.delete();
      flags.delete();
      for (int p = 0; p < 6; p++) begin
        make_sums(sums, 5000, 1000, 1100, 1200, 1300, 10, 10, 10);
        flags.push_back(p == 2 ? 2'b01 : 2'b00);
      end
      run_search(v, "scene cut", sums, flags, 4'd14, 16'd300, -1, decisions);
      if (decisions.size() == 0 || decision_frame(decisions[0]) + decision_length(decisions[0]) - 1 != 302 || !decision_intra(decisions[0])) report_error("scene cut case: the first mini-GOP does not end on the cut as an I frame");

      // A first frame inside the window
      sums.delete();
      flags.delete();
      for (int p = 0; p < 7; p++) begin
        make_sums(sums, 4000, 900, 950, 1000, 1050, 100, 120, 140);
        flags.push_back(p == 3 ? 2'b10 : 2'b00);
      end
      run_search(v, "first frame", sums, flags, 4'd0, 16'd65533, -1, decisions);

      // Sums near the top of 32 bits make a path cost above 32 bits
      sums.delete();
      flags.delete();
      for (int p = 0; p < 16; p++) begin
        make_sums(sums, 32'hFFFFFFF0, 32'hFFFFF000, 32'hFFFFF100, 32'hFFFFF200, 32'hFFFFF300, 32'hFFFFE000, 32'hFFFFE100, 32'hFFFFE200);
        flags.push_back(0);
      end
      run_search(v, "large sums", sums, flags, 4'd9, 16'd7, -1, decisions);
      if (decisions.size() == 0 || decisions[0][67:64] == 0) report_error("large sums case: path cost does not exceed 32 bits");

      // Random windows, one wrapping the head
      for (int r = 0; r < 3; r++) begin
        sums.delete();
        flags.delete();
        for (int p = 0; p < 16; p++) begin
          int base;
          base = random.range(1000, 60000);
          make_sums(sums, random.range(base, 3 * base), base, base + random.range(0, base), base + random.range(0, 2 * base),
                    base + random.range(0, 3 * base), random.range(base / 4, base), random.range(base / 4, 2 * base), random.range(base / 2, 3 * base));
          flags.push_back(random.chance(10) ? 2'b01 : random.chance(4) ? 2'b10 : 2'b00);
        end
        run_search(v, $sformatf("random %0d", r), sums, flags, 4'(random.range(0, 15)), 16'(random.range(0, 65535)), -1, decisions);
      end

      // Fifteen loaded frames and one real frame start a search of sixteen
      sums.delete();
      flags.delete();
      for (int p = 0; p < 15; p++) begin
        make_sums(sums, random.range(20000, 40000), random.range(1000, 3000), random.range(2000, 4000), random.range(3000, 5000),
                  random.range(4000, 6000), random.range(500, 1500), random.range(800, 2000), random.range(1000, 2500));
        flags.push_back(0);
      end
      run_search(v, "fifteen and a frame", sums, flags, 4'd11, 16'd500, 1, decisions);
      if (decisions.size() == 0 || decision_flush(decisions[0])) report_error("a sixteenth frame did not start a search");

      // A loaded cut stays a cut under ratio 0, beside a real frame that cannot cut
      apply_set(make_set(4, 2, 4, 'h0000));
      sums.delete();
      flags.delete();
      for (int p = 0; p < 15; p++) begin
        make_sums(sums, random.range(20000, 40000), random.range(1000, 3000), random.range(2000, 4000), random.range(3000, 5000),
                  random.range(4000, 6000), random.range(500, 1500), random.range(800, 2000), random.range(1000, 2500));
        flags.push_back(p == 6 ? 2'b01 : 2'b00);
      end
      run_search(v, "cut loaded under ratio 0", sums, flags, 4'd3, 16'd900, 2, decisions);
      begin
        bit anchored;
        anchored = 0;
        foreach (decisions[i]) begin
          if (decision_frame(decisions[i]) + decision_length(decisions[i]) - 1 == 906 && decision_intra(decisions[i])) anchored = 1;
        end
        if (!anchored) report_error("the cut loaded under ratio 0 is not an I anchor");
      end

      // Whole matrix as the core holds it
      begin
        ahb_transfer_t transfers[$];
        for (int i = 0; i < 256; i++) transfers.push_back(transfer(0, REG_CTX_MATRIX + 12'(4 * i)));
        access(transfers, 1);
        foreach (transfers[i]) begin
          if (transfers[i].error || transfers[i].read_data !== v.model.matrix[i]) begin
            report_error($sformatf("matrix word %0d reads 0x%08h, model 0x%08h", i, transfers[i].read_data, v.model.matrix[i]));
            break;
          end
        end
      end

      // Empty flush
      sink.received.delete();
      flush_stream(v, make_set(4, 2, 4, 'h200));
      if (sink.received.size() != 0) report_error("a flush with no uncommitted frames produced records");
    endtask

    task execute();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("frames=%d", frame_count));
      void'($value$plusargs("errors=%d", error_limit));
      source.random.reseed(seed * 3 + 1);
      sink.random.reseed(seed * 5 + 2);
      bus.random.reseed(seed * 7 + 3);
      shadow = reset_set();
      core_pending = reset_set();
      case (test_name)
        "workload": test_workload();
        "stalls": test_stalls();
        "static": test_static();
        "scenecut": test_scenecut();
        "sizes": test_sizes();
        "core_reset": test_core_reset();
        "bus_reset": test_bus_reset();
        "both_resets": test_both_resets();
        "config": test_config();
        "streams": test_streams();
        "viterbi": test_viterbi();
        "stream_error": begin
          start_bench(0);
          test_stream_error();
        end
        "frame_race": begin
          start_bench(0);
          test_frame_race();
        end
        "context_reset": begin
          start_bench(0);
          test_context_reset();
        end
        default: report_error($sformatf("unknown test %s", test_name));
      endcase
      finish_test();
    endtask
  endclass

endpackage
