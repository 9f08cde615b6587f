// Despreader for 16 finger slots of a finger unit. The unit hands it one
// finger symbol per turn, and the group reads that symbol's 16 chips from its
// own copy of the sample window, one sampling instant of every antenna per
// cycle, adding each antenna's sum in registers. The window holds every
// sample four times, once for each chip value, as conj(c) f with negative
// parts stored as one's complements, so a chip costs one add with a carry in
// per component. Antenna pair k sits in block RAM k and runs k cycles behind
// pair 0, so the pairs reach their middle and last chips in turn and the unit
// takes one pair per cycle from the adders.
module finger_group
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A
)(
  input  logic         clk,
  input  logic         rst,

  // window writes, the same for every group
  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [2*FINGER_PART_BITS*antennas_per_engine(VARIANT)-1:0] write_data,

  // turn: the symbol's first sample, its chips and what goes with it
  input  logic         start,
  input  logic         process,
  input  logic [6:0]   base,
  input  logic [31:0]  code,
  input  logic [3:0]   slot,
  input  logic [7:0]   symbol,
  input  logic         bank,
  input  logic [3:0]   flags,

  // finished symbol, for this cycle only
  output logic         finished,
  output logic         finish_soon,
  output logic [3:0]   finished_slot,
  output logic [7:0]   finished_symbol,
  output logic         finished_bank,
  output logic [3:0]   finished_flags,

  // each pair's sums as its chip is added, and which pair adds chip 7 or 15
  // in the next cycle
  output logic [antennas_per_engine(VARIANT)/2-1:0]       middle_next,
  output logic [antennas_per_engine(VARIANT)/2-1:0]       last_next,
  output logic [antennas_per_engine(VARIANT)/2-1:0][1:0][2*FINGER_DESPREAD_BITS-1:0] pair_total
);

  localparam int NA = antennas_per_engine(VARIANT);
  localparam int PART = FINGER_PART_BITS;
  localparam int SUM = FINGER_DESPREAD_BITS;
  localparam int GAP = NA / 2;

  // chip addresses
  logic        reading, adding;
  logic [3:0]  chip;
  logic [6:0]  sample;
  logic [31:0] chips;
  logic [1:0]  value;
  logic [8:0]  read_address;

  typedef struct packed {
    logic [3:0] slot;
    logic [7:0] symbol;
    logic       bank;
    logic [3:0] flags;
  } meta_t;

  meta_t meta, meta_last;

  always_ff @(posedge clk)
    if (rst) begin
      reading <= 1'b0;
      adding <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      adding <= process;
    end else if (reading && chip == 4'd15)
      reading <= 1'b0;

  always_ff @(posedge clk) begin
    if (start) begin
      chip <= '0;
      sample <= base;
      chips <= code;
      meta <= '{slot: slot, symbol: symbol, bank: bank, flags: flags};
    end else begin
      chip <= chip + 4'd1;
      sample <= sample + 7'd2;
    end
    if (reading && chip == 4'd15)
      meta_last <= meta;
  end

  assign value = chips[2 * chip +: 2];
  assign read_address = {value, sample};

  // pair k's chip step, k cycles late
  typedef struct packed {
    logic       valid;
    logic [3:0] chip;
    logic [1:0] value;
    logic [8:0] address;
  } step_t;

  step_t step [GAP];

  assign step[0] = '{valid: reading && adding, chip: chip, value: value, address: read_address};

  for (genvar k = 1; k < GAP; k++) begin : delay
    always_ff @(posedge clk) begin
      step[k] <= step[k-1];
      if (rst)
        step[k].valid <= 1'b0;
    end
  end

  // Pair k holds antennas 2k and 2k + 1 in its own block RAM, which has two
  // cycles of read latency. Its sums restart after the last chip, whose total
  // the unit takes straight from the adders.
  logic       valid_soon;
  logic [3:0] chip_soon;

  for (genvar k = 0; k < GAP; k++) begin : pair
    logic [4*PART-1:0] word;
    logic [1:0]      valid_late;
    logic [1:0][3:0] chip_late;
    logic [1:0][1:0] value_late;
    logic            add, last, clear, carry_i, carry_q;

    ebr_sdp #(.WIDTH(4 * PART)) u_ram (
      .clk,
      .wr_enable (write_enable),
      .wr_addr   (write_address),
      .wr_data   (write_data[4 * PART * k +: 4 * PART]),
      .rd_addr   (step[k].address),
      .rd_data   (word)
    );

    always_ff @(posedge clk) begin
      valid_late <= rst ? 2'b00 : {valid_late[0], step[k].valid};
      chip_late <= {chip_late[0], step[k].chip};
      value_late <= {value_late[0], step[k].value};
    end

    assign add = valid_late[1];
    assign last = add && chip_late[1] == 4'd15;
    assign clear = rst || last;
    assign carry_i = value_late[1][0];
    assign carry_q = !value_late[1][1];
    assign middle_next[k] = valid_late[0] && chip_late[0] == 4'd7;
    assign last_next[k] = valid_late[0] && chip_late[0] == 4'd15;

    for (genvar m = 0; m < 2; m++) begin : antenna
      logic signed [SUM-1:0]  sum_i, sum_q, total_i, total_q;
      logic signed [PART-1:0] part_i, part_q;

      assign {part_i, part_q} = word[2 * PART * m +: 2 * PART];
      assign total_i = sum_i + SUM'(part_i) + SUM'(carry_i);
      assign total_q = sum_q + SUM'(part_q) + SUM'(carry_q);
      assign pair_total[k][m] = {total_i, total_q};

      always_ff @(posedge clk)
        if (clear) begin
          sum_i <= '0;
          sum_q <= '0;
        end else if (add) begin
          sum_i <= total_i;
          sum_q <= total_q;
        end
    end

    if (k == 0) begin : first
      assign valid_soon = valid_late[0];
      assign chip_soon = chip_late[0];
      assign finished = last;
    end
  end

  assign {finished_slot, finished_symbol, finished_bank, finished_flags} = meta_last;

  // a finish within the combiner's next GAP - 1 cycles
  assign finish_soon = (reading && int'(chip) >= 18 - GAP) || (valid_soon && chip_soon == 4'd15);

endmodule
