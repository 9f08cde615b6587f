// Crossbar and steering store without the grid, for out-of-context timing
module xbar_only
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int NA = antennas_per_engine(VARIANT),
  localparam int TRIPLET_BITS = 33
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        dv_valid,
  input  logic [4:0]  dv_lane,
  input  logic [SLOTS*32-1:0] dv_value,
  input  pass_desc_t  dv_pass,
  input  logic        steer_we,
  input  logic [3:0]  steer_beam,
  input  logic [2:0]  steer_antenna,
  input  logic [19:0] steer_weight,
  input  logic        steer_copy,
  input  logic        steer_copy_parity,
  output logic        steer_copy_busy,
  input  logic [3:0]   weight_rd_beam,
  input  logic         weight_rd_parity,
  output logic [159:0] weight_rd_data,
  output logic        beam_valid,
  output logic [13:0] beam_cell,
  output logic [2:0][31:0] beam_q,
  output logic        beam_page,
  output logic        beam_first,
  output logic        beam_grid_end
);

  logic ring_request, ring_request_parity;
  logic ring_valid, ring_parity, ring_advance_next;
  logic [2:0][NA*TRIPLET_BITS-1:0] ring_word;

  xbar_steer #(.VARIANT(VARIANT)) steer (
    .clk, .rst,
    .steer_we, .steer_beam, .steer_antenna, .steer_weight,
    .copy_start(steer_copy), .copy_parity(steer_copy_parity), .copy_busy(steer_copy_busy),
    .weight_rd_beam, .weight_rd_parity, .weight_rd_data,
    .ring_request, .ring_request_parity, .ring_valid, .ring_parity, .ring_advance_next, .ring_word
  );

  xbar_beams #(.VARIANT(VARIANT)) beams (
    .clk, .rst,
    .dv_valid, .dv_lane, .dv_value, .dv_pass,
    .ring_request, .ring_request_parity, .ring_valid, .ring_parity, .ring_advance_next, .ring_word,
    .beam_valid, .beam_cell, .beam_q, .beam_page, .beam_first, .beam_grid_end
  );

endmodule
