// Despreader for 16 finger slots of a finger unit. The unit hands it one
// finger symbol per turn, and the group reads that symbol's 16 chips from its
// own copy of the sample window, one sampling instant of every antenna per
// cycle, adding each antenna's early and whole-symbol sums in registers. The
// window holds every sample four times, once for each chip value, as conj(c) f
// with negative parts stored as one's complements, so a chip costs one add
// with a carry in per component.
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
  output logic [antennas_per_engine(VARIANT)-1:0][4*FINGER_DESPREAD_BITS-1:0] finished_data
);

  localparam int NA = antennas_per_engine(VARIANT);
  localparam int PART = FINGER_PART_BITS;
  localparam int SUM = FINGER_DESPREAD_BITS;
  localparam int WIDTH = 2 * PART * NA;
  localparam int BLOCKS = (WIDTH + 35) / 36;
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

  // window, two cycles of read latency
  logic [36*BLOCKS-1:0] word;

  for (genvar b = 0; b < BLOCKS; b++) begin : window
    localparam int LOW = 36 * b;
    localparam int HIGH = 36 * b + 36 > WIDTH ? WIDTH : 36 * b + 36;
    logic [35:0] data_in;

    assign data_in = 36'(write_data[HIGH-1:LOW]);

    ebr_sdp #(.WIDTH(36)) u_ram (
      .clk,
      .wr_enable (write_enable),
      .wr_addr   (write_address),
      .wr_data   (data_in),
      .rd_addr   (read_address),
      .rd_data   (word[LOW +: 36])
    );
  end

  // carries and chip number alongside the read
  logic [1:0] valid_pipe;
  logic [1:0][3:0] chip_pipe;
  logic [1:0][1:0] value_pipe;

  always_ff @(posedge clk) begin
    valid_pipe <= rst ? 2'b00 : {valid_pipe[0], reading && adding};
    chip_pipe <= {chip_pipe[0], chip};
    value_pipe <= {value_pipe[0], value};
  end

  logic       add, first_half, last_chip, clear;
  logic       carry_i, carry_q;

  assign add = valid_pipe[1];
  assign last_chip = add && chip_pipe[1] == 4'd15;
  assign first_half = add && chip_pipe[1] == 4'd7;
  assign clear = rst || last_chip;
  assign carry_i = value_pipe[1][0];
  assign carry_q = !value_pipe[1][1];

  // The sums restart after the last chip, whose total goes to the combiner
  // straight from the adders.
  for (genvar a = 0; a < NA; a++) begin : antenna
    logic signed [SUM-1:0]  sum_i, sum_q, total_i, total_q;
    logic [2*SUM-1:0]       early;
    logic signed [PART-1:0] part_i, part_q;

    assign {part_i, part_q} = word[2 * PART * a +: 2 * PART];
    assign total_i = sum_i + SUM'(part_i) + SUM'(carry_i);
    assign total_q = sum_q + SUM'(part_q) + SUM'(carry_q);

    always_ff @(posedge clk)
      if (clear) begin
        sum_i <= '0;
        sum_q <= '0;
      end else if (add) begin
        sum_i <= total_i;
        sum_q <= total_q;
      end

    always_ff @(posedge clk)
      if (first_half)
        early <= {total_i, total_q};

    assign finished_data[a] = {early, total_i, total_q};
  end

  assign finished = last_chip;
  assign {finished_slot, finished_symbol, finished_bank, finished_flags} = meta_last;

  // a finish within the combiner's next GAP - 1 cycles
  assign finish_soon = (reading && int'(chip) >= 18 - GAP) || (valid_pipe[0] && chip_pipe[0] == 4'd15);

endmodule
