// Power and grid accumulation of one engine. The crossbar delivers cells (d, b)
// and (d + 1, b) of an even delay together. A page is split by the parity of
// the delay into two halves, each a 4,096-word RAM whose blocks hold four bits
// of every word, so the two cells of a pair sit at one address, one in each
// half, and each half takes exactly one update per cycle. Each lane squares
// its output on two multipliers and adds the power into its cell by
// read-modify-write, or writes it in the first symbol of a grid. The detector
// reads the other page one cell per cycle through the same ports.
module grid_accum
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A
) (
  input  logic        clk,
  input  logic        rst,

  // beam outputs from the crossbar
  input  logic        pair_valid,
  input  logic [10:0] pair_delay,
  input  logic [3:0]  pair_beam,
  input  logic [1:0][31:0] pair_q,
  input  logic        pair_page,
  input  logic        pair_first,
  input  logic        pair_grid_end,

  // the crossbar's copy of the pair's place, for the read address only
  input  logic        copy_valid,
  input  logic [10:0] copy_delay,
  input  logic [3:0]  copy_beam,
  input  logic        copy_page,

  // grid completion, one cycle after the last write of a grid
  output logic        grid_done,
  output logic        grid_done_page,

  // detector read, GRID_RD_LATENCY cycles
  input  logic        grid_rd_valid,
  input  logic        grid_rd_page,
  input  logic [12:0] grid_rd_cell,
  input  logic        grid_rd_clear,
  output logic [31:0] grid_rd_data
);

  // cell (d, b) is at address {d >> 1, b} of half d mod 2
  function automatic logic [11:0] cell_address(logic [10:0] delay, logic [3:0] beam);
    if (VARIANT == VARIANT_B)
      return {delay[9:1], beam[2:0]};
    return {delay[8:1], beam};
  endfunction

  typedef struct packed {
    logic       valid;
    logic       page;
    logic       first;
    logic [11:0] address;
  } update_t;

  // L0 is the crossbar's output register
  update_t [5:0] stage;
  logic [5:0] end_stage;
  logic [5:0] end_page;

  always_comb begin
    stage[0].valid = pair_valid;
    stage[0].page = pair_page;
    stage[0].first = pair_first;
    stage[0].address = cell_address(pair_delay, pair_beam);
    end_stage[0] = pair_grid_end;
    end_page[0] = pair_page;
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 6; i++) begin
      stage[i] <= stage[i-1];
      end_stage[i] <= end_stage[i-1];
      end_page[i] <= end_page[i-1];
    end
    if (rst)
      for (int i = 1; i < 6; i++) begin
        stage[i].valid <= 1'b0;
        end_stage[i] <= 1'b0;
      end
  end

  // power, two multipliers per lane
  logic [1:0][1:0][35:0] square;

  for (genvar l = 0; l < 2; l++) begin : g_power
    for (genvar c = 0; c < 2; c++) begin : g_component
      xbar_mult mult (
        .clk(clk),
        .a(18'(signed'(pair_q[l][16*c +: 16]))),
        .b(18'(signed'(pair_q[l][16*c +: 16]))),
        .p(square[l][c])
      );
    end
  end

  // The detector's request comes from the middle of the die, so it is
  // registered on arrival, and its address goes to the EBRs in the next cycle.
  logic        request_valid, request_page, request_clear;
  logic [12:0] request_cell;

  always_ff @(posedge clk) begin
    request_valid <= !rst && grid_rd_valid;
    request_page <= grid_rd_page;
    request_cell <= grid_rd_cell;
    request_clear <= grid_rd_clear;
  end

  logic        request_half;
  logic [11:0] request_address;

  assign request_half = VARIANT == VARIANT_B ? request_cell[3] : request_cell[4];
  assign request_address = VARIANT == VARIANT_B ? {request_cell[12:4], request_cell[2:0]}
                                                : {request_cell[12:5], request_cell[3:0]};

  logic        detector_valid, detector_page, detector_clear, detector_half;
  logic [11:0] detector_address;

  always_ff @(posedge clk) begin
    detector_valid <= !rst && request_valid;
    detector_page <= request_page;
    detector_clear <= request_clear;
    detector_half <= request_half;
    detector_address <= request_address;
  end

  // EBR ports, one read and one write address per page
  logic [1:0][11:0]      read_addr;
  logic [1:0][11:0]      write_addr;
  logic [1:0][1:0][31:0] write_data;
  logic [1:0][1:0]       write_enable;
  logic [1:0][1:0][31:0] half_q;

  always_comb
    for (int p = 0; p < 2; p++)
      read_addr[p] = copy_valid && copy_page == p[0] ? cell_address(copy_delay, copy_beam)
                                                     : request_address;

  for (genvar p = 0; p < 2; p++) begin : g_page
    for (genvar h = 0; h < 2; h++) begin : g_half
      ebr_sdp_4k #(.WIDTH(32)) memory (
        .clk       (clk),
        .wr_enable (write_enable[p][h]),
        .wr_addr   (write_addr[p]),
        .wr_data   (write_data[p][h]),
        .rd_addr   (read_addr[p]),
        .rd_data   (half_q[p][h])
      );
    end
  end

  // L2: power, and the old value of the lane's cell from the page in use
  logic [1:0][27:0] power;
  logic [1:0][31:0] old_value;
  logic             old_page;

  always_ff @(posedge clk) begin
    old_page <= stage[1].page;
    for (int l = 0; l < 2; l++)
      old_value[l] <= half_q[old_page][l];
  end

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      power[l] <= 28'((square[l][0][31:0] + square[l][1][31:0]) >> POWER_SHIFT);

  // L3: add, the first symbol of a grid writes instead
  logic [1:0][32:0] new_value;

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      new_value[l] <= (stage[3].first ? 33'd0 : 33'(old_value[l])) + 33'(power[l]);

  // L4: saturate and steer to the pages; a clear, two cycles after its read,
  // takes the write port of its page
  logic clear_now;

  assign clear_now = detector_valid && detector_clear;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      logic on_page;
      on_page = stage[4].valid && stage[4].page == p[0];
      write_addr[p] <= on_page ? stage[4].address : detector_address;
      for (int h = 0; h < 2; h++) begin
        write_data[p][h] <= !on_page ? 32'd0 : new_value[h][32] ? 32'hFFFF_FFFF : new_value[h][31:0];
        write_enable[p][h] <= !rst && (on_page || clear_now && detector_page == p[0]
                                                   && detector_half == h[0]);
      end
    end

  // grid completion
  always_ff @(posedge clk) begin
    grid_done <= !rst && end_stage[5];
    grid_done_page <= end_page[5];
  end

  // detector data, the half and then the page
  logic       read_half;
  logic [1:0] read_page;
  logic [1:0][31:0] page_data;

  always_ff @(posedge clk) begin
    read_half <= detector_half;
    read_page <= {read_page[0], detector_page};
    for (int p = 0; p < 2; p++)
      page_data[p] <= half_q[p][read_half];
    grid_rd_data <= page_data[read_page[1]];
  end

endmodule
