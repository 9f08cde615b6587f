// Simulation checker of the crossbar's pass rules, bound into every xbar_beams
`ifndef SYNTHESIS

// A pass must start within PASS_START_LIMIT cycles of its hand-off, because the
// correlator writes that half of the store again about 490 cycles after it. Every
// pass of a grid must carry the grid's table version parity and read its weights
// from that bank only, and no copy may write the bank of a pass being read.
module xbar_pass_check
  import stps_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       pass_valid,
  input logic       waiting,
  input logic       start,
  input pass_desc_t waiting_desc,
  input logic       running,
  input pass_desc_t current_desc,
  input logic       weight_read,
  input logic       weight_parity,
  input logic [1:0] bank_busy
);

  int unsigned violations;
  int unsigned version_violations;
  int wait_count;
  logic [1:0] grid_parity;
  logic expected;
  logic flagged, copy_flagged;
  logic read_valid, read_expected;

  initial begin
    violations = 0;
    version_violations = 0;
  end

  function automatic void violation(string text, bit version = 1'b0);
    violations++;
    if (version)
      version_violations++;
    $error("crossbar rule: %s", text);
  endfunction

  // the weight address trails the pass count by a cycle
  always @(posedge clk) begin
    read_valid <= weight_read && !rst;
    read_expected <= expected;
  end

  always @(posedge clk)
    if (rst) begin
      wait_count <= 0;
      flagged <= 1'b0;
      copy_flagged <= 1'b0;
    end else begin
      // start time and overrun
      if (pass_valid)
        wait_count <= 0;
      else if (waiting)
        wait_count <= wait_count + 1;
      if (waiting && !pass_valid && wait_count == PASS_START_LIMIT)
        violation($sformatf("pass %0d of user %0d waits more than %0d cycles",
                            waiting_desc.pass_index, waiting_desc.user, PASS_START_LIMIT));
      if (pass_valid && waiting && !start)
        violation($sformatf("hand-off while pass %0d of user %0d still waits",
                            waiting_desc.pass_index, waiting_desc.user));

      // one table version per grid
      if (start) begin
        flagged <= 1'b0;
        copy_flagged <= 1'b0;
        if (waiting_desc.first_pass) begin
          grid_parity[waiting_desc.page] <= waiting_desc.version_parity;
          expected <= waiting_desc.version_parity;
        end else begin
          expected <= grid_parity[waiting_desc.page];
          if (waiting_desc.version_parity != grid_parity[waiting_desc.page]) begin
            violation($sformatf("pass %0d of the grid on page %0d carries parity %0d, the grid %0d",
                                waiting_desc.pass_index, waiting_desc.page,
                                waiting_desc.version_parity, grid_parity[waiting_desc.page]), 1'b1);
          end
        end
      end

      if (read_valid && weight_parity != read_expected && !flagged) begin
        flagged <= 1'b1;
        violation($sformatf("pass %0d of user %0d combined with parity %0d, its grid has %0d",
                            current_desc.pass_index, current_desc.user, weight_parity,
                            expected), 1'b1);
      end

      if (running && bank_busy[current_desc.version_parity] && !copy_flagged && !start) begin
        copy_flagged <= 1'b1;
        violation($sformatf("steering copy into bank %0d while pass %0d of user %0d reads it",
                            current_desc.version_parity, current_desc.pass_index,
                            current_desc.user));
      end
    end

endmodule

bind xbar_beams xbar_pass_check pass_check (
  .clk, .rst, .pass_valid, .waiting, .start, .waiting_desc, .running, .current_desc,
  .weight_read(running),
  .weight_parity(live_rd_addr[7]),
  .bank_busy
);

`endif
