// Power and grid accumulation of one engine. Beam outputs are sorted into two lanes
// by bank parity, so each lane owns eight of the sixteen banks of a page and never
// meets the other lane on an EBR. Each lane squares its output on two multipliers
// and adds the power into the index by read-modify-write, or writes it when the pass
// belongs to the first symbol of its grid. The detector reads the other page 16
// cells at a time through the same EBR ports.
module grid_accum
  import stps_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // beam outputs from the crossbar
  input  logic        beam_valid,
  input  logic [13:0] beam_cell,
  input  logic [2:0][31:0] beam_q,
  input  logic        beam_page,
  input  logic        beam_first,
  input  logic        beam_grid_end,

  // grid completion, one cycle after the last write of a grid
  output logic        grid_done,
  output logic        grid_done_page,

  // detector read, two cycles of latency
  input  logic        grid_rd_valid,
  input  logic        grid_rd_page,
  input  logic [8:0]  grid_rd_addr,
  input  logic        grid_rd_clear,
  output logic [15:0][31:0] grid_rd_data
);

  localparam int CELLS = 8192;
  localparam int BANKS = 16;

  typedef struct packed {
    logic        valid;
    logic [12:0] index;
    logic        page;
    logic        first;
  } update_t;

  // lane sort, unit 2 one cycle behind units 0 and 1
  update_t [2:0] unit_update;
  update_t     held;
  logic [31:0] held_q;
  logic        held_end;
  logic        held_end_page;

  always_comb
    for (int u = 0; u < 3; u++) begin
      logic [13:0] index;
      index = beam_cell + 14'(u);
      unit_update[u].valid = beam_valid && index < 14'(CELLS);
      unit_update[u].index = index[12:0];
      unit_update[u].page = beam_page;
      unit_update[u].first = beam_first;
    end

  always_ff @(posedge clk) begin
    held <= unit_update[2];
    held_q <= beam_q[2];
    held_end <= beam_valid && beam_grid_end;
    held_end_page <= beam_page;
    if (rst) begin
      held.valid <= 1'b0;
      held_end <= 1'b0;
    end
  end

  // L0, units 0 and 1 hold adjacent cells, so exactly one of them has parity l
  update_t [1:0]    lane;
  logic [1:0][31:0] lane_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      if (held.valid && held.index[0] == l[0]) begin
        lane[l] <= held;
        lane_q[l] <= held_q;
      end else if (unit_update[0].index[0] == l[0]) begin
        lane[l] <= unit_update[0];
        lane_q[l] <= beam_q[0];
      end else begin
        lane[l] <= unit_update[1];
        lane_q[l] <= beam_q[1];
      end
    if (rst) begin
      lane[0].valid <= 1'b0;
      lane[1].valid <= 1'b0;
    end
  end

  // power, two multipliers per lane
  logic [1:0][1:0][35:0] square;

  for (genvar l = 0; l < 2; l++) begin : g_power
    for (genvar c = 0; c < 2; c++) begin : g_component
      xbar_mult mult (
        .clk(clk),
        .a(18'(signed'(lane_q[l][16*c +: 16]))),
        .b(18'(signed'(lane_q[l][16*c +: 16]))),
        .p(square[l][c])
      );
    end
  end

  // tags, stage[l][i] belongs to lane stage Li and writes land at the end of L5
  localparam int WRITE_STAGE = 5;
  update_t [1:0][WRITE_STAGE:0] stage;
  logic [WRITE_STAGE:0] end_stage;
  logic [WRITE_STAGE:0] end_page;

  always_comb begin
    stage[0][0] = lane[0];
    stage[1][0] = lane[1];
  end

  always_ff @(posedge clk) begin
    end_stage[0] <= held_end;
    end_page[0] <= held_end_page;
    for (int i = 1; i <= WRITE_STAGE; i++) begin
      stage[0][i] <= stage[0][i-1];
      stage[1][i] <= stage[1][i-1];
      end_stage[i] <= end_stage[i-1];
      end_page[i] <= end_page[i-1];
    end
    if (rst)
      for (int i = 0; i <= WRITE_STAGE; i++) begin
        if (i > 0) begin
          stage[0][i].valid <= 1'b0;
          stage[1][i].valid <= 1'b0;
        end
        end_stage[i] <= 1'b0;
      end
  end

  // EBR ports, one read and one write address per page and lane
  logic [1:0][1:0][8:0]  read_addr;
  logic [1:0][1:0][8:0]  write_addr;
  logic [1:0][1:0][31:0] write_data;
  logic [1:0][BANKS-1:0] write_enable;
  logic [1:0][BANKS-1:0][31:0] bank_qq;

  always_comb
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 2; l++)
        read_addr[p][l] = lane[l].valid && lane[l].page == p[0] ? lane[l].index[12:4] : grid_rd_addr;

  for (genvar p = 0; p < 2; p++) begin : g_page
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      ebr_sdp #(.WIDTH(32)) memory (
        .clk       (clk),
        .wr_enable (write_enable[p][b]),
        .wr_addr   (write_addr[p][b % 2]),
        .wr_data   (write_data[p][b % 2]),
        .rd_addr   (read_addr[p][b % 2]),
        .rd_data   (bank_qq[p][b])
      );
    end
  end

  // L2: power, and the lane's bank
  logic [1:0][27:0] power;
  logic [1:0][31:0] old_value;

  // The bank select of L2 is taken from L1 into four copies per lane, one per
  // byte of the old value, to keep each copy's 8:1 multiplexers together.
  logic [1:0][3:0][3:0] old_select;

  for (genvar l = 0; l < 2; l++) begin : g_old_select
    for (genvar k = 0; k < 4; k++) begin : g_byte
      (* keep *)
      always_ff @(posedge clk)
        old_select[l][k] <= {stage[l][1].page, stage[l][1].index[3:1]};
    end
  end

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++) begin
      power[l] <= 28'((square[l][0][31:0] + square[l][1][31:0]) >> POWER_SHIFT);
      for (int k = 0; k < 4; k++)
        old_value[l][8*k +: 8] <= bank_qq[old_select[l][k][3]][{old_select[l][k][2:0], l[0]}][8*k +: 8];
    end

  // L3: add, the first symbol of a grid writes instead
  logic [1:0][32:0] new_value;

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      new_value[l] <= (stage[l][3].first ? 33'd0 : 33'(old_value[l])) + 33'(power[l]);

  // L4: saturate and steer to the pages, a clear takes the write port of its page
  logic clear_valid;

  assign clear_valid = grid_rd_valid && grid_rd_clear;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        logic on_page;
        on_page = stage[l][4].valid && stage[l][4].page == p[0];
        write_addr[p][l] <= on_page ? stage[l][4].index[12:4] : grid_rd_addr;
        write_data[p][l] <= !on_page ? 32'd0 : new_value[l][32] ? 32'hFFFF_FFFF : new_value[l][31:0];
      end
      for (int b = 0; b < BANKS; b++)
        write_enable[p][b] <= !rst && ((stage[b % 2][4].valid && stage[b % 2][4].page == p[0]
                                        && stage[b % 2][4].index[3:0] == 4'(b))
                                       || (clear_valid && grid_rd_page == p[0]));
    end

  // grid completion
  always_ff @(posedge clk) begin
    grid_done <= !rst && end_stage[WRITE_STAGE];
    grid_done_page <= end_page[WRITE_STAGE];
  end

  // detector data, with one copy of the page select per bank
  logic             read_page;
  logic [BANKS-1:0] bank_page;

  always_ff @(posedge clk)
    read_page <= grid_rd_page;

  for (genvar b = 0; b < BANKS; b++) begin : g_page_select
    (* keep *)
    always_ff @(posedge clk)
      bank_page[b] <= read_page;
  end

  always_comb
    for (int b = 0; b < BANKS; b++)
      grid_rd_data[b] = bank_qq[bank_page[b]][b];

endmodule
