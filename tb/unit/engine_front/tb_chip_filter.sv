// Chip filter against the model's search and finger samples
module tb_chip_filter
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A
);

  localparam int COUNT = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  string dir;
  logic [23:0] samples [COUNT];
  logic [stps_pkg::SEARCH_SAMPLE_BITS-1:0] expect_search [COUNT];
  logic [FINGER_SAMPLE_BITS-1:0] expect_finger [COUNT];
  logic [7:0]  shift [1];

  logic        in_valid = 1'b0;
  logic [31:0] in_time;
  logic [23:0] in_sample;
  logic        search_valid, finger_valid;
  logic [31:0] search_time, finger_time;
  logic [stps_pkg::SEARCH_SAMPLE_BITS-1:0] search_sample;
  logic [FINGER_SAMPLE_BITS-1:0] finger_sample;

  chip_filter u_filter (
    .clk, .rst, .filter_shift(shift[0][4:0]),
    .in_valid, .in_time, .in_sample,
    .search_valid, .search_time, .search_sample,
    .finger_valid, .finger_time, .finger_sample
  );

  int outputs = 0;
  int errors = 0;
  longint cycle = 0;
  longint strobe_cycle [COUNT];
  longint latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && int'(in_time) >= 1000)
      strobe_cycle[int'(in_time) - 1000] = cycle;
    if (search_valid) begin
      int t;
      t = int'(search_time) - 1000;
      if (t != outputs - FILTER_TAPS) begin
        $display("output %0d carries time %0d", outputs, t);
        errors++;
      end else if (t >= 0) begin
        if (search_sample != expect_search[t] || finger_sample != expect_finger[t]) begin
          if (errors < 10)
            $display("sample %0d: search %h finger %h, expected %h %h", t, search_sample,
                     finger_sample, expect_search[t], expect_finger[t]);
          errors++;
        end
        // r[t] must be writable to the buffer before the second strobe after x[t]
        if (cycle - strobe_cycle[t] > latency)
          latency = cycle - strobe_cycle[t];
        if (cycle - strobe_cycle[t] > 2 * CYCLES_PER_SAMPLE - 1) begin
          $display("sample %0d out after %0d cycles", t, cycle - strobe_cycle[t]);
          errors++;
        end
      end
      if (finger_valid != 1'b1 || finger_time != search_time)
        errors++;
      outputs++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", dir))
      $fatal(1, "no +vectors= directory");
    $readmemh({dir, "/filter_in.hex"}, samples);
    $readmemh({dir, "/filter_search.hex"}, expect_search);
    $readmemh({dir, "/filter_finger.hex"}, expect_finger);
    $readmemh({dir, "/filter_shift.hex"}, shift);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    // flush the history with zeros, as the model starts from silence
    for (int t = -FILTER_TAPS; t < COUNT; t++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_time <= 32'(1000 + t);
      in_sample <= t < 0 ? 24'd0 : samples[t];
      @(posedge clk);
      in_valid <= 1'b0;
      repeat (CYCLES_PER_SAMPLE - 2) @(posedge clk);
    end
    repeat (40) @(posedge clk);

    if (outputs != COUNT + FILTER_TAPS) begin
      $display("got %0d outputs, expected %0d", outputs, COUNT + FILTER_TAPS);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "tb_chip_filter: %0d errors", errors);
    $display("tb_chip_filter: %0d samples match at FILTER_SHIFT %0d, output %0d cycles after the strobe",
             COUNT, shift[0], latency);
    $finish;
  end

endmodule
