// Correlator, code generator and sample buffers against the model's despread values
module tb_correlator
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int STAGGER = 6
);

  localparam int ANTENNAS = antennas_per_engine(VARIANT);
  localparam int JOBS = 2;
  localparam int PASSES = PASSES_PER_SYMBOL;
  localparam int WORDS = JOBS * PASSES * SLOTS * LANES_PER_SLOT;
  localparam int JOB_CYCLES_MAX = PASSES * PASS_CYCLES_MAX;
  localparam int STORE_BITS = 2 * DESPREAD_BITS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  // vectors
  string dir;
  int read_delay;
  logic [SEARCH_SAMPLE_BITS-1:0] buffer_init [ANTENNAS*2048];
  logic [31:0]           job [JOBS*4];
  logic [1:0]            forced_chips [CHIPS_PER_SYMBOL];
  logic [STORE_BITS-1:0] expect_words [WORDS];

  function automatic int word_index(int job_index, int pass_index, int slot, int delay);
    return ((job_index * PASSES + pass_index) * SLOTS + slot) * LANES_PER_SLOT + delay;
  endfunction

  // sample buffers
  logic [ANTENNAS-1:0]            wr_valid;
  logic [10:0]                    wr_time;
  logic [SEARCH_SAMPLE_BITS-1:0]  wr_sample;
  logic [ANTENNAS-1:0][1:0][8:0]  buf_addr;
  logic [ANTENNAS-1:0][1:0]       buf_valid;
  logic [ANTENNAS-1:0][SEARCH_WORD_BITS-1:0] buf_data;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_buffer
    sample_buffer u_buffer (
      .clk, .rst,
      .wr_valid(wr_valid[a]), .wr_time, .wr_sample,
      .rd_addr(buf_addr[a]), .rd_valid(buf_valid[a]), .rd_data(buf_data[a])
    );
  end

  // engine streams, as the core wires them
  logic [SLOTS-1:0][8:0]  rd_addr;
  logic [SLOTS-1:0]       rd_valid;
  logic [SLOTS-1:0][SEARCH_WORD_BITS-1:0] rd_data;

  always_comb begin
    buf_addr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      int a, stream;
      a = VARIANT == VARIANT_B ? s % 4 : s;
      stream = VARIANT == VARIANT_B ? s / 4 : 0;
      buf_addr[a][stream] = rd_addr[s];
      rd_valid[s] = buf_valid[a][stream];
      rd_data[s] = buf_data[a];
    end
  end

  // code generator, or a forced chip run with the generator's timing
  logic        load, load_busy, job_start, code_go;
  logic [23:0] load_code;
  logic [7:0]  load_symbol;
  logic        code_valid, code_first, code_re_negative, code_im_negative;
  logic        chip_valid, chip_first, chip_re_negative, chip_im_negative;
  logic        forcing;
  logic        forced_valid, forced_first, forced_re_negative, forced_im_negative;
  int          forced_count = -1;

  code_gen u_code (
    .clk, .rst, .load, .load_code, .load_symbol, .load_busy, .job_start,
    .go(code_go), .chip_valid(code_valid), .chip_first(code_first),
    .chip_re_negative(code_re_negative), .chip_im_negative(code_im_negative)
  );

  always @(posedge clk) begin
    forced_valid <= forced_count >= 0;
    forced_first <= forced_count == 0;
    if (forced_count >= 0)
      {forced_re_negative, forced_im_negative} <= forced_chips[forced_count];
    if (code_go)
      forced_count <= 0;
    else if (forced_count >= 0)
      forced_count <= forced_count == CHIPS_PER_SYMBOL - 1 ? -1 : forced_count + 1;
  end

  assign {chip_valid, chip_first, chip_re_negative, chip_im_negative} = forcing ?
      {forced_valid, forced_first, forced_re_negative, forced_im_negative} :
      {code_valid, code_first, code_re_negative, code_im_negative};

  // correlator
  logic        busy, job_first, job_last;
  logic [10:0] job_time;
  pass_desc_t  job_desc;
  logic        pass_valid, pass_half;
  pass_desc_t  pass_desc;
  logic        store_rd_enable, store_rd_half;
  logic [15:0][4:0]            store_rd_addr;
  logic [15:0][STORE_BITS-1:0] store_rd_data;

  correlator #(.VARIANT(VARIANT), .STAGGER(STAGGER)) u_correlator (
    .clk, .rst, .job_start, .job_time, .job_first, .job_last, .job_desc, .busy,
    .code_go, .chip_valid, .chip_first, .chip_re_negative, .chip_im_negative,
    .rd_addr, .rd_valid, .rd_data,
    .pass_valid, .pass_half, .pass_desc,
    .store_rd_enable, .store_rd_half, .store_rd_addr, .store_rd_data
  );

  int errors = 0;
  longint cycle = 0;
  int job_index = -1;

  always @(posedge clk)
    cycle <= cycle + 1;

  // store writes
  // Every write is checked against the model as it happens, and every lane
  // of every pass must be written exactly once.
  int write_pass = 0;
  bit written [PASSES*JOBS][SLOTS][LANES_PER_SLOT];
  longint last_write_cycle;

  always @(posedge clk)
    if (!rst)
      for (int b = 0; b < 16; b++)
        if (u_correlator.write_enable[b]) begin
          int slot, delay, pass_count;
          logic [4:0] address;
          address = u_correlator.write_address[b];
          slot = int'(address[3:1]);
          delay = b + 16 * int'(address[0]);
          pass_count = write_pass;
          last_write_cycle = cycle;
          if (pass_count >= PASSES * JOBS || delay >= LANES_PER_SLOT || address[4] != 1'(pass_count % 2)) begin
            $display("write to bank %0d address %h in pass %0d", b, address, pass_count);
            errors++;
          end else begin
            if (written[pass_count][slot][delay]) begin
              $display("pass %0d slot %0d delay %0d written twice", pass_count, slot, delay);
              errors++;
            end
            written[pass_count][slot][delay] = 1'b1;
            if (u_correlator.write_data[b] !== expect_words[word_index(pass_count / PASSES, pass_count % PASSES, slot, delay)]) begin
              if (errors < 10)
                $display("pass %0d slot %0d delay %0d: wrote %h expected %h", pass_count, slot, delay,
                         u_correlator.write_data[b],
                         expect_words[word_index(pass_count / PASSES, pass_count % PASSES, slot, delay)]);
              errors++;
            end
          end
        end

  // hand-off, whose half and descriptor must hold until the next pass_valid
  longint     pass_valid_cycle [PASSES*JOBS];
  logic       held_half;
  pass_desc_t held_desc;

  always @(posedge clk)
    if (!rst && write_pass > 0 && !pass_valid && (pass_half !== held_half || pass_desc !== held_desc)) begin
      $display("pass %0d: half or descriptor changed before the next pass_valid", write_pass - 1);
      errors++;
    end

  always @(posedge clk)
    if (pass_valid) begin
      held_half <= pass_half;
      held_desc <= pass_desc;
    end

  always @(posedge clk)
    if (!rst && pass_valid) begin
      int pass_index;
      pass_index = write_pass % PASSES;
      pass_valid_cycle[write_pass] = cycle;
      for (int s = 0; s < SLOTS; s++)
        for (int d = 0; d < LANES_PER_SLOT; d++)
          if (!written[write_pass][s][d]) begin
            $display("pass %0d slot %0d delay %0d not written before pass_valid", write_pass, s, d);
            errors++;
          end
      if (pass_half != 1'(write_pass % 2) || int'(pass_desc.pass_index) != pass_index ||
          pass_desc.first_pass != (pass_index == 0 && write_pass / PASSES == 0) ||
          pass_desc.last_pass != (pass_index == PASSES - 1 && write_pass / PASSES == JOBS - 1) ||
          pass_desc.user != job_desc.user || pass_desc.page != job_desc.page ||
          pass_desc.version_parity != job_desc.version_parity) begin
        $display("pass %0d: half %0d descriptor %p", write_pass, pass_half, pass_desc);
        errors++;
      end
      write_pass <= write_pass + 1;
    end

  // Store read-back in the crossbar's order, every beam of every pass, started
  // read_delay cycles after the pass's pass_valid. Data is due two cycles
  // after its address.
  typedef struct {
    bit valid;
    int pass_count;
    int slot;
    int delay;
  } read_check_t;

  longint      read_queue [$];
  int          read_pass_queue [$];
  int          read_pass = -1;
  int          read_step;
  read_check_t issued [3][16];
  int          reads_checked = 0;

  always @(posedge clk)
    if (!rst && pass_valid) begin
      read_queue.push_back(cycle + longint'(read_delay));
      read_pass_queue.push_back(write_pass);
    end

  always @(posedge clk) begin
    // compare the data of the reads issued two cycles ago
    for (int b = 0; b < 16; b++)
      if (issued[2][b].valid) begin
        logic [STORE_BITS-1:0] expected;
        expected = expect_words[word_index(issued[2][b].pass_count / PASSES, issued[2][b].pass_count % PASSES,
                                           issued[2][b].slot, issued[2][b].delay)];
        reads_checked++;
        if (store_rd_data[b] !== expected) begin
          if (errors < 10)
            $display("read of pass %0d slot %0d delay %0d from bank %0d: %h expected %h",
                     issued[2][b].pass_count, issued[2][b].slot, issued[2][b].delay, b,
                     store_rd_data[b], expected);
          errors++;
        end
      end
    issued[2] = issued[1];
    issued[1] = issued[0];
    for (int b = 0; b < 16; b++)
      issued[0][b].valid = 0;

    // next read
    if (read_pass < 0 && read_queue.size() > 0 && read_queue[0] <= cycle + 1) begin
      void'(read_queue.pop_front());
      read_pass = read_pass_queue.pop_front();
      read_step = 0;
    end
    store_rd_enable <= 1'b0;
    if (read_pass >= 0) begin
      logic [15:0][4:0] address;
      int slot, first, count;
      address = '0;
      if (VARIANT == VARIANT_B) begin
        // beam, half, antenna, six delays per cycle
        slot = (read_step / 4) % 4 + 4 * ((read_step / 16) % 2);
        first = 6 * (read_step % 4);
        count = 6;
      end else begin
        // beam, antenna, twelve delays per cycle
        slot = (read_step / 2) % 8;
        first = 12 * (read_step % 2);
        count = 12;
      end
      for (int k = 0; k < count; k++) begin
        int delay, b;
        delay = first + k;
        b = delay % 16;
        address[b] = {1'(read_pass % 2), 3'(slot), 1'(delay / 16)};
        issued[0][b] = '{valid: 1, pass_count: read_pass, slot: slot, delay: delay};
      end
      store_rd_enable <= 1'b1;
      store_rd_half <= 1'(read_pass % 2);
      store_rd_addr <= address;
      read_step++;
      if (read_step == PASS_CYCLES_MAX - 16)
        read_pass = -1;
    end
  end

  // span of the lanes' accumulation in slot 0 and in the whole correlator
  longint first_chip_cycle [JOBS], last_chip_cycle [JOBS], last_slot_chip_cycle [JOBS];

  always @(posedge clk)
    if (job_index >= 0) begin
      if (!u_correlator.idle[0][0] && first_chip_cycle[job_index] < 0)
        first_chip_cycle[job_index] = cycle;
      if (!u_correlator.idle[0][LANES_PER_SLOT/2-1])
        last_chip_cycle[job_index] = cycle;
      if (!u_correlator.idle[SLOTS-1][LANES_PER_SLOT/2-1])
        last_slot_chip_cycle[job_index] = cycle;
    end

  longint start_cycle [JOBS];

  initial begin
    if (!$value$plusargs("vectors=%s", dir))
      $fatal(1, "no +vectors= directory");
    if (!$value$plusargs("read_delay=%d", read_delay))
      read_delay = 4;
    $readmemh({dir, "/corr_buffer.hex"}, buffer_init);
    $readmemh({dir, "/corr_job.hex"}, job);
    $readmemh({dir, "/corr_chips.hex"}, forced_chips);
    $readmemh({dir, "/corr_expect.hex"}, expect_words);
    for (int j = 0; j < JOBS; j++) begin
      first_chip_cycle[j] = -1;
      last_chip_cycle[j] = -1;
      last_slot_chip_cycle[j] = -1;
    end

    wr_valid = '0;
    load = 1'b0;
    job_start = 1'b0;
    forcing = 1'b0;
    store_rd_enable = 1'b0;
    store_rd_half = 1'b0;
    store_rd_addr = '0;
    job_desc = '{user: 6'd5, page: 1'b1, pass_index: 5'd0, first_pass: 1'b0,
                 last_pass: 1'b0, version_parity: 1'b1, marked: 1'b0};
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // fill the buffers through the write port, one sample per cycle
    for (int a = 0; a < ANTENNAS; a++)
      for (int t = 0; t < 2048; t++) begin
        @(posedge clk);
        wr_valid <= ANTENNAS'(1) << a;
        wr_time <= 11'(t);
        wr_sample <= buffer_init[a*2048 + t];
      end
    @(posedge clk);
    wr_valid <= '0;

    for (int j = 0; j < JOBS; j++) begin
      if (!job[4*j + 3][0]) begin
        load <= 1'b1;
        load_code <= job[4*j + 1][23:0];
        load_symbol <= job[4*j + 2][7:0];
        @(posedge clk);
        load <= 1'b0;
        @(posedge clk);
        while (load_busy) @(posedge clk);
      end

      // job 0 starts on an odd cycle and job 1 on an even one, as soon as the
      // correlator is free, so that both stream phases are exercised
      while (busy || cycle % 2 != (j == 0 ? 0 : 1)) @(posedge clk);
      forcing <= job[4*j + 3][0];
      job_start <= 1'b1;
      job_time <= job[4*j][10:0];
      job_first <= j == 0;
      job_last <= j == JOBS - 1;
      job_index = j;
      start_cycle[j] = cycle + 1;
      @(posedge clk);
      job_start <= 1'b0;
      @(posedge clk);
    end
    while (busy || read_pass >= 0 || read_queue.size() > 0) @(posedge clk);
    repeat (8) @(posedge clk);

    if (write_pass != PASSES * JOBS) begin
      $display("got %0d passes, expected %0d", write_pass, PASSES * JOBS);
      errors++;
    end
    if (reads_checked != PASSES * JOBS * (PASS_CYCLES_MAX - 16) * (VARIANT == VARIANT_B ? 6 : 12)) begin
      $display("checked %0d reads", reads_checked);
      errors++;
    end
    for (int p = 1; p < PASSES * JOBS; p++)
      if (p % PASSES != 0 && pass_valid_cycle[p] - pass_valid_cycle[p-1] != PASS_CYCLES_MAX) begin
        $display("pass %0d took %0d cycles", p, pass_valid_cycle[p] - pass_valid_cycle[p-1]);
        errors++;
      end
    // Each slot accumulates within the job budget, and the last write of a
    // job lands before the next job of a normal schedule can start.
    for (int j = 0; j < JOBS; j++) begin
      longint job_cycles, last_write;
      job_cycles = last_chip_cycle[j] - first_chip_cycle[j] + 1;
      last_write = pass_valid_cycle[PASSES * (j + 1) - 1] - 1 - start_cycle[j];
      if (job_cycles > JOB_CYCLES_MAX) begin
        $display("job %0d took %0d cycles, budget %0d", j, job_cycles, JOB_CYCLES_MAX);
        errors++;
      end
      if (last_write >= SAMPLES_PER_SYMBOL * CYCLES_PER_SAMPLE) begin
        $display("job %0d: last write %0d cycles after the job start", j, last_write);
        errors++;
      end
      $display("job %0d: slot 0 accumulates for %0d cycles, slot 7 ends %0d cycles later, last write %0d cycles after start",
               j, job_cycles, last_slot_chip_cycle[j] - last_chip_cycle[j], last_write);
    end
    if (errors != 0)
      $fatal(1, "tb_correlator: %0d errors", errors);
    $display("tb_correlator variant %s: %0d passes written and %0d store reads match",
             VARIANT == VARIANT_B ? "B" : "A", write_pass, reads_checked);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_correlator: timeout");
  end

endmodule
