// Beam-forming crossbar of one engine. The correlator's 24 hand-off beats land in
// one half of a double-buffered despread store. A pass then runs 128 slots of two
// cycles, and in slot k unit u forms output 3k + u of the pass (beams fastest
// within a delay) from half of the antennas per cycle, so the three units give
// 1.5 beam outputs per cycle in both variants. Each unit holds the despread vector
// of its current delay in its own register, and a single prefetch register reads
// the next delay from the store for all three.
module xbar_beams
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int NA = antennas_per_engine(VARIANT),
  localparam int TRIPLET_BITS = 33
) (
  input  logic        clk,
  input  logic        rst,

  // correlator hand-off
  input  logic        dv_valid,
  input  logic [4:0]  dv_lane,
  input  logic [SLOTS*32-1:0] dv_value,
  input  pass_desc_t  dv_pass,

  // steering ring
  output logic        ring_request,
  output logic        ring_request_parity,
  input  logic        ring_valid,
  input  logic        ring_parity,
  output logic        ring_advance_next,
  input  logic [2:0][NA*TRIPLET_BITS-1:0] ring_word,

  // beam outputs, one set of three every other cycle
  output logic        beam_valid,
  output logic [13:0] beam_cell,
  output logic [2:0][31:0] beam_q,
  output logic        beam_page,
  output logic        beam_first,
  output logic        beam_grid_end
);

  localparam int NB = beams(VARIANT);
  localparam int NB_LOG = $clog2(NB);
  localparam int DELAYS_PER_PASS = VARIANT == VARIANT_B ? 2 * LANES_PER_SLOT : LANES_PER_SLOT;
  localparam int HALF = NA / 2;
  localparam int V_BITS = 49;
  localparam int SUM_BITS = 30;
  localparam int ROUND_BITS = SUM_BITS - BEAM_SHIFT;

  // despread store, two halves of 24 lanes
  logic       write_half;
  logic [1:0] full;
  pass_desc_t [1:0] desc;
  logic       release_pass;
  logic       current_half;

  always_ff @(posedge clk)
    if (rst) begin
      write_half <= 1'b0;
      full <= '0;
    end else begin
      for (int half = 0; half < 2; half++)
        if (dv_valid && dv_lane == 5'd23 && write_half == half[0])
          full[half] <= 1'b1;
        else if (release_pass && current_half == half[0])
          full[half] <= 1'b0;
      if (dv_valid && dv_lane == 5'd23) begin
        desc[write_half] <= dv_pass;
        write_half <= ~write_half;
      end
    end

  // pass launch
  logic       read_half;
  logic       running;
  logic [7:0] tick;
  logic       launched;
  logic [1:0] pre;
  logic       launch_half;
  logic       launch, start;
  logic       pending, pending_parity, ring_ready;
  pass_desc_t current_desc;
  logic       first_symbol;

  assign pending = full[read_half];
  assign pending_parity = desc[read_half].version_parity;
  assign ring_ready = ring_valid && ring_parity == pending_parity;

  // The next pass is launched five cycles before the current one ends, so its
  // first despread vector is in the prefetch register when slot 0 begins.
  assign launch = pending && ring_ready && !launched && (!running || tick == 8'd251);
  assign start = launched && pre == 2'd0;
  assign release_pass = running && tick == 8'd255;

  // The reload request is registered because it crosses to the steering store,
  // and a reload takes far longer than the cycle this costs.
  always_ff @(posedge clk) begin
    ring_request <= !rst && pending && !running && !launched && !ring_ready;
    ring_request_parity <= pending_parity;
  end

  always_ff @(posedge clk)
    if (rst) begin
      read_half <= 1'b0;
      running <= 1'b0;
      tick <= '0;
      launched <= 1'b0;
      pre <= '0;
      first_symbol <= 1'b0;
    end else begin
      if (launch) begin
        launched <= 1'b1;
        launch_half <= read_half;
        read_half <= ~read_half;
        pre <= 2'd3;
      end else if (launched) begin
        pre <= pre - 2'd1;
      end

      if (start) begin
        launched <= 1'b0;
        running <= 1'b1;
        tick <= '0;
        current_half <= launch_half;
        current_desc <= desc[launch_half];
        if (desc[launch_half].first_pass)
          first_symbol <= 1'b1;
        else if (desc[launch_half].pass_index == 5'd0)
          first_symbol <= 1'b0;
      end else if (running) begin
        tick <= tick + 8'd1;
        if (tick == 8'd255)
          running <= 1'b0;
      end
    end

  // slot bookkeeping, decided one cycle ahead of the slot boundary
  logic [6:0] slot;
  logic       phase;
  logic [NB_LOG-1:0] beam_base;
  logic [2:0] load_ahead, load_ahead_next;
  logic [2:0] load;

  assign slot = tick[7:1];
  assign phase = tick[0];

  // A unit enters a new delay when its next output wraps the beam count.
  always_comb
    for (int u = 0; u < 3; u++)
      load_ahead_next[u] = running && !phase && tick != 8'd254
                           && NB_LOG'(beam_base + NB_LOG'(3 + u)) < NB_LOG'(3);

  always_ff @(posedge clk) begin
    if (start)
      beam_base <= '0;
    else if (running && phase)
      beam_base <= beam_base + NB_LOG'(3);
    load_ahead <= load_ahead_next;
  end

  assign ring_advance_next = running && !phase;

  always_comb
    for (int u = 0; u < 3; u++)
      load[u] = start || (running && phase && load_ahead[u]);

  // prefetch of the next delay
  logic [5:0] fetch_delay;
  logic       fetch;
  logic [5:0] fetch_addr;
  logic [1:0] fetch_upper;
  logic [SLOTS*32-1:0] store_qq;
  logic [NA*V_BITS-1:0] next_vector;
  logic [2:0][NA*V_BITS-1:0] vector;

  // Unit 0 is the last to enter a delay, so once it has loaded the prefetch
  // register the store is read for the delay after it.
  assign fetch = launch || (load[0] && fetch_delay != 6'(DELAYS_PER_PASS - 1));

  always_ff @(posedge clk) begin
    if (launch) begin
      fetch_delay <= '0;
      fetch_addr <= {5'd0, read_half};
      fetch_upper[0] <= 1'b0;
    end else if (fetch) begin
      fetch_delay <= fetch_delay + 6'd1;
      fetch_addr <= {fetch_addr[5:1] == 5'd23 ? 5'd0 : fetch_addr[5:1] + 5'd1,
                     start ? launch_half : current_half};
      fetch_upper[0] <= fetch_upper[0] || fetch_addr[5:1] == 5'd23;
    end
    fetch_upper[1] <= fetch_upper[0];
  end

  // one block RAM per slot, read two cycles after the address
  for (genvar s = 0; s < SLOTS; s++) begin : g_store
    ebr_sdp #(.WIDTH(32)) store (
      .clk       (clk),
      .wr_enable (dv_valid),
      .wr_addr   (9'({dv_lane, write_half})),
      .wr_data   (dv_value[32*s +: 32]),
      .rd_addr   (9'(fetch_addr)),
      .rd_data   (store_qq[32*s +: 32])
    );
  end

  // In B a lane word carries two delays, slots 4 to 7 being 24 delays later.
  always_ff @(posedge clk)
    for (int a = 0; a < NA; a++) begin
      logic signed [15:0] re, im;
      if (VARIANT == VARIANT_B && fetch_upper[1]) begin
        re = store_qq[32*(a + 4) + 16 +: 16];
        im = store_qq[32*(a + 4) +: 16];
      end else begin
        re = store_qq[32*a + 16 +: 16];
        im = store_qq[32*a +: 16];
      end
      next_vector[V_BITS*a +: V_BITS] <= {re, im, 17'(re) + 17'(im)};
    end

  // Each antenna of each unit loads on its own copy of the load enable, made a
  // cycle ahead from the state that decides it, because one enable for 392
  // flops spread them over the whole crossbar.
  logic       start_next;
  logic [2:0] load_next;
  logic [2:0][NA-1:0] load_copy;

  assign start_next = !rst && launched && pre == 2'd1;

  always_comb
    for (int u = 0; u < 3; u++)
      load_next[u] = start_next || (!rst && !start && load_ahead_next[u]);

  for (genvar u = 0; u < 3; u++) begin : g_load
    for (genvar a = 0; a < NA; a++) begin : g_antenna
      (* keep *)
      always_ff @(posedge clk)
        load_copy[u][a] <= load_next[u];

      always_ff @(posedge clk)
        if (load_copy[u][a])
          vector[u][V_BITS*a +: V_BITS] <= next_vector[V_BITS*a +: V_BITS];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst)
      for (int u = 0; u < 3; u++)
        if (load_copy[u] != {NA{load[u]}})
          $error("crossbar: load enable copy of unit %0d differs from its source", u);
`endif

  // operand select, half of the antennas per cycle. Each antenna pair keeps its
  // own copy of the phase, because one flop driving all 1,000 selects was the
  // critical path. Every copy toggles from itself so that synthesis cannot
  // merge the copies back into one.
  logic [2:0][HALF-1:0] select_phase;

  always_ff @(posedge clk)
    for (int u = 0; u < 3; u++)
      for (int m = 0; m < HALF; m++)
        if (rst || start)
          select_phase[u][m] <= 1'b0;
        else if (running)
          select_phase[u][m] <= !select_phase[u][m];

  logic [2:0][HALF-1:0][2:0][17:0] mult_a;
  logic [2:0][HALF-1:0][2:0][17:0] mult_b;
  logic [2:0][HALF-1:0][2:0][35:0] mult_p;

  always_comb
    for (int u = 0; u < 3; u++)
      for (int m = 0; m < HALF; m++) begin
        logic [V_BITS-1:0] v;
        logic [TRIPLET_BITS-1:0] w;
        v = select_phase[u][m] ? vector[u][V_BITS*(HALF + m) +: V_BITS]
                               : vector[u][V_BITS*m +: V_BITS];
        w = select_phase[u][m] ? ring_word[u][TRIPLET_BITS*(HALF + m) +: TRIPLET_BITS]
                               : ring_word[u][TRIPLET_BITS*m +: TRIPLET_BITS];
        // k1 = c (re + im), k2 = re (d - c), k3 = im (c + d)
        mult_a[u][m][0] = 18'(signed'(v[16:0]));
        mult_b[u][m][0] = 18'(signed'(w[32:23]));
        mult_a[u][m][1] = 18'(signed'(v[48:33]));
        mult_b[u][m][1] = 18'(signed'(w[11:0]));
        mult_a[u][m][2] = 18'(signed'(v[32:17]));
        mult_b[u][m][2] = 18'(signed'(w[22:12]));
      end

  // The operands are registered in the fabric before the multiplier's own
  // input register, so that the wire to the DSP row carries no logic.
  logic [2:0][HALF-1:0][2:0][17:0] operand_a, operand_b;

  always_ff @(posedge clk) begin
    operand_a <= mult_a;
    operand_b <= mult_b;
  end

  for (genvar u = 0; u < 3; u++) begin : g_unit
    for (genvar m = 0; m < HALF; m++) begin : g_antenna
      for (genvar k = 0; k < 3; k++) begin : g_product
        xbar_mult mult (
          .clk(clk),
          .a(operand_a[u][m][k]),
          .b(operand_b[u][m][k]),
          .p(mult_p[u][m][k])
        );
      end
    end
  end

  // pass tags follow the data down the pipeline
  typedef struct packed {
    logic       valid;
    logic       phase;
    logic [6:0] slot;
    logic [4:0] pass_index;
    logic       page;
    logic       first;
    logic       grid_end;
  } tag_t;

  localparam int DEPTH = 8;
  tag_t [DEPTH:0] tag;

  always_comb begin
    tag[0].valid = running;
    tag[0].phase = phase;
    tag[0].slot = slot;
    tag[0].pass_index = current_desc.pass_index;
    tag[0].page = current_desc.page;
    tag[0].first = first_symbol;
    tag[0].grid_end = current_desc.last_pass && slot == 7'd127;
  end

  always_ff @(posedge clk)
    for (int i = 1; i <= DEPTH; i++)
      tag[i] <= tag[i-1];

  // adder trees, combine, sum over the two halves, round and saturate
  logic [2:0][2:0][1:0][SUM_BITS-1:0] pair;
  logic [2:0][2:0][SUM_BITS-1:0] part;
  logic [2:0][SUM_BITS-1:0] half_re, half_im;
  logic [2:0][SUM_BITS-1:0] hold_re, hold_im;
  logic [2:0][SUM_BITS-1:0] sum_re, sum_im;
  logic [2:0][ROUND_BITS-1:0] round_re, round_im;
  logic [2:0][31:0] q;

  function automatic logic signed [15:0] saturate16(logic signed [ROUND_BITS-1:0] x);
    if (x > ROUND_BITS'(32767))
      return 16'sd32767;
    else if (x < -ROUND_BITS'(32768))
      return -16'sd32768;
    else
      return 16'(x);
  endfunction

  if (HALF == 4) begin : g_tree_a
    always_ff @(posedge clk)
      for (int u = 0; u < 3; u++)
        for (int k = 0; k < 3; k++) begin
          pair[u][k][0] <= SUM_BITS'(mult_p[u][0][k]) + SUM_BITS'(mult_p[u][1][k]);
          pair[u][k][1] <= SUM_BITS'(mult_p[u][2][k]) + SUM_BITS'(mult_p[u][3][k]);
          part[u][k] <= pair[u][k][0] + pair[u][k][1];
        end
  end else begin : g_tree_b
    always_ff @(posedge clk)
      for (int u = 0; u < 3; u++)
        for (int k = 0; k < 3; k++) begin
          pair[u][k][0] <= SUM_BITS'(mult_p[u][0][k]) + SUM_BITS'(mult_p[u][1][k]);
          part[u][k] <= pair[u][k][0];
        end
  end

  always_ff @(posedge clk)
    for (int u = 0; u < 3; u++) begin
      half_re[u] <= part[u][0] - part[u][2];
      half_im[u] <= part[u][0] + part[u][1];

      if (!tag[6].phase) begin
        hold_re[u] <= half_re[u];
        hold_im[u] <= half_im[u];
      end
      sum_re[u] <= hold_re[u] + half_re[u];
      sum_im[u] <= hold_im[u] + half_im[u];

      // round half up: add bit BS-1 to the shifted value
      round_re[u] <= ROUND_BITS'($signed(sum_re[u]) >>> BEAM_SHIFT) + ROUND_BITS'(sum_re[u][BEAM_SHIFT-1]);
      round_im[u] <= ROUND_BITS'($signed(sum_im[u]) >>> BEAM_SHIFT) + ROUND_BITS'(sum_im[u][BEAM_SHIFT-1]);

      q[u] <= {saturate16(round_re[u]), saturate16(round_im[u])};
    end

  // outputs
  always_ff @(posedge clk) begin
    beam_valid <= !rst && tag[8].valid && tag[8].phase;
    beam_cell <= ({9'd0, tag[8].pass_index} << 8) + ({9'd0, tag[8].pass_index} << 7)
                 + {6'd0, tag[8].slot, 1'b0} + {7'd0, tag[8].slot};
    beam_page <= tag[8].page;
    beam_first <= tag[8].first;
    beam_grid_end <= tag[8].valid && tag[8].phase && tag[8].grid_end;
  end

  assign beam_q = q;

endmodule
