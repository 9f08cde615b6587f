// Steering weights of one engine. Register writes land in the shadow, and a copy
// moves the shadow into the live bank of one version parity, converting each
// weight to the triplet (c, c + d, d - c) of its conjugate, and into the detector
// copy. The crossbar reads the live bank directly, one weight every two or four
// cycles, so no table is held in flip-flops.
module xbar_steer
  import stps_pkg::*;
#(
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
  output logic [1:0]  bank_busy,

  // detector read, one cycle of latency
  input  logic [3:0]     weight_rd_beam,
  input  logic           weight_rd_parity,
  output logic [159:0]   weight_rd_data,

  // crossbar read, {parity, beam, antenna}, two cycles of latency
  input  logic [7:0]              live_rd_addr,
  output logic [TRIPLET_BITS-1:0] live_rd_data
);

  // shadow and live bank
  logic [6:0]  shadow_rd_addr;
  logic [19:0] shadow_qq;
  logic        live_we;
  logic [7:0]  live_wr_addr;
  logic [TRIPLET_BITS-1:0] live_wr_data;

  ebr_sdp #(.WIDTH(20), .ZEROED(1'b1)) shadow (
    .clk       (clk),
    .wr_enable (steer_we && !rst),
    .wr_addr   (9'({steer_beam, steer_antenna})),
    .wr_data   (steer_weight),
    .rd_addr   (9'(shadow_rd_addr)),
    .rd_data   (shadow_qq)
  );

  ebr_sdp #(.WIDTH(TRIPLET_BITS)) live (
    .clk       (clk),
    .wr_enable (live_we),
    .wr_addr   (9'(live_wr_addr)),
    .wr_data   (live_wr_data),
    .rd_addr   (9'(live_rd_addr)),
    .rd_data   (live_rd_data)
  );

  // copy, one weight per cycle
  logic       copying;
  logic       copy_bank;
  logic [7:0] copy_count;
  logic [6:0] read_count;
  logic [1:0] copy_valid;
  logic [1:0][6:0] copy_index;

  assign copy_busy = copying || copy_valid != 2'b00;

  always_comb
    for (int p = 0; p < 2; p++)
      bank_busy[p] = copy_busy && copy_bank == p[0] || copy_start && copy_parity == p[0];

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

  // The shadow is read a cycle ahead of the count and its word is registered
  // after the conversion, so that no path runs from one block RAM through the
  // adders into the other. The read counter rests at 0, which puts the first
  // word on the address in the cycle of copy_start, and the banks are written
  // in the same cycles as with a direct copy. That early read is safe because
  // the register block refuses shadow writes from the commit request on.
  always_ff @(posedge clk)
    if (rst)
      read_count <= '0;
    else if (copy_start)
      read_count <= 7'd1;
    else if (read_count != 7'd0)
      read_count <= read_count + 7'd1;

  assign shadow_rd_addr = read_count;

  always_ff @(posedge clk) begin
    copy_index[0] <= copy_count[6:0];
    copy_index[1] <= copy_index[0];
  end

  // conjugate triplet, c = re and d = -im
  logic signed [9:0]  weight_re, weight_im;
  logic signed [10:0] c_plus_d;
  logic signed [11:0] d_minus_c;
  logic [19:0]        copy_weight;

  assign weight_re = shadow_qq[9:0];
  assign weight_im = shadow_qq[19:10];
  assign c_plus_d = 11'(weight_re) - 11'(weight_im);
  assign d_minus_c = -12'(weight_im) - 12'(weight_re);

  always_ff @(posedge clk) begin
    live_wr_data <= {weight_re, c_plus_d, d_minus_c};
    copy_weight <= shadow_qq;
  end

  assign live_we = copy_valid[1];
  assign live_wr_addr = {copy_bank, copy_index[1]};

  // detector copy, one distributed RAM per antenna so that no row is gathered first
  logic [4:0] detector_rd_addr;

  always_ff @(posedge clk)
    detector_rd_addr <= {weight_rd_parity, weight_rd_beam};

  for (genvar a = 0; a < 8; a++) begin : g_detector
    (* ram_style = "distributed" *)
    logic [19:0] detector_bank [32];

    always_ff @(posedge clk)
      if (copy_valid[1] && copy_index[1][2:0] == 3'(a))
        detector_bank[{copy_bank, copy_index[1][6:3]}] <= copy_weight;

    assign weight_rd_data[20*a +: 20] = detector_bank[detector_rd_addr];
  end

endmodule
