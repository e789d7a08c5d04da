// Result stream sink and checker
`timescale 1ns/1ps

module lka_tb_result_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] res_tdata,
  input  logic         res_tvalid,
  output logic         res_tready,
  input  logic         res_tlast,
  input  logic         res_tuser
);
  import lka_model_pkg::*;
  import lka_stimulus_pkg::*;

  longint unsigned cycle = 0;

  // Record assembly
  int beat_index = 0;
  int record_beats = 2;
  int record_kind = 0;
  entry_t entry;
  received_t record;
  expected_t record_tag;

  // Handshake history for the stability check
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [129:0] previous_payload;
  bit reset_seen = 0;

  initial res_tready = 0;

  always @(negedge rst_n) begin
    reset_seen = 1;
    beat_index = 0;
  end

  function automatic void take_entry(entry_t got);
    expected_t e;
    if (sink.mode == SINK_IGNORE) return;
    if (sink.mode == SINK_CAPTURE) begin
      sink.captured.push_back(got);
      return;
    end
    if (sink.expected.size() == 0) begin
      report_error($sformatf("unexpected %s entry: %064h", record_name(int'(got[3:0])), got));
      return;
    end
    e = sink.expected.pop_front();
    if (e.part == 0) record_tag = e;
    if (got !== e.data) begin
      report_error($sformatf("%s mismatch, %s:%s\n    expected %064h\n    got      %064h",
                             record_name(e.kind), place_text(e), difference_text(e, got), e.data, got));
    end else begin
      sink.records_checked[e.kind] += e.part == 0 ? 1 : 0;
    end
  endfunction

  function automatic void take_beat(logic [127:0] data, logic user, logic last);
    sink.beats_taken++;
    sink.last_move_cycle = cycle;
    if (beat_index == 0) begin
      record_kind = int'(data[3:0]);
      case (record_kind)
        RESULT_BLOCK: record_beats = 2;
        RESULT_FRAME: record_beats = 4;
        RESULT_DECISION: record_beats = 2;
        default: begin
          report_error($sformatf("result record of unknown type %0d: %032h", record_kind, data));
          record_beats = 2;
        end
      endcase
      if (user !== 1'b1) report_error($sformatf("res_tuser low on the first beat of a %s", record_name(record_kind)));
      record.kind = record_kind;
      record.cycle = cycle;
      if (record_kind == RESULT_BLOCK && sink.mode == SINK_CHECK && sink.expected.size() > 0) begin
        block_time_t t;
        t.cycle = cycle;
        t.stream = sink.expected[0].stream;
        t.frame = sink.expected[0].frame;
        t.block = sink.expected[0].block;
        t.width = sink.expected[0].width;
        sink.block_times.push_back(t);
      end
    end else if (user !== 1'b0) begin
      report_error($sformatf("res_tuser high on beat %0d of a %s", beat_index, record_name(record_kind)));
    end
    if (last !== (beat_index == record_beats - 1)) begin
      report_error($sformatf("res_tlast %0b on beat %0d of a %0d-beat %s", last, beat_index, record_beats, record_name(record_kind)));
    end
    if (beat_index % 2 == 0) begin
      entry[127:0] = data;
    end else begin
      entry[255:128] = data;
      if (beat_index == 1) record.first = entry;
      else record.second = entry;
      take_entry(entry);
    end
    beat_index++;
    if (beat_index == record_beats || last === 1'b1) begin
      if (sink.mode == SINK_CHECK) begin
        record.stream = record_tag.stream;
        record.frame = record_tag.frame;
      end
      sink.received.push_back(record);
      beat_index = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit reset_recent;
    cycle <= cycle + 1;
    reset_recent = reset_seen || rst_n !== 1'b1;
    reset_seen = 0;

    // Check that a waiting beat holds still
    if (sink.armed && !reset_recent && previous_valid && !previous_ready) begin
      if (res_tvalid !== 1'b1) begin
        report_error("res_tvalid fell before its beat moved");
      end else if ({res_tdata, res_tlast, res_tuser} !== previous_payload) begin
        report_error("res_tdata, res_tlast or res_tuser changed while res_tvalid was high and res_tready low");
      end
    end

    // Check that control outputs are known
    if (sink.armed && rst_n === 1'b1) begin
      if ($isunknown(res_tvalid)) report_error("res_tvalid is unknown");
      if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tuser, res_tdata})) report_error("res_tdata, res_tlast or res_tuser unknown while res_tvalid is high");
    end

    if (sink.armed && rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready === 1'b1) take_beat(res_tdata, res_tuser, res_tlast);

    previous_valid = sink.armed && res_tvalid === 1'b1;
    previous_ready = res_tready;
    previous_payload = {res_tdata, res_tlast, res_tuser};

    if (sink.ready_hold) res_tready <= 0;
    else if (sink.ready_percent >= 100) res_tready <= 1;
    else res_tready <= sink.random.chance(sink.ready_percent);
  end

endmodule
