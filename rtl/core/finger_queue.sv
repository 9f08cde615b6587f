// Record queue in front of one finger unit, in distributed RAM
module finger_queue
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int SLOTS_PER_USER = FINGERS_PER_USER,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           in_valid,
  output logic           in_ready,
  input  assign_record_t in_data,

  output logic           out_valid,
  input  logic           out_ready,
  output assign_record_t out_data
);

  // Only the weight positions and slot bits that the bank uses are stored, and
  // the zeros above them (weights 4 to 7 in B, slot bit 2 with four slots) are
  // put back at the output.
  localparam int RECORD_SLOT_BITS = $clog2(SLOTS_PER_USER);
  localparam int RECORD_WEIGHT_BITS = 20 * antennas_per_engine(VARIANT);
  localparam int WIDTH = $bits(assign_record_t) - FINGER_SLOT_BITS + RECORD_SLOT_BITS - 160 + RECORD_WEIGHT_BITS;
  localparam int RECORD_HEAD_BITS = WIDTH - RECORD_WEIGHT_BITS - 32;

  logic [WIDTH-1:0]    memory [2**DEPTH_LOG2];
  logic [WIDTH-1:0]    stored;
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;

  assign in_ready = write_pointer - read_pointer != (DEPTH_LOG2+1)'(2**DEPTH_LOG2);
  assign out_valid = write_pointer != read_pointer;
  assign stored = memory[read_pointer[DEPTH_LOG2-1:0]];

  always_comb begin
    out_data = '0;
    {out_data.user, out_data.slot[RECORD_SLOT_BITS-1:0], out_data.action, out_data.delay, out_data.beam}
      = stored[WIDTH-1 -: RECORD_HEAD_BITS];
    out_data.weights[RECORD_WEIGHT_BITS-1:0] = stored[32 +: RECORD_WEIGHT_BITS];
    out_data.effect_time = stored[31:0];
  end

  always_ff @(posedge clk)
    if (in_valid && in_ready)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= {in_data.user, in_data.slot[RECORD_SLOT_BITS-1:0], in_data.action,
                                               in_data.delay, in_data.beam,
                                               in_data.weights[RECORD_WEIGHT_BITS-1:0], in_data.effect_time};

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (in_valid && in_ready)
        write_pointer <= write_pointer + 1'b1;
      if (out_valid && out_ready)
        read_pointer <= read_pointer + 1'b1;
    end

endmodule

// The four record queues of A in block RAM. Records are written at
// {unit, slot} of six 512 x 36 EBRs (seven with six slots per user, whose
// records take one bit more), and each unit reads from a head register
// that is filled from there, one fetch per cycle for the lowest unit whose
// head is empty, two cycles behind its address. A record therefore reaches
// its unit three cycles later than from a LUT RAM queue, and a queue holds 16
// records with its head, as that one does.
module finger_queues
  import stps_pkg::*;
#(
  parameter int SLOTS_PER_USER = FINGERS_PER_USER
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           in_valid,
  input  logic [1:0]     in_unit,
  output logic [3:0]     in_ready,
  input  assign_record_t in_data,

  output logic [3:0]     out_valid,
  input  logic [3:0]     out_ready,
  output assign_record_t out_data [4]
);

  localparam int RECORD_SLOT_BITS = $clog2(SLOTS_PER_USER);
  localparam int WIDTH = $bits(assign_record_t) - FINGER_SLOT_BITS + RECORD_SLOT_BITS;
  localparam int BANKS = (WIDTH + 35) / 36;

  // written, fetched and taken records of each unit
  logic [3:0][4:0] written, fetched, taken;
  logic [3:0]      head_valid, wanted, in_flight;
  logic            write, fetch;
  logic [1:0]      fetch_unit;
  logic [1:0]      landing_valid;
  logic [1:0][1:0] landing_unit;

  assign write = in_valid && in_ready[in_unit];

  // lowest unit with an empty head and a record behind it
  always_comb
    for (int k = 0; k < 4; k++) begin
      in_ready[k] = written[k] - taken[k] != 5'd16;
      in_flight[k] = landing_valid[0] && landing_unit[0] == 2'(k)
                     || landing_valid[1] && landing_unit[1] == 2'(k);
      wanted[k] = !head_valid[k] && !in_flight[k] && fetched[k] != written[k];
    end

  assign fetch = |wanted;
  assign fetch_unit = wanted[0] ? 2'd0 : wanted[1] ? 2'd1 : wanted[2] ? 2'd2 : 2'd3;

  // memory
  logic [BANKS*36-1:0] write_word, read_word;
  logic [8:0]          write_address, read_address;

  assign write_word = (BANKS*36)'({in_data.user, in_data.slot[RECORD_SLOT_BITS-1:0], in_data.action,
                                   in_data.delay, in_data.beam, in_data.weights, in_data.effect_time});
  assign write_address = 9'({in_unit, written[in_unit][3:0]});
  assign read_address = 9'({fetch_unit, fetched[fetch_unit][3:0]});

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ebr_sdp #(.WIDTH(36)) memory (
      .clk       (clk),
      .wr_enable (write),
      .wr_addr   (write_address),
      .wr_data   (write_word[36*b +: 36]),
      .rd_addr   (read_address),
      .rd_data   (read_word[36*b +: 36])
    );
  end

  // pointers and heads
  always_ff @(posedge clk)
    if (rst) begin
      written <= '0;
      fetched <= '0;
      taken <= '0;
      head_valid <= '0;
      landing_valid <= '0;
    end else begin
      landing_valid <= {landing_valid[0], fetch};
      landing_unit <= {landing_unit[0], fetch_unit};
      if (write)
        written[in_unit] <= written[in_unit] + 1'b1;
      if (fetch)
        fetched[fetch_unit] <= fetched[fetch_unit] + 1'b1;
      for (int k = 0; k < 4; k++)
        if (landing_valid[1] && landing_unit[1] == 2'(k))
          head_valid[k] <= 1'b1;
        else if (out_valid[k] && out_ready[k]) begin
          head_valid[k] <= 1'b0;
          taken[k] <= taken[k] + 1'b1;
        end
    end

  // stored word back to a record
  assign_record_t landed;

  always_comb begin
    landed = '0;
    {landed.user, landed.slot[RECORD_SLOT_BITS-1:0], landed.action, landed.delay, landed.beam,
     landed.weights, landed.effect_time} = read_word[WIDTH-1:0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_head
    always_ff @(posedge clk)
      if (landing_valid[1] && landing_unit[1] == 2'(k))
        out_data[k] <= landed;

    assign out_valid[k] = head_valid[k];
  end

endmodule
