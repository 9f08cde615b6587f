// SDRAM pins through I/O-cell registers, clock through ODDRX1F
module sdram_io (
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  input  logic        clk_sdram_pin,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_drive,
  output logic [31:0] dq_in,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // clock, high in the first half of every clk_sdram_pin period
  ODDRX1F clock_out (
    .SCLK (clk_sdram_pin),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // command and address, idle while in reset
  (* syn_useioff *) logic        cke_q, cs_n_q, ras_n_q, cas_n_q, we_n_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] addr_q;
  (* syn_useioff *) logic [3:0]  dqm_q;
  (* syn_useioff *) logic [31:0] dq_out_q, dq_in_q;
  (* syn_useioff *) logic [31:0] dq_tristate_q;

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      cke_q <= 1'b0;
      cs_n_q <= 1'b1;
      ras_n_q <= 1'b1;
      cas_n_q <= 1'b1;
      we_n_q <= 1'b1;
      dqm_q <= '1;
      dq_tristate_q <= '1;
    end else begin
      cke_q <= cke;
      cs_n_q <= cs_n;
      ras_n_q <= ras_n;
      cas_n_q <= cas_n;
      we_n_q <= we_n;
      dqm_q <= dqm;
      dq_tristate_q <= {32{!dq_drive}};
    end
    ba_q <= ba;
    addr_q <= addr;
    dq_out_q <= dq_out;
  end

  assign sdram_cke = cke_q;
  assign sdram_cs_n = cs_n_q;
  assign sdram_ras_n = ras_n_q;
  assign sdram_cas_n = cas_n_q;
  assign sdram_we_n = we_n_q;
  assign sdram_ba = ba_q;
  assign sdram_addr = addr_q;
  assign sdram_dqm = dqm_q;

  // data
  logic [31:0] dq_pad;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    BB dq_buffer (
      .I (dq_out_q[i]),
      .T (dq_tristate_q[i]),
      .O (dq_pad[i]),
      .B (sdram_dq[i])
    );
  end

  always_ff @(posedge clk_sdram)
    dq_in_q <= dq_pad;

  assign dq_in = dq_in_q;

endmodule
