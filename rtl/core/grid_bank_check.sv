// Simulation checker of the grid banking rules, bound into every grid_accum
`ifndef SYNTHESIS

// Every pair of updates reads its cells in L0 and writes them at the end of L5.
// The checker works from delay and beam alone, so that it does not share the
// grid's own address decode, and keeps the cells in that window per page.
module grid_bank_check #(
  parameter int NB = 16
) (
  input logic        clk,
  input logic        rst,
  input logic        read_valid,
  input logic        read_page,
  input logic [10:0] read_delay,
  input logic [3:0]  read_beam,
  input logic        write_valid,
  input logic        write_page,
  input logic        detector_valid,
  input logic        detector_page,
  input logic        detector_clear
);

  logic [8191:0] in_flight [2];
  int in_flight_count [2];
  int unsigned violations;
  logic       clear_pending;
  logic       clear_page;
  logic [12:0] write_cell;

  initial violations = 0;

  function automatic void violation(string text);
    violations++;
    $error("grid rule: %s", text);
  endfunction

  function automatic int cell_index(logic [10:0] delay, logic [3:0] beam);
    return int'(delay) * NB + int'(beam);
  endfunction

  // The grid registers the detector's request on arrival, so the checker
  // follows it a cycle late as well.
  logic detector_seen, detector_seen_page, detector_seen_clear;

  always @(posedge clk) begin
    detector_seen <= !rst && detector_valid;
    detector_seen_page <= detector_page;
    detector_seen_clear <= detector_clear;
  end

  // rules
  always @(posedge clk)
    if (!rst) begin
      // R8, the two cells of a cycle in distinct banks, each on its own lane
      if (read_valid && read_delay[0])
        violation($sformatf("pair at odd delay %0d puts both lanes on banks %0d and %0d",
                            read_delay, read_delay % 16, (read_delay + 1) % 16));

      // R8, no cell read again while its previous update is in flight
      for (int l = 0; l < 2; l++)
        if (read_valid && in_flight[read_page][cell_index(read_delay + 11'(l), read_beam)])
          violation($sformatf("cell (%0d, %0d) of page %0d read while its update is in flight",
                              int'(read_delay) + l, read_beam, read_page));

      if (detector_seen && (in_flight_count[detector_seen_page] != 0
                            || (read_valid && read_page == detector_seen_page)))
        violation($sformatf("detector access to page %0d while it is being updated",
                            detector_seen_page));

      if (write_valid && clear_pending && write_page == clear_page)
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
                              + 2 * int'(read_valid && read_page == p[0])
                              - 2 * int'(write_valid && write_page == p[0]);
      if (write_valid) begin
        in_flight[write_page][write_cell] <= 1'b0;
        in_flight[write_page][int'(write_cell) + NB] <= 1'b0;
      end
      if (read_valid) begin
        in_flight[read_page][cell_index(read_delay, read_beam)] <= 1'b1;
        in_flight[read_page][cell_index(read_delay + 11'd1, read_beam)] <= 1'b1;
      end
      clear_pending <= detector_seen && detector_seen_clear;
      if (detector_seen && detector_seen_clear)
        clear_page <= detector_seen_page;
    end

  // the cell of each pair, carried to its write
  logic [4:0][12:0] cell_stage;

  always @(posedge clk) begin
    cell_stage[0] <= 13'(cell_index(read_delay, read_beam));
    for (int i = 1; i < 5; i++)
      cell_stage[i] <= cell_stage[i-1];
  end

  assign write_cell = cell_stage[4];

endmodule

bind grid_accum grid_bank_check #(.NB(beams(VARIANT))) bank_check (
  .clk, .rst,
  .read_valid(stage[0].valid),
  .read_page(stage[0].page),
  .read_delay(pair_delay),
  .read_beam(pair_beam),
  .write_valid(stage[5].valid),
  .write_page(stage[5].page),
  .detector_valid(grid_rd_valid),
  .detector_page(grid_rd_page),
  .detector_clear(grid_rd_clear)
);

`endif
