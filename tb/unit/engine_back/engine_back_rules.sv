// Grid and hand-off rules of the engine back half, bound into the design.
// Bind them from any testbench with the two bind lines at the end of this file.

// Every grid update reads its cell at the end of lane stage L0 and writes it at
// the end of L5. The checker keeps the set of cells in that window per page.
module grid_rules (
  input logic        clk,
  input logic        rst,
  input logic [1:0]  read_valid,
  input logic [1:0]  read_page,
  input logic [12:0] read_index [2],
  input logic [1:0]  write_valid,
  input logic [1:0]  write_page,
  input logic [12:0] write_index [2],
  input logic        detector_valid,
  input logic        detector_page,
  input logic [8:0]  detector_addr,
  input logic        detector_clear
);

  bit in_flight [2][8192];
  int in_flight_count [2];
  int unsigned violations;
  logic [1:0] clear_pending;
  logic       clear_page;

  initial violations = 0;

  task automatic violation(string text);
    violations++;
    $error("grid rule: %s", text);
  endtask

  always @(posedge clk)
    if (rst) begin
      foreach (in_flight[p, c])
        in_flight[p][c] = 1'b0;
      in_flight_count = '{0, 0};
      clear_pending <= '0;
    end else begin
      // two updates on one EBR in one cycle
      if (read_valid == 2'b11 && read_page[0] == read_page[1]
          && read_index[0][3:0] == read_index[1][3:0])
        violation($sformatf("two updates on bank %0d of page %0d in one cycle",
                            read_index[0][3:0], read_page[0]));

      // lane l owns the banks of parity l
      for (int l = 0; l < 2; l++)
        if (read_valid[l] && read_index[l][0] != l[0])
          violation($sformatf("lane %0d carries cell %0d of the other bank parity",
                              l, read_index[l]));

      // R8, no cell read again while its previous update is in the pipeline
      for (int l = 0; l < 2; l++)
        if (read_valid[l] && in_flight[read_page[l]][read_index[l]])
          violation($sformatf("cell %0d of page %0d read while its update is in flight",
                              read_index[l], read_page[l]));

      // the detector never shares a page with the updates
      if (detector_valid && (in_flight_count[detector_page] != 0
                             || (read_valid[0] && read_page[0] == detector_page)
                             || (read_valid[1] && read_page[1] == detector_page)))
        violation($sformatf("detector access to page %0d while it is being updated",
                            detector_page));
      for (int l = 0; l < 2; l++)
        if (write_valid[l] && clear_pending[0] && write_page[l] == clear_page)
          violation($sformatf("clear and update on page %0d in one cycle", clear_page));
      clear_pending <= {clear_pending[0], detector_valid && detector_clear};
      if (detector_valid && detector_clear)
        clear_page <= detector_page;

      for (int l = 0; l < 2; l++)
        if (write_valid[l]) begin
          in_flight[write_page[l]][write_index[l]] = 1'b0;
          in_flight_count[write_page[l]]--;
        end
      for (int l = 0; l < 2; l++)
        if (read_valid[l]) begin
          in_flight[read_page[l]][read_index[l]] = 1'b1;
          in_flight_count[read_page[l]]++;
        end
    end

endmodule

// A hand-off must never land in a half that still waits for the crossbar.
module xbar_rules (
  input logic       clk,
  input logic       rst,
  input logic       dv_valid,
  input logic [4:0] dv_lane,
  input logic       write_half,
  input logic [1:0] full
);

  int unsigned violations;

  initial violations = 0;

  always_ff @(posedge clk)
    if (!rst && dv_valid && full[write_half]) begin
      violations++;
      $error("xbar rule: hand-off lane %0d into full half %0d", dv_lane, write_half);
    end

endmodule

bind grid_accum grid_rules grid_rules (
  .clk, .rst,
  .read_valid({lane[1].valid, lane[0].valid}),
  .read_page({lane[1].page, lane[0].page}),
  .read_index('{lane[0].index, lane[1].index}),
  .write_valid({stage[1][5].valid, stage[0][5].valid}),
  .write_page({stage[1][5].page, stage[0][5].page}),
  .write_index('{stage[0][5].index, stage[1][5].index}),
  .detector_valid(grid_rd_valid),
  .detector_page(grid_rd_page),
  .detector_addr(grid_rd_addr),
  .detector_clear(grid_rd_clear)
);

bind xbar_beams xbar_rules xbar_rules (
  .clk, .rst, .dv_valid, .dv_lane, .write_half, .full
);
