// Size sketch of one slice's combiner for two antennas, with or without the
// adaptation's products in its free cycles. Not part of the build.
module slice_combiner #(
  parameter bit ADAPT_PRODUCTS = 1'b1
) (
  input  logic clk,

  input  logic               start,
  input  logic [1:0]         mode,
  input  logic [1:0][35:0]   weight,
  input  logic [1:0][23:0]   despread,
  input  logic [1:0][31:0]   pilot,
  input  logic signed [17:0] factor_i, factor_q,

  output logic signed [37:0] part_i, part_q,
  output logic signed [37:0] energy
);

  // operands: weights times despreads, or times pilot sums; the pilot's own
  // energy; the pilot or the weight times the job's factor
  logic signed [17:0] a_i [2], a_q [2], b_i [2], b_q [2];

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      if (!ADAPT_PRODUCTS || mode == 2'd0) begin
        a_i[k] <= $signed(weight[k][17:0]);
        a_q[k] <= -$signed(weight[k][35:18]);
        b_i[k] <= 18'($signed(despread[k][23:12]));
        b_q[k] <= 18'($signed(despread[k][11:0]));
      end else if (mode == 2'd1) begin
        a_i[k] <= $signed(weight[k][17:0]);
        a_q[k] <= -$signed(weight[k][35:18]);
        b_i[k] <= 18'($signed(pilot[k][31:16]));
        b_q[k] <= 18'($signed(pilot[k][15:0]));
      end else if (mode == 2'd2) begin
        a_i[k] <= 18'($signed(pilot[k][31:16]));
        a_q[k] <= -18'($signed(pilot[k][15:0]));
        b_i[k] <= 18'($signed(pilot[k][31:16]));
        b_q[k] <= 18'($signed(pilot[k][15:0]));
      end else begin
        a_i[k] <= factor_i;
        a_q[k] <= factor_q;
        b_i[k] <= mode[0] ? $signed(weight[k][17:0]) : 18'($signed(pilot[k][31:16]));
        b_q[k] <= mode[0] ? $signed(weight[k][35:18]) : 18'($signed(pilot[k][15:0]));
      end
    end

  // four real products an antenna, then the antenna sums and the pair
  logic signed [35:0] p_ii [2], p_qq [2], p_iq [2], p_qi [2];
  logic signed [36:0] s_i [2], s_q [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      p_ii[k] <= a_i[k] * b_i[k];
      p_qq[k] <= a_q[k] * b_q[k];
      p_iq[k] <= a_i[k] * b_q[k];
      p_qi[k] <= a_q[k] * b_i[k];
      s_i[k] <= 37'(p_ii[k]) - 37'(p_qq[k]);
      s_q[k] <= 37'(p_iq[k]) + 37'(p_qi[k]);
    end
    part_i <= 38'(s_i[0]) + 38'(s_i[1]);
    part_q <= 38'(s_q[0]) + 38'(s_q[1]);
    energy <= 38'(s_i[0]) + 38'(s_i[1]);
  end

endmodule
