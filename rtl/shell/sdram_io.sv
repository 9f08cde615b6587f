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

  // Command, address and mask leave through ODDRX1F with both halves equal,
  // which is the one way to be sure nextpnr uses the I/O-cell register. Reset
  // holds the idle command (CKE low, CS_n high, all masks set).
  localparam int COMMAND_BITS = 24;

  logic [COMMAND_BITS-1:0] command, command_pins;

  assign command = rst_sdram ? {5'b01111, 2'd0, 13'd0, 4'hF}
                             : {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr,
          sdram_dqm} = command_pins;

  for (genvar i = 0; i < COMMAND_BITS; i++) begin : g_command
    ODDRX1F command_out (
      .SCLK (clk_sdram),
      .RST  (1'b0),
      .D0   (command[i]),
      .D1   (command[i]),
      .Q    (command_pins[i])
    );
  end

  // data, released while in reset
  logic [31:0] dq_out_q, dq_in_q;
  logic        dq_drive_q;

  always_ff @(posedge clk_sdram) begin
    dq_drive_q <= dq_drive && !rst_sdram;
    dq_out_q <= dq_out;
    dq_in_q <= sdram_dq;
  end

  for (genvar i = 0; i < 32; i++) begin : g_dq
    assign sdram_dq[i] = dq_drive_q ? dq_out_q[i] : 1'bz;
  end

  assign dq_in = dq_in_q;

endmodule
