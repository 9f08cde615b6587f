// Simulation checker of the grid banking rules, bound into every grid_accum
`ifndef SYNTHESIS

// Every grid update reads its cell at the end of lane stage L0 and writes it at
// the end of L5. The checker keeps the set of cells in that window per page.
module grid_bank_check (
  input logic        clk,
  input logic        rst,
  input logic [1:0]  read_valid,
  input logic [1:0]  read_page,
  input logic [1:0][12:0] read_index,
  input logic [1:0]  write_valid,
  input logic [1:0]  write_page,
  input logic [1:0][12:0] write_index,
  input logic        detector_valid,
  input logic        detector_page,
  input logic        detector_clear
);

  logic [8191:0] in_flight [2];
  int in_flight_count [2];
  int unsigned violations;
  logic       clear_pending;
  logic       clear_page;

  initial violations = 0;

  function automatic void violation(string text);
    violations++;
    $error("grid rule: %s", text);
  endfunction

  // rules
  always @(posedge clk)
    if (!rst) begin
      if (read_valid == 2'b11 && read_page[0] == read_page[1]
          && read_index[0][3:0] == read_index[1][3:0])
        violation($sformatf("two updates on bank %0d of page %0d in one cycle",
                            read_index[0][3:0], read_page[0]));

      for (int l = 0; l < 2; l++)
        if (read_valid[l] && read_index[l][0] != l[0])
          violation($sformatf("lane %0d carries cell %0d of the other bank parity",
                              l, read_index[l]));

      // R8, no cell read again while its previous update is in flight
      for (int l = 0; l < 2; l++)
        if (read_valid[l] && in_flight[read_page[l]][read_index[l]])
          violation($sformatf("cell %0d of page %0d read while its update is in flight",
                              read_index[l], read_page[l]));

      if (detector_valid && (in_flight_count[detector_page] != 0
                             || (read_valid[0] && read_page[0] == detector_page)
                             || (read_valid[1] && read_page[1] == detector_page)))
        violation($sformatf("detector access to page %0d while it is being updated",
                            detector_page));

      for (int l = 0; l < 2; l++)
        if (write_valid[l] && clear_pending && write_page[l] == clear_page)
          violation($sformatf("clear and update on page %0d in one cycle", clear_page));
    end

  // cells between their read and their write
  always @(posedge clk)
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        in_flight[p] <= '0;
        in_flight_count[p] <= 0;
      end
      clear_pending <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        in_flight_count[p] <= in_flight_count[p]
                              + int'(read_valid[0] && read_page[0] == p[0])
                              + int'(read_valid[1] && read_page[1] == p[0])
                              - int'(write_valid[0] && write_page[0] == p[0])
                              - int'(write_valid[1] && write_page[1] == p[0]);
      for (int l = 0; l < 2; l++)
        if (write_valid[l])
          in_flight[write_page[l]][write_index[l]] <= 1'b0;
      for (int l = 0; l < 2; l++)
        if (read_valid[l])
          in_flight[read_page[l]][read_index[l]] <= 1'b1;
      clear_pending <= detector_valid && detector_clear;
      if (detector_valid && detector_clear)
        clear_page <= detector_page;
    end

endmodule

bind grid_accum grid_bank_check bank_check (
  .clk, .rst,
  .read_valid({lane[1].valid, lane[0].valid}),
  .read_page({lane[1].page, lane[0].page}),
  .read_index({lane[1].index, lane[0].index}),
  .write_valid({stage[1][5].valid, stage[0][5].valid}),
  .write_page({stage[1][5].page, stage[0][5].page}),
  .write_index({stage[1][5].index, stage[0][5].index}),
  .detector_valid(grid_rd_valid),
  .detector_page(grid_rd_page),
  .detector_clear(grid_rd_clear)
);

`endif
