// Front-end group model: forwarded clock, frame lane and four data lanes
`timescale 1ns / 1ps
module frontend #(
  parameter int GROUP = 0
) (
  output logic       clk_pin,
  output logic       frame_pin,
  output logic [3:0] data_pins
);

  // The word counter runs on an internal clock that never stops, so a gap
  // in the forwarded clock looks like a front end that kept sampling in real
  // time. Every lane launches on both clock edges, rising edge first, after
  // launch_delay plus its own skew. A slip drops the first bits of one word,
  // which moves the word boundary against the clock for good.

  localparam real HALF_PERIOD = 1000.0 / 240.0;

  real         ppm = 0.0;
  real         launch_delay = 0.0;
  real         lane_skew [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  bit          clock_stopped = 1'b0;
  logic [19:0] stamp = '0;
  int          jump = 0;
  int          word_count = 0;
  int          error_word = -1;
  int          slip_bits = 0;
  int          epoch = 0;

  logic        internal_clock = 1'b0;
  int          bit_index = 23;
  logic [23:0] lane_word [5];

  function automatic logic [19:0] step(logic [19:0] value, int samples);
    int time_of;
    time_of = (100000 * int'(value[19:17]) + int'(value[16:0]) + samples) % 800000;
    if (time_of < 0)
      time_of = time_of + 800000;
    return {3'(time_of / 100000), 17'(time_of % 100000)};
  endfunction

  // A test steps the epoch to change the signal, so a sample sent before the
  // step differs from the one sent for the same stamp after it.
  function automatic logic [23:0] value_in(int antenna, logic [19:0] at, int era);
    logic [31:0] mixed;
    mixed = 32'(at) * 32'h9E3779B1 + 32'(antenna) * 32'h85EBCA77 + 32'(era) * 32'hC2B2AE3D;
    return mixed[31:8];
  endfunction

  function automatic logic [23:0] sample_value(int antenna, logic [19:0] at);
    return value_in(antenna, at, epoch);
  endfunction

  task automatic load_words();
    lane_word[0] = {4'b1010, stamp};
    if (word_count == error_word)
      lane_word[0][3] = !lane_word[0][3];
    for (int lane = 1; lane < 5; lane++)
      lane_word[lane] = sample_value(4 * GROUP + lane - 1, stamp);
  endtask

  // one process per launched bit, as in DELAYF
`ifdef VERILATOR
  task automatic drive(int lane, logic value, real wait_time);
    #(wait_time);
    if (lane == 0)
      frame_pin = value;
    else
      data_pins[lane - 1] = value;
  endtask

  task automatic launch(int lane, logic value);
    fork
      drive(lane, value, launch_delay + lane_skew[lane]);
    join_none
  endtask
`else
  task automatic launch(int lane, logic value);
    if (lane == 0)
      frame_pin <= #(launch_delay + lane_skew[lane]) value;
    else
      data_pins[lane - 1] <= #(launch_delay + lane_skew[lane]) value;
  endtask
`endif

  // Each edge is due at an absolute time. A relative delay rounds to the
  // picosecond at every edge, which made the front end run 80 ppm slow, and
  // over tens of milliseconds that drift moves the read out of the buffer.
  real next_edge;

  initial begin
    clk_pin = 1'b0;
    frame_pin = 1'b0;
    data_pins = '0;
    #1;
    next_edge = $realtime;
    load_words();
    forever begin
      next_edge = next_edge + HALF_PERIOD * (1.0 + ppm * 1.0e-6);
      #(next_edge - $realtime);
      internal_clock = !internal_clock;
      if (!clock_stopped) begin
        clk_pin = internal_clock;
        for (int lane = 0; lane < 5; lane++)
          launch(lane, lane_word[lane][bit_index]);
      end
      if (bit_index == 0) begin
        bit_index = 23 - slip_bits;
        slip_bits = 0;
        word_count = word_count + 1;
        stamp = step(stamp, 1 + jump);
        jump = 0;
        load_words();
      end else begin
        bit_index = bit_index - 1;
      end
    end
  end

endmodule
