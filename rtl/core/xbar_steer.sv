// Steering weights of one engine: the shadow table written by the registers, two
// banks selected by table version parity, and the ring that feeds the crossbar.
// A copy moves the shadow into one bank, and a reload fills the ring from a bank in
// the (c, c + d, d - c) form of the conjugated weight. The ring turns by three
// beams per crossbar slot, so units 0 to 2 always find their beams at positions 0 to 2.
module xbar_steer
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int NA = antennas_per_engine(VARIANT),
  localparam int NB = beams(VARIANT),
  localparam int TRIPLET_BITS = 33
) (
  input  logic        clk,
  input  logic        rst,

  // shadow write from the register block
  input  logic        steer_we,
  input  logic [3:0]  steer_beam,
  input  logic [2:0]  steer_antenna,
  input  logic [19:0] steer_weight,

  // copy of the shadow into a bank at a commit
  input  logic        copy_start,
  input  logic        copy_parity,
  output logic        copy_busy,

  // detector read, one cycle of latency
  input  logic [3:0]     weight_rd_beam,
  input  logic           weight_rd_parity,
  output logic [159:0]   weight_rd_data,

  // ring
  input  logic        ring_request,
  input  logic        ring_request_parity,
  output logic        ring_valid,
  output logic        ring_parity,
  input  logic        ring_advance_next,
  output logic [2:0][NA*TRIPLET_BITS-1:0] ring_word
);

  localparam int RELOAD_WORDS = NA * NB;
  localparam int BEAM_BITS_W = $clog2(NB);
  localparam int ANT_BITS = $clog2(NA);

  // shadow and banks
  (* ram_style = "distributed" *)
  logic [159:0] detector_bank [32];

  logic [6:0]  shadow_rd_addr;
  logic [19:0] shadow_qq;
  logic [7:0]  bank_rd_addr;
  logic [19:0] bank_qq;
  logic        bank_we;
  logic [7:0]  bank_wr_addr;
  logic [19:0] bank_wr_data;

  ebr_sdp #(.WIDTH(20)) shadow (
    .clk       (clk),
    .wr_enable (steer_we && !rst),
    .wr_addr   (9'({steer_beam, steer_antenna})),
    .wr_data   (steer_weight),
    .rd_addr   (9'(shadow_rd_addr)),
    .rd_data   (shadow_qq)
  );

  ebr_sdp #(.WIDTH(20)) bank (
    .clk       (clk),
    .wr_enable (bank_we),
    .wr_addr   (9'(bank_wr_addr)),
    .wr_data   (bank_wr_data),
    .rd_addr   (9'(bank_rd_addr)),
    .rd_data   (bank_qq)
  );

  // copy
  logic       copying;
  logic       copy_bank;
  logic [7:0] copy_count;
  logic [1:0] copy_valid;
  logic [1:0][6:0] copy_index;
  logic [159:0] copy_beam;

  assign copy_busy = copying || copy_valid != 2'b00;

  always_ff @(posedge clk)
    if (rst) begin
      copying <= 1'b0;
      copy_count <= '0;
      copy_valid <= '0;
    end else begin
      if (copy_start) begin
        copying <= 1'b1;
        copy_bank <= copy_parity;
        copy_count <= '0;
      end else if (copying) begin
        copy_count <= copy_count + 8'd1;
        if (copy_count == 8'd127)
          copying <= 1'b0;
      end
      copy_valid <= {copy_valid[0], copying};
    end

  assign shadow_rd_addr = copy_count[6:0];

  always_ff @(posedge clk) begin
    copy_index[0] <= copy_count[6:0];
    copy_index[1] <= copy_index[0];
  end

  // a shadow word arrives two cycles after its address, one weight per cycle
  assign bank_we = copy_valid[1];
  assign bank_wr_addr = {copy_bank, copy_index[1]};
  assign bank_wr_data = shadow_qq;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++)
      if (copy_valid[1] && copy_index[1][2:0] == 3'(a))
        copy_beam[20*a +: 20] <= shadow_qq;
  end

  // the detector copy is written one cycle after its eighth weight
  logic       detector_we;
  logic [4:0] detector_wr_addr;

  always_ff @(posedge clk) begin
    detector_we <= copy_valid[1] && copy_index[1][2:0] == 3'd7;
    detector_wr_addr <= {copy_bank, copy_index[1][6:3]};
  end

  always_ff @(posedge clk) begin
    if (detector_we)
      detector_bank[detector_wr_addr] <= copy_beam;
    weight_rd_data <= detector_bank[{weight_rd_parity, weight_rd_beam}];
  end

  // reload
  logic       reloading;
  logic       reload_parity;
  logic [7:0] reload_count;
  logic [BEAM_BITS_W-1:0] reload_beam;
  logic [ANT_BITS-1:0]    reload_antenna;
  logic [1:0] reload_valid;
  logic [1:0] reload_last;
  logic [1:0][ANT_BITS-1:0] stage_antenna;
  logic       insert_now;
  logic       insert;
  logic       reload_done;
  logic [NA*20-1:0] reload_stage;
  logic [NA*TRIPLET_BITS-1:0] insert_word, insert_q;

  // A copy and a reload use different EBR ports and run side by side unless
  // they meet on one bank. A copy into the bank being reloaded flushes the
  // reload, and a copy into the loaded bank invalidates the ring, so the ring
  // never holds a mix of two tables.
  logic reload_busy, copy_hits_reload, copy_hits_ring, reload_blocked;

  assign reload_busy = reloading || reload_valid != 2'b00 || insert || reload_done;
  assign copy_hits_reload = copy_start && reload_busy && reload_parity == copy_parity;
  assign copy_hits_ring = copy_start && !reload_busy && ring_parity == copy_parity;
  assign reload_blocked = (copy_busy && copy_bank == ring_request_parity)
                          || (copy_start && copy_parity == ring_request_parity);

  always_ff @(posedge clk)
    if (rst) begin
      reloading <= 1'b0;
      reload_valid <= '0;
      reload_last <= '0;
      insert <= 1'b0;
      reload_done <= 1'b0;
      ring_valid <= 1'b0;
      ring_parity <= 1'b0;
    end else if (copy_hits_reload) begin
      reloading <= 1'b0;
      reload_valid <= '0;
      reload_last <= '0;
      insert <= 1'b0;
      reload_done <= 1'b0;
      ring_valid <= 1'b0;
    end else begin
      if (!reload_busy && ring_request && !reload_blocked
          && !(ring_valid && ring_parity == ring_request_parity)) begin
        reloading <= 1'b1;
        ring_valid <= 1'b0;
        reload_parity <= ring_request_parity;
        reload_count <= '0;
        reload_beam <= '0;
        reload_antenna <= '0;
      end else if (reloading) begin
        reload_count <= reload_count + 8'd1;
        reload_antenna <= reload_antenna + 1'b1;
        if (reload_antenna == ANT_BITS'(NA - 1))
          reload_beam <= reload_beam + BEAM_BITS_W'(3);
        if (reload_count == 8'(RELOAD_WORDS - 1))
          reloading <= 1'b0;
      end
      reload_valid <= {reload_valid[0], reloading};
      reload_last <= {reload_last[0], reloading && reload_count == 8'(RELOAD_WORDS - 1)};
      insert <= insert_now;
      reload_done <= reload_last[1];
      if (reload_done) begin
        ring_valid <= 1'b1;
        ring_parity <= reload_parity;
      end
      if (copy_hits_ring)
        ring_valid <= 1'b0;
    end

  // beams are read in the order 3j mod NB so that each lands at its home position
  assign bank_rd_addr = {reload_parity, 4'(reload_beam), 3'(reload_antenna)};

  always_ff @(posedge clk) begin
    stage_antenna[0] <= reload_antenna;
    stage_antenna[1] <= stage_antenna[0];
    for (int a = 0; a < NA; a++)
      if (reload_valid[1] && stage_antenna[1] == ANT_BITS'(a))
        reload_stage[20*a +: 20] <= bank_qq;
  end

  assign insert_now = reload_valid[1] && stage_antenna[1] == ANT_BITS'(NA - 1);

  // triplets of the conjugated weight, c = re and d = -im
  always_comb
    for (int a = 0; a < NA; a++) begin
      logic signed [9:0] re, im;
      logic signed [10:0] c_plus_d;
      logic signed [11:0] d_minus_c;
      if (a == NA - 1) begin
        re = bank_qq[9:0];
        im = bank_qq[19:10];
      end else begin
        re = reload_stage[20*a +: 10];
        im = reload_stage[20*a + 10 +: 10];
      end
      c_plus_d = 11'(re) - 11'(im);
      d_minus_c = -12'(im) - 12'(re);
      insert_word[TRIPLET_BITS*a +: TRIPLET_BITS] = {re, c_plus_d, d_minus_c};
    end

  always_ff @(posedge clk)
    if (insert_now)
      insert_q <= insert_word;

  // ring, position p takes position p + 3 on every step
  logic [NB-1:0][NA*TRIPLET_BITS-1:0] ring;

  // Each position has its own copy of the step enable, because one register
  // driving the clock enables of the whole ring does not reach 120 MHz.
  logic [NB-1:0] ring_step;
  logic insert_next;

  assign insert_next = !rst && !copy_hits_reload && insert_now;

  for (genvar p = 0; p < NB; p++) begin : g_step
    (* keep *)
    always_ff @(posedge clk)
      ring_step[p] <= ring_advance_next || insert_next;
  end

  always_ff @(posedge clk)
    for (int p = 0; p < NB; p++)
      if (ring_step[p])
        ring[p] <= p == NB - 3 && insert ? insert_q : ring[(p + 3) % NB];

  assign ring_word[0] = ring[0];
  assign ring_word[1] = ring[1];
  assign ring_word[2] = ring[2];

endmodule
