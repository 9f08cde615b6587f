// Whole-device snapshot captures with the write rate measured over the capture
`timescale 1ns / 1ps
module tb_sdram_long;

  tb_sdram bench ();

  // With +saturate a sample is offered whenever the serializer can take one,
  // as in the bench's rate test, so the capture runs at the controller's pace
  // instead of the 10 Msps of the front end.
  bit saturated;
  initial begin
    saturated = $test$plusargs("saturate");
    #1;
    if (saturated)
      bench.saturate = 1'b1;
  end

  localparam real WINDOW_NS = 1.0e6;
  localparam real FLOOR_GBPS = 2.2;
  localparam real CAPTURE_GBPS = 1.92;

  longint  words_first, refreshes_first, words_window, windows;
  realtime first, window_start;
  real     slowest, fastest;

  // per-window rates while the capture runs
  initial begin
    real rate;
    @(posedge bench.snapshot_capturing);
    first = $realtime;
    words_first = bench.model.write_count;
    refreshes_first = bench.model.refresh_count;
    slowest = 1.0e9;
    fastest = 0.0;
    windows = 0;
    window_start = first;
    words_window = words_first;
    forever begin
      #(WINDOW_NS);
      if (!bench.snapshot_capturing)
        break;
      rate = real'(bench.model.write_count - words_window) * 32.0 / ($realtime - window_start);
      if (rate < slowest) slowest = rate;
      if (rate > fastest) fastest = rate;
      windows++;
      window_start = $realtime;
      words_window = bench.model.write_count;
    end
  end

  // whole capture
  initial begin
    longint words, refreshes;
    real span, rate, floor;
    string mode;
    @(posedge bench.snapshot_capturing);
    @(negedge bench.snapshot_capturing);
    span = $realtime - first;
    words = bench.model.write_count - words_first;
    refreshes = bench.model.refresh_count - refreshes_first;
    rate = real'(words) * 32.0 / span;
    mode = saturated ? "saturated" : "at 10 Msps";
    $display("capture %s: %0d words (%.1f MB) in %.3f ms, %.3f Gb/s of writes", mode, words,
             real'(words) * 4.0 / 1048576.0, span / 1.0e6, rate);
    $display("%0d whole 1 ms windows from %.3f to %.3f Gb/s", windows, slowest, fastest);
    $display("%0d refreshes, one per %.3f us, longest gap %.1f ns", refreshes,
             span / 1000.0 / real'(refreshes), bench.model.longest_refresh_gap);

    // The capture at 10 Msps is held to what the samples bring, 60 M words a
    // second at the bench's core clock of 119.998 MHz, and the saturated one
    // to the write floor in every window.
    floor = saturated ? FLOOR_GBPS : CAPTURE_GBPS * 0.9999;
    if (rate < floor || (saturated && slowest < floor))
      $display("FAIL write rate below %.4f Gb/s", floor);
    if (bench.model.longest_refresh_gap > 7812.5)
      $display("FAIL refresh gap above 7.8125 us");
  end

endmodule
