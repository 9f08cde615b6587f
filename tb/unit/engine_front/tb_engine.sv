// One engine from its sample buffers to a finished grid, dumped for check_engine.py
module tb_engine
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int ENGINE = VARIANT == VARIANT_B ? 1 : 0
);

  localparam int NU = users_per_engine(VARIANT);
  localparam int NA = antennas_per_engine(VARIANT);
  localparam int NB = beams(VARIANT);
  localparam int SPAN = 8000;
  localparam int GRIDS = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  string dir;
  logic [31:0] header [6];
  logic [stps_pkg::SEARCH_SAMPLE_BITS-1:0] samples [NA*SPAN];
  logic [19:0] weights [NB*NA];
  int dump_file;

  // time base
  logic        sample_strobe = 1'b0;
  logic [31:0] sample_time, aligned_time;
  logic [16:0] aligned_index;
  longint cycle = 0;
  int phase = 0;
  int strobes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= phase == CYCLES_PER_SAMPLE - 1 ? 0 : phase + 1;
    sample_strobe <= phase == CYCLES_PER_SAMPLE - 1 && !rst;
    if (phase == CYCLES_PER_SAMPLE - 1 && !rst) begin
      sample_time <= header[0] + 32'(strobes);
      aligned_time <= header[0] + 32'(strobes) - header[1];
      aligned_index <= 17'((longint'(header[0]) + strobes - header[1]) % SAMPLES_PER_FRAME);
      strobes <= strobes + 1;
    end
  end

  // Sample buffers, written with r[t] one strobe after x[t] would have
  // arrived, as the chip filter does
  logic [NA-1:0][1:0][8:0] buf_addr;
  logic [NA-1:0][1:0]      buf_valid;
  logic [NA-1:0][stps_pkg::SEARCH_WORD_BITS-1:0]     buf_data;
  logic                    wr_valid;
  logic [10:0]             wr_time;
  logic [NA-1:0][stps_pkg::SEARCH_SAMPLE_BITS-1:0]     wr_sample;

  always @(posedge clk) begin
    int t;
    t = int'(aligned_time - header[0] + header[1]) - 1;
    wr_valid <= sample_strobe && t >= 0 && t < SPAN;
    wr_time <= 11'(aligned_time - 32'd1);
    for (int a = 0; a < NA; a++)
      wr_sample[a] <= t >= 0 && t < SPAN ? samples[a*SPAN + t] : 12'd0;
  end

  for (genvar a = 0; a < NA; a++) begin : g_buffer
    sample_buffer u_buffer (
      .clk, .rst, .wr_valid, .wr_time, .wr_sample(wr_sample[a]),
      .rd_addr(buf_addr[a]), .rd_valid(buf_valid[a]), .rd_data(buf_data[a])
    );
  end

  logic [SLOTS-1:0][8:0]  rd_addr;
  logic [SLOTS-1:0]       rd_valid;
  logic [SLOTS-1:0][stps_pkg::SEARCH_WORD_BITS-1:0] rd_data;

  always_comb begin
    buf_addr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      int a, stream;
      a = VARIANT == VARIANT_B ? s % 4 : s;
      stream = VARIANT == VARIANT_B ? s / 4 : ENGINE;
      buf_addr[a][stream] = rd_addr[s];
      rd_valid[s] = buf_valid[a][stream];
      rd_data[s] = buf_data[a];
    end
  end

  // engine
  logic        user_we = 1'b0;
  logic [5:0]  user_index;
  logic [1:0]  user_field;
  logic [23:0] user_wdata;
  logic        commit_req = 1'b0, commit_ack;
  logic [31:0] commit_time;
  logic [15:0] table_version;
  logic        steer_we = 1'b0;
  logic [3:0]  steer_beam;
  logic [2:0]  steer_antenna;
  logic [19:0] steer_weight;
  logic        grid_ready, grid_release = 1'b0;
  grid_desc_t  grid_desc;
  logic        grid_rd_valid = 1'b0, grid_rd_clear = 1'b0;
  logic [12:0] grid_rd_cell;
  logic [31:0] grid_rd_data;
  logic [159:0] weight_rd_data;
  logic [3:0]   weight_rd_beam = '0;
  logic         weight_rd_parity = 1'b1;
  logic        schedule_fault;

  engine #(.VARIANT(VARIANT), .ENGINE(ENGINE)) u_engine (
    .clk, .rst,
    .time_loaded(1'b1), .sample_strobe, .sample_time, .aligned_time, .aligned_index, .aligned_blanked(2'b00),
    .rd_addr, .rd_valid, .rd_data,
    .user_we, .user_index, .user_field, .user_wdata,
    .shadow_accum_count(8'(header[5])), .shadow_threshold(8'd40),
    .commit_req, .commit_ack, .commit_time, .table_version,
    .steer_we, .steer_engine(1'(ENGINE)), .steer_beam, .steer_antenna, .steer_weight,
    .grid_ready, .grid_desc, .grid_release, .grid_keep(1'b0), .page_return(1'b0),
    .dump_request(1'b0), .dump_user(6'd0),
    .grid_rd_valid, .grid_rd_page(grid_desc.page), .grid_rd_cell, .grid_rd_clear, .grid_rd_data,
    .weight_rd_beam, .weight_rd_parity, .weight_rd_data,
    .schedule_fault
  );

  // store hand-offs, for tracing a grid mismatch back to the correlator
  int beat_file = 0;
  always @(posedge clk)
    if (beat_file != 0 && u_engine.pass_valid)
      $fdisplay(beat_file, "pass %0d half %0d", u_engine.pass_desc.pass_index, u_engine.pass_half);

  int faults = 0;
  always @(posedge clk)
    if (schedule_fault)
      faults++;

  // detector: read and clear the whole page in cell order, then release it
  logic [GRID_RD_LATENCY-1:0] read_pipe = '0;
  int                         cells_read = 0;

  always @(posedge clk) begin
    read_pipe <= {read_pipe[GRID_RD_LATENCY-2:0], grid_rd_valid};
    if (read_pipe[GRID_RD_LATENCY-1]) begin
      $fdisplay(dump_file, "%0d", grid_rd_data);
      cells_read++;
    end
  end

  task automatic read_grid();
    $fdisplay(dump_file, "grid %0d %0d %0d %0d %0d %0d", grid_desc.user, grid_desc.accum_count,
              grid_desc.first_symbol, grid_desc.first_time, grid_desc.last_start, grid_desc.version);
    for (int c = 0; c < 8192; c++) begin
      grid_rd_valid <= 1'b1;
      grid_rd_clear <= 1'b1;
      grid_rd_cell <= 13'(c);
      @(posedge clk);
    end
    grid_rd_valid <= 1'b0;
    grid_rd_clear <= 1'b0;
    repeat (GRID_RD_LATENCY + 2) @(posedge clk);
    grid_release <= 1'b1;
    @(posedge clk);
    grid_release <= 1'b0;
    @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir))
      $fatal(1, "no +vectors= directory");
    $readmemh({dir, "/eng_header.hex"}, header);
    $readmemh({dir, "/eng_samples.hex"}, samples);
    $readmemh({dir, "/eng_weights.hex"}, weights);
    dump_file = $fopen({dir, "/eng_grids.txt"}, "w");
    if ($test$plusargs("beats"))
      beat_file = $fopen({dir, "/eng_beats.txt"}, "w");
    if (dump_file == 0)
      $fatal(1, "cannot write the grid dump");

    repeat (20) @(posedge clk);
    rst <= 1'b0;

    // the user's table entry, through the register write-through
    for (int f = 0; f < 3; f++) begin
      @(posedge clk);
      user_we <= 1'b1;
      user_index <= 6'(ENGINE * NU + int'(header[2]));
      user_field <= 2'(f);
      user_wdata <= f == 0 ? 24'd1 : f == 1 ? header[3][23:0] : 24'(header[4][16:0]);
    end
    @(posedge clk);
    user_we <= 1'b0;

    // steering shadow, then the commit that copies it
    for (int b = 0; b < NB; b++)
      for (int a = 0; a < NA; a++) begin
        @(posedge clk);
        steer_we <= 1'b1;
        steer_beam <= 4'(b);
        steer_antenna <= 3'(a);
        steer_weight <= weights[b*NA + a];
      end
    @(posedge clk);
    steer_we <= 1'b0;
    // the first window must lie in the samples written so far
    while (strobes < 1600) @(posedge clk);
    commit_req <= 1'b1;
    while (!commit_ack) @(posedge clk);
    commit_req <= 1'b0;
    $fdisplay(dump_file, "ack %0d", commit_time);

    for (int g = 0; g < GRIDS; g++) begin
      while (!grid_ready) begin
        @(posedge clk);
        if (strobes > SPAN - 600)
          $fatal(1, "tb_engine: no grid before the samples ran out");
      end
      read_grid();
    end
    if (beat_file != 0)
      for (int b = 0; b < NB; b++) begin
        @(posedge clk);
        weight_rd_beam <= 4'(b);
        repeat (3) @(posedge clk);
        $fdisplay(beat_file, "weights %0d %h", b, weight_rd_data);
      end
    $fclose(dump_file);
    if (faults != 0)
      $fatal(1, "tb_engine: %0d schedule faults", faults);
    $display("tb_engine: %0d grids dumped", GRIDS);
    $finish;
  end

endmodule
