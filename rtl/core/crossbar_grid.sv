// Back half of a search engine: steering store, beam crossbar, power and grid pages
module crossbar_grid
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A
) (
  input  logic        clk,
  input  logic        rst,

  // pass hand-off and despread store read
  input  logic        pass_valid,
  input  logic        pass_half,
  input  pass_desc_t  pass_desc,
  output logic        store_rd_enable,
  output logic        store_rd_half,
  output logic [15:0][4:0]  store_rd_addr,
  input  logic [15:0][25:0] store_rd_data,

  // steering shadow write
  input  logic        steer_we,
  input  logic [3:0]  steer_beam,
  input  logic [2:0]  steer_antenna,
  input  logic [19:0] steer_weight,

  // commit copy from the engine sequencer
  input  logic        steer_copy,
  input  logic        steer_copy_parity,
  output logic        steer_copy_busy,

  // detector weight read
  input  logic [3:0]   weight_rd_beam,
  input  logic         weight_rd_parity,
  output logic [159:0] weight_rd_data,

  // grid completion
  output logic        grid_done,
  output logic        grid_done_page,

  // detector grid read, one cell per cycle
  input  logic        grid_rd_valid,
  input  logic        grid_rd_page,
  input  logic [12:0] grid_rd_cell,
  input  logic        grid_rd_clear,
  output logic [31:0] grid_rd_data
);

  logic [7:0]  live_rd_addr;
  logic [32:0] live_rd_data;
  logic [1:0]  bank_busy;

  logic        pair_valid;
  logic [10:0] pair_delay;
  logic [3:0]  pair_beam;
  logic [1:0][31:0] pair_q;
  logic        pair_page, pair_first, pair_grid_end;
  logic        copy_valid, copy_page;
  logic [10:0] copy_delay;
  logic [3:0]  copy_beam;

  xbar_steer steer (
    .clk, .rst,
    .steer_we, .steer_beam, .steer_antenna, .steer_weight,
    .copy_start(steer_copy),
    .copy_parity(steer_copy_parity),
    .copy_busy(steer_copy_busy),
    .bank_busy,
    .weight_rd_beam, .weight_rd_parity, .weight_rd_data,
    .live_rd_addr, .live_rd_data
  );

  xbar_beams #(.VARIANT(VARIANT)) beams (
    .clk, .rst,
    .pass_valid, .pass_half, .pass_desc,
    .store_rd_enable, .store_rd_half, .store_rd_addr, .store_rd_data,
    .live_rd_addr, .live_rd_data, .bank_busy,
    .pair_valid, .pair_delay, .pair_beam, .pair_q, .pair_page, .pair_first, .pair_grid_end,
    .copy_valid, .copy_delay, .copy_beam, .copy_page
  );

  grid_accum #(.VARIANT(VARIANT)) grid (
    .clk, .rst,
    .pair_valid, .pair_delay, .pair_beam, .pair_q, .pair_page, .pair_first, .pair_grid_end,
    .copy_valid, .copy_delay, .copy_beam, .copy_page,
    .grid_done, .grid_done_page,
    .grid_rd_valid, .grid_rd_page, .grid_rd_cell, .grid_rd_clear, .grid_rd_data
  );

endmodule
