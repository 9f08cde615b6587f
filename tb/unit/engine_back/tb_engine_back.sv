// Unit testbench of crossbar_grid: replays the events written by run.py and dumps
// every finished grid and the detector copy of the steering banks.
module tb_engine_back;
  import stps_pkg::*;

  parameter int VARIANT = VARIANT_A;

  string case_dir;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  // DUT
  logic        dv_valid;
  logic [4:0]  dv_lane;
  logic [255:0] dv_value;
  pass_desc_t  dv_pass;
  logic        steer_we;
  logic [3:0]  steer_beam;
  logic [2:0]  steer_antenna;
  logic [19:0] steer_weight;
  logic        steer_copy, steer_copy_parity, steer_copy_busy;
  logic [3:0]  weight_rd_beam;
  logic        weight_rd_parity;
  logic [159:0] weight_rd_data;
  logic        grid_done, grid_done_page;
  logic        grid_rd_valid, grid_rd_page, grid_rd_clear;
  logic [8:0]  grid_rd_addr;
  logic [15:0][31:0] grid_rd_data;

  crossbar_grid #(.VARIANT(VARIANT)) dut (.*);

  // stimulus
  localparam int MAX_LINES = 1 << 20;
  logic [255:0] vectors [MAX_LINES];
  int events;
  int cycle;
  int errors;

  typedef struct {
    int cycle;
    int kind;
    int a, b, c, d, e, f;
  } event_t;

  event_t queue [$];
  int grids_file, weights_file;

  initial begin
    int code;
    event_t item;
    string line;
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case= directory given");
    grids_file = $fopen({case_dir, "/grids.out"}, "w");
    weights_file = $fopen({case_dir, "/weights.out"}, "w");
    $readmemh({case_dir, "/vectors.hex"}, vectors);
    events = $fopen({case_dir, "/events.txt"}, "r");
    if (events == 0)
      $fatal(1, "cannot open events");
    while (!$feof(events)) begin
      code = $fscanf(events, "%d %d %d %d %d %d %d %d\n", item.cycle, item.kind,
                     item.a, item.b, item.c, item.d, item.e, item.f);
      if (code == 8)
        queue.push_back(item);
    end
    $fclose(events);
  end

  // event kinds: 1 steering write, 2 copy, 3 pass hand-off, 4 weight dump, 9 end
  int beat;
  int pass_line;
  logic gappy = 1'b0;
  logic gap = 1'b0;
  pass_desc_t pass_desc;
  int end_cycle;
  int reset_left;

  initial begin
    end_cycle = -1;
    reset_left = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    steer_we <= 1'b0;
    steer_copy <= 1'b0;
    dv_valid <= 1'b0;

    if (cycle == 20)
      rst <= 1'b0;
    if (reset_left > 0) begin
      rst <= 1'b1;
      reset_left <= reset_left - 1;
      beat <= 24;
    end else if (cycle > 20) begin
      rst <= 1'b0;
    end
    if (cycle > 4_000_000)
      $fatal(1, "no end event by cycle %0d", cycle);

    while (queue.size() != 0 && queue[0].cycle == cycle) begin
      event_t item;
      item = queue.pop_front();
      case (item.kind)
        1: begin
          steer_we <= 1'b1;
          steer_beam <= 4'(item.a);
          steer_antenna <= 3'(item.b);
          steer_weight <= 20'(item.c);
        end
        2: begin
          steer_copy <= 1'b1;
          steer_copy_parity <= item.a[0];
        end
        3: begin
          beat = 0;
          pass_line = item.a * 24;
          pass_desc.user = 6'(item.b);
          pass_desc.page = item.c[0];
          pass_desc.pass_index = 5'(item.d);
          pass_desc.first_pass = item.e[0];
          pass_desc.last_pass = item.e[1];
          pass_desc.version_parity = item.f[0];
          pass_desc.marked = 1'b0;
          gappy = item.e[2];
        end
        4: weight_dumps_requested++;
        5: reset_left = item.a;
        9: end_cycle = cycle;
        default: $fatal(1, "unknown event kind %0d", item.kind);
      endcase
    end

    // 24 beats, on consecutive cycles or on every other cycle
    gap <= gappy && !gap;
    if (beat < 24 && !(gappy && gap)) begin
      dv_valid <= 1'b1;
      dv_lane <= 5'(beat);
      dv_value <= vectors[pass_line + beat];
      dv_pass <= pass_desc;
      beat <= beat + 1;
    end
  end

  initial begin
    cycle = 0;
    beat = 24;
    errors = 0;
  end

  // detector model, reads a finished page with clear and checks the clear
  int read_count;
  logic reading;
  logic read_page;
  logic [2:0] read_pipe;
  logic [1:0] check_pipe;
  int capture_addr [3];
  logic [31:0] grid_image [8192];
  int grid_number;
  int weight_dumps_requested, weight_dumps_started;
  int weight_index;

  initial begin
    reading = 1'b0;
    read_pipe = '0;
    check_pipe = '0;
    grid_number = 0;
    weight_dumps_requested = 0;
    weight_dumps_started = 0;
    weight_index = -1;
  end

  always @(posedge clk) begin
    grid_rd_valid <= 1'b0;
    grid_rd_clear <= 1'b0;
    if (grid_done) begin
      if (reading)
        $fatal(1, "grid finished while the previous one is still being read");
      reading <= 1'b1;
      read_page <= $test$plusargs("detector_wrong_page") ? !grid_done_page : grid_done_page;
      read_count <= 0;
    end else if (reading) begin
      // 512 reads with clear, then four plain reads that must return zero
      grid_rd_valid <= 1'b1;
      grid_rd_page <= read_page;
      if (read_count < 512) begin
        grid_rd_addr <= 9'(read_count);
        grid_rd_clear <= 1'b1;
      end else begin
        grid_rd_addr <= 9'(read_count - 512 + 100);
      end
      read_count <= read_count + 1;
      if (read_count == 515)
        reading <= 1'b0;
    end

    read_pipe <= {read_pipe[1:0], grid_rd_valid && grid_rd_clear};
    check_pipe <= {check_pipe[0], grid_rd_valid && !grid_rd_clear};
    capture_addr[0] <= grid_rd_addr;
    capture_addr[1] <= capture_addr[0];
    // data is valid two cycles after the read, read_pipe[1] marks it
    if (read_pipe[1]) begin
      for (int b = 0; b < 16; b++)
        grid_image[16 * capture_addr[1] + b] = grid_rd_data[b];
      if (capture_addr[1] == 511) begin
        $fwrite(grids_file, "grid %0d\n", grid_number);
        for (int c = 0; c < 8192; c++)
          $fwrite(grids_file, "%08x\n", grid_image[c]);
        grid_number <= grid_number + 1;
      end
    end
    if (check_pipe[1])
      for (int b = 0; b < 16; b++)
        if (grid_rd_data[b] != 32'd0) begin
          errors++;
          $error("cell %0d not cleared after its read", 16 * capture_addr[1] + b);
        end

    // weight dump, all 32 rows of the detector copy, data one cycle after the address
    weight_rd_beam <= 4'(weight_index);
    weight_rd_parity <= weight_index[4];
    if (weight_index < 0 && weight_dumps_started < weight_dumps_requested) begin
      weight_dumps_started++;
      weight_index <= 0;
    end else if (weight_index >= 0) begin
      weight_index <= weight_index == 33 ? -1 : weight_index + 1;
      if (weight_index >= 2)
        $fwrite(weights_file, "%0d %040x\n", weight_index - 2, weight_rd_data);
    end

    if (end_cycle >= 0 && cycle > end_cycle) begin
      $fwrite(grids_file, "end %0d\n", errors + int'(dut.grid.bank_check.violations)
                                       + int'(dut.beams.xbar_rules.violations));
      $fclose(grids_file);
      $fclose(weights_file);
      $display("tb: %0d grids, %0d errors, %0d grid rule and %0d hand-off rule violations",
               grid_number, errors, dut.grid.bank_check.violations,
               dut.beams.xbar_rules.violations);
      $finish;
    end
  end

endmodule
