// One antenna group of the front end, serialized at 240 Mb/s DDR
`timescale 1ps / 1ps

module tb_lvds_group #(
    parameter int GROUP = 0
) (
    input  logic        enable,
    output logic        lvds_clk,
    output logic        lvds_frame,
    output logic [3:0]  lvds_data,
    output int          row_now,
    output logic [23:0] frame_now,
    output logic        exhausted
);

  localparam real NOMINAL_PERIOD = 1.0e6 / 120.0;

  logic [23:0] frame_words[$];
  logic [95:0] data_words[$];
  real period;
  real jitter;
  real launch;
  real skew[5];
  int  seed;
  int  stop_first[$];
  int  stop_count[$];

  // settings
  initial begin
    string name;
    string path;
    string line;
    real ppm;
    int fd;
    logic [23:0] f, d0, d1, d2, d3;

    ppm = 0.0;
    jitter = 0.0;
    launch = NOMINAL_PERIOD / 4.0;
    seed = 17 + GROUP;
    foreach (skew[i]) skew[i] = 0.0;

    name = $sformatf("g%0d_ppm=%%f", GROUP);
    void'($value$plusargs(name, ppm));
    name = $sformatf("g%0d_jitter=%%f", GROUP);
    void'($value$plusargs(name, jitter));
    name = $sformatf("g%0d_launch=%%f", GROUP);
    void'($value$plusargs(name, launch));
    name = $sformatf("g%0d_seed=%%d", GROUP);
    void'($value$plusargs(name, seed));
    for (int lane = 0; lane < 5; lane++) begin
      name = $sformatf("g%0d_skew%0d=%%f", GROUP, lane);
      void'($value$plusargs(name, skew[lane]));
    end
    name = $sformatf("g%0d_stops=%%s", GROUP);
    if ($value$plusargs(name, line)) parse_stops(line);
    period = NOMINAL_PERIOD * (1.0 + ppm * 1.0e-6);

    name = $sformatf("g%0d_stim=%%s", GROUP);
    if (!$value$plusargs(name, path)) $fatal(1, "group %0d: no stimulus file", GROUP);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "group %0d: cannot open %s", GROUP, path);
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%h %h %h %h %h", f, d0, d1, d2, d3) != 5)
        $fatal(1, "group %0d: bad stimulus line: %s", GROUP, line);
      frame_words.push_back(f);
      data_words.push_back({d3, d2, d1, d0});
    end
    $fclose(fd);
    if (frame_words.size() == 0) $fatal(1, "group %0d: empty stimulus %s", GROUP, path);
  end

  // stops as first:count,first:count in rows
  function automatic void parse_stops(string text);
    int value, first;
    bit have_first;
    value = 0;
    have_first = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = 10 * value + int'(text[i] - "0");
      end else if (i < text.len() && text[i] == ":") begin
        first = value;
        have_first = 1'b1;
        value = 0;
      end else begin
        if (!have_first) $fatal(1, "group %0d: bad stop list %s", GROUP, text);
        stop_first.push_back(first);
        stop_count.push_back(value);
        have_first = 1'b0;
        value = 0;
      end
    end
  endfunction

  function automatic bit stopped(longint row);
    foreach (stop_first[i])
      if (row >= stop_first[i] && row < stop_first[i] + stop_count[i]) return 1'b1;
    return 1'b0;
  endfunction

  // Jitter is a hash of the edge number, so the clock and every lane see the
  // same edge time without sharing state between processes.
  function automatic real edge_time(longint k);
    real t;
    longint unsigned h;
    t = k * (period / 2.0);
    if (jitter > 0.0) begin
      h = (k + 1) * 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'hBF58476D1CE4E5B9;
      h = h ^ (h >> 31);
      h = h * 64'h94D049BB133111EB;
      h = h ^ (h >> 29);
      t += jitter * ((real'(h[31:0]) / 4294967295.0) * 2.0 - 1.0);
    end
    return t + 10000.0;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  function automatic logic lane_bit(int lane, longint k);
    int row;
    int bit_index;
    row = int'(k / 24);
    bit_index = 23 - int'(k % 24);
    if (row >= frame_words.size()) return 1'b0;
    if (lane == 4) return frame_words[row][bit_index];
    return data_words[row][24*lane + bit_index];
  endfunction

  // Clock stops and restarts only at a rising edge, and stays low while
  // stopped. The edge count keeps running so data resumes at the current row.
  bit running[8];
  initial begin
    longint k;
    lvds_clk = 1'b0;
    row_now = 0;
    frame_now = '0;
    exhausted = 1'b0;
    #1;
    for (k = 0;; k++) begin
      wait_until(edge_time(k));
      if (k % 2 == 0) begin
        running[(k/2) % 8] = enable && !stopped(k / 24);
      end
      if (running[(k/2) % 8]) lvds_clk = (k % 2 == 0);
      if (k % 24 == 0) begin
        row_now = int'(k / 24);
        if (row_now < frame_words.size()) frame_now = frame_words[row_now];
        else exhausted = 1'b1;
      end
    end
  end

  // lanes
  logic [4:0] lanes;
  assign lvds_data  = lanes[3:0];
  assign lvds_frame = lanes[4];

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    initial begin
      longint k;
      lanes[lane] = 1'b0;
      #2;
      for (k = 0;; k++) begin
        wait_until(edge_time(k) + launch + skew[lane]);
        if (running[(k/2) % 8]) lanes[lane] = lane_bit(lane, k);
      end
    end
  end

endmodule
