// Detector testbench: two behavioral engines, throttled streams, a command script
module tb_detect;
  import stps_pkg::*;

  parameter int VARIANT = VARIANT_A;
  localparam int CELLS = 8192;
  localparam int MAX_GRIDS = 48;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // device under test
  logic [1:0]             grid_ready, grid_release, grid_keep, page_return, page_wanted;
  grid_desc_t [1:0]       grid_desc;
  logic [1:0]             grid_rd_valid, grid_rd_clear, grid_rd_page;
  logic [1:0][12:0]       grid_rd_cell;
  logic [1:0][31:0]       grid_rd_data;
  logic [3:0]             weight_rd_beam;
  logic                   weight_rd_parity;
  logic [1:0][159:0]      weight_rd_data;
  logic                   dump_started, dump_truncated;
  logic                   finger_reset;
  logic                   record_valid, record_ready;
  assign_record_t         record;
  logic                   report_valid, report_ready, report_last;
  logic [31:0]            report_data;
  logic                   dump_valid, dump_ready, dump_last;
  logic [31:0]            dump_data;

  path_detector #(.VARIANT(VARIANT)) dut (.*);

  // stored grids and weights
  logic [31:0]  grid_store [MAX_GRIDS * CELLS];
  logic [159:0] weight_store [64];
  logic [31:0]  page [2][2][CELLS];

  initial begin
    string path;
    if (!$value$plusargs("grids=%s", path)) $fatal(1, "no +grids");
    $readmemh(path, grid_store);
    if (!$value$plusargs("weights=%s", path)) $fatal(1, "no +weights");
    $readmemh(path, weight_store);
  end

  // read ports, one cell GRID_RD_LATENCY cycles after the request, with noise
  // on idle cycles so that a stray capture shows
  logic [GRID_RD_LATENCY-1:0][1:0][31:0] read_pipe;
  int next_clear [2][2] = '{'{0, 0}, '{0, 0}};
  int port_errors = 0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      read_pipe[0][e] <= grid_rd_valid[e] ? page[e][grid_rd_page[e]][grid_rd_cell[e]] : $urandom;
      if (grid_rd_valid[e] && grid_rd_clear[e])
        page[e][grid_rd_page[e]][grid_rd_cell[e]] <= '0;
      weight_rd_data[e] <= weight_store[32 * e + 16 * weight_rd_parity + weight_rd_beam];
    end
    for (int k = 1; k < GRID_RD_LATENCY; k++)
      read_pipe[k] <= read_pipe[k-1];
  end

  assign grid_rd_data = read_pipe[GRID_RD_LATENCY-1];

  // The old grid clears a row of 16 cells with the read of its last cell, so a
  // clearing read must follow the previous one of its page in cell order. A
  // read goes to the announced page or to the page that a dump keeps.
  logic [1:0] kept = 2'b00;
  logic [1:0] kept_page;
  int         kept_index [2];

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++)
      if (!rst && grid_rd_valid[e]) begin
        if (!(grid_ready[e] && grid_rd_page[e] == grid_desc[e].page) &&
            !(kept[e] && grid_rd_page[e] == kept_page[e])) begin
          $display("ERROR engine %0d read page %0d, announced page %0d, kept %b page %0d", e,
                   grid_rd_page[e], grid_desc[e].page, kept[e], kept_page[e]);
          port_errors++;
        end
        if (grid_rd_clear[e]) begin
          if (grid_rd_cell[e] != 13'(next_clear[e][grid_rd_page[e]]) && grid_rd_cell[e] != 13'd0) begin
            $display("ERROR engine %0d cleared cell %0d after cell %0d", e, grid_rd_cell[e],
                     next_clear[e][grid_rd_page[e]] - 1);
            port_errors++;
          end
          next_clear[e][grid_rd_page[e]] <= int'(grid_rd_cell[e]) + 1;
        end
      end

  // engines: announce queued grids one at a time, until released, each on the
  // page that a dump does not keep
  typedef struct {
    grid_desc_t desc;
    int         index;
  } queued_t;

  queued_t queue [2][$];
  int      log_file;
  int      errors = 0;
  logic [1:0] announce_gap;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    initial begin
      grid_ready[e] = 1'b0;
      grid_desc[e] = '0;
      @(negedge rst);
      forever begin
        queued_t next;
        int nonzero;
        @(posedge clk);
        if (queue[e].size() == 0)
          continue;
        next = queue[e].pop_front();
        if (kept[e])
          next.desc.page = !kept_page[e];
        for (int c = 0; c < CELLS; c++)
          page[e][next.desc.page][c] = grid_store[next.index * CELLS + c];
        grid_ready[e] <= 1'b1;
        grid_desc[e] <= next.desc;
        do @(posedge clk); while (!grid_release[e]);
        grid_ready[e] <= 1'b0;
        if (grid_keep[e]) begin
          if (kept[e]) begin
            $display("ERROR engine %0d second page kept", e);
            errors++;
          end
          kept[e] <= 1'b1;
          kept_page[e] <= next.desc.page;
          kept_index[e] = next.index;
          @(posedge clk);
        end else begin
          page_wanted[e] <= 1'b0;
          @(posedge clk);
          nonzero = 0;
          for (int c = 0; c < CELLS; c++)
            nonzero += int'(page[e][next.desc.page][c] != '0);
          $fdisplay(log_file, "L %0d %0d %0d", e, nonzero, next.index);
        end
        repeat ($urandom_range(0, 3)) @(posedge clk);
      end
    end

    // the page that a dump kept comes back
    initial begin
      @(negedge rst);
      forever begin
        int nonzero;
        @(posedge clk);
        if (!page_return[e])
          continue;
        if (!kept[e]) begin
          $display("ERROR engine %0d page returned with none kept", e);
          errors++;
        end
        kept[e] <= 1'b0;
        page_wanted[e] <= 1'b0;
        @(posedge clk);
        nonzero = 0;
        for (int c = 0; c < CELLS; c++)
          nonzero += int'(page[e][kept_page[e]][c] != '0);
        $fdisplay(log_file, "L %0d %0d %0d", e, nonzero, kept_index[e]);
      end
    end
  end

  // stream readiness, in percent
  int report_chance = 100, dump_chance = 100, record_chance = 100;
  logic hold_records = 1'b0;

  always_ff @(posedge clk) begin
    report_ready <= $urandom_range(99) < report_chance;
    dump_ready <= $urandom_range(99) < dump_chance;
    record_ready <= !hold_records && $urandom_range(99) < record_chance;
  end

  // log of every transfer
  int reports = 0, records = 0;

  always_ff @(posedge clk) begin
    if (report_valid && report_ready) begin
      $fdisplay(log_file, "R %08h %0d", report_data, report_last);
      reports <= reports + int'(report_last);
    end
    if (dump_valid && dump_ready)
      $fdisplay(log_file, "D %08h %0d", dump_data, dump_last);
    if (record_valid && record_ready) begin
      $fdisplay(log_file, "A %0d %0d %0d %0d %0d %040h %08h", record.user, record.slot,
                record.action, record.delay, record.beam, record.weights, record.effect_time);
      records <= records + 1;
    end
    if (dump_truncated)
      $fdisplay(log_file, "T");
    if (dump_started)
      $fdisplay(log_file, "S");
  end

  // stream rules: a waiting word holds still, and a record leaves only by a finger reset
  logic        report_wait, dump_wait, record_wait;
  logic [32:0] report_held, dump_held;
  logic [$bits(assign_record_t)-1:0] record_held;

  always_ff @(posedge clk) begin
    if (report_wait && (!report_valid || {report_last, report_data} != report_held)) begin
      $display("ERROR report word changed while waiting");
      errors++;
    end
    if (dump_wait && (!dump_valid || {dump_last, dump_data} != dump_held)) begin
      $display("ERROR dump word changed while waiting");
      errors++;
    end
    if (record_wait && !finger_reset && (!record_valid || record != record_held)) begin
      $display("ERROR record changed while waiting");
      errors++;
    end
    report_wait <= !rst && report_valid && !report_ready;
    dump_wait <= !rst && dump_valid && !dump_ready;
    record_wait <= !rst && record_valid && !record_ready;
    report_held <= {report_last, report_data};
    dump_held <= {dump_last, dump_data};
    record_held <= record;
  end

  // script
  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      if (queue[0].size() == 0 && queue[1].size() == 0 && grid_ready == 2'b00
          && 4'(dut.state) == 4'd0 && !dut.dump_busy && !dut.alloc_busy && !report_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  initial begin
    string path, command;
    int script, code, cycle_limit;
    cycle_limit = 4_000_000;
    if (!$value$plusargs("script=%s", path)) $fatal(1, "no +script");
    if (!$value$plusargs("log=%s", command)) $fatal(1, "no +log");
    log_file = $fopen(command, "w");
    script = $fopen(path, "r");
    if (script == 0) $fatal(1, "cannot open %s", path);
    page_wanted = '0;
    finger_reset = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    fork
      begin
        repeat (cycle_limit) @(posedge clk);
        $display("ERROR watchdog");
        $fdisplay(log_file, "X watchdog");
        $fclose(log_file);
        $finish;
      end
    join_none

    while ($fscanf(script, "%s", command) == 1) begin
      case (command)
        "grid": begin
          queued_t entry;
          int e, user, page_bit, version, accum, symbol, marked, threshold, dump;
          longint first_time, last_start;
          code = $fscanf(script, "%d %d %d %d %d %d %d %d %d %d %d %d", e, entry.index, user,
                         page_bit, version, accum, symbol, first_time, last_start, marked,
                         threshold, dump);
          entry.desc = '0;
          entry.desc.engine = 1'(e);
          entry.desc.user = 6'(user);
          entry.desc.page = 1'(page_bit);
          entry.desc.version = 16'(version);
          entry.desc.accum_count = 8'(accum);
          entry.desc.first_symbol = 8'(symbol);
          entry.desc.first_time = 32'(first_time);
          entry.desc.last_start = 32'(last_start);
          entry.desc.marked = 1'(marked);
          entry.desc.threshold = 8'(threshold);
          entry.desc.dump = 1'(dump);
          queue[e].push_back(entry);
        end
        "wait": begin
          int cycles;
          code = $fscanf(script, "%d", cycles);
          repeat (cycles) @(posedge clk);
        end
        "idle":
          wait_idle();
        "ready": begin
          code = $fscanf(script, "%d %d %d", report_chance, dump_chance, record_chance);
        end
        "finger_reset": begin
          int cycles;
          code = $fscanf(script, "%d", cycles);
          $fdisplay(log_file, "F 0 %0d %0d", reports, records);
          finger_reset <= 1'b1;
          repeat (cycles) @(posedge clk);
          finger_reset <= 1'b0;
        end
        "reset_on_record": begin
          int user, cycles;
          code = $fscanf(script, "%d %d", user, cycles);
          hold_records <= 1'b1;
          do @(posedge clk); while (!(record_valid && record.user == 6'(user)));
          @(posedge clk);
          $fdisplay(log_file, "F 1 %0d %0d", reports, records);
          finger_reset <= 1'b1;
          repeat (cycles) @(posedge clk);
          finger_reset <= 1'b0;
          hold_records <= 1'b0;
        end
        "want": begin
          int e, cycles;
          code = $fscanf(script, "%d %d", e, cycles);
          fork
            automatic int engine = e;
            automatic int delay = cycles;
            begin
              repeat (delay) @(posedge clk);
              page_wanted[engine] <= 1'b1;
            end
          join_none
        end
        default:
          $fatal(1, "unknown command %s", command);
      endcase
    end

    wait_idle();
    $fdisplay(log_file, "E %0d", errors + port_errors);
    $fclose(log_file);
    $display("tb_detect done, %0d errors", errors);
    $finish;
  end

endmodule
