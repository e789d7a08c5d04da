// Window stream source
`timescale 1ns/1ps

module lka_tb_window_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] win_tdata,
  output logic         win_tvalid,
  input  logic         win_tready,
  output logic         win_tlast,
  output logic         win_tuser
);
  import lka_stimulus_pkg::*;

  beat_t current;
  bit gap_drawn = 0;
  int gap = 0;
  longint unsigned cycle = 0;

  initial begin
    win_tdata = 0;
    win_tvalid = 0;
    win_tlast = 0;
    win_tuser = 0;
  end

  // Present queued beats one handshake at a time, with random gaps
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (source.presenting && win_tready === 1'b1 && !source.abort) begin
      source.beats_moved++;
      source.last_move_cycle = cycle;
      if (current.mark == MARK_FILL_START) source.fill_start_cycle = cycle;
      if (current.mark == MARK_FILL_END) source.fill_end_cycle = cycle;
      if (current.mark == MARK_FRAME) source.frames_taken++;
      source.presenting = 0;
    end
    if (source.abort) begin
      source.pending.delete();
      source.presenting = 0;
      gap_drawn = 0;
      gap = 0;
    end
    if (!source.presenting && source.pending.size() > 0) begin
      if (!gap_drawn) begin
        gap_drawn = 1;
        gap = source.gap_percent > 0 && source.random.chance(source.gap_percent) ? source.random.range(1, source.gap_longest) : 0;
      end
      if (gap > 0) begin
        gap--;
      end else begin
        current = source.pending.pop_front();
        source.presenting = 1;
        gap_drawn = 0;
      end
    end

    // Drive random values without handshakes when asked to
    if (source.random_cycles > 0) begin
      source.random_cycles--;
      win_tdata <= source.random.wide();
      win_tvalid <= source.random.chance(50);
      win_tuser <= source.random.chance(50);
      win_tlast <= source.random.chance(50);
    end else begin
      win_tvalid <= source.presenting;
      if (source.presenting) begin
        win_tdata <= current.data;
        win_tuser <= current.user;
        win_tlast <= current.last;
      end
    end
  end

endmodule
