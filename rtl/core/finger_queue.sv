// Record queue in front of one finger unit, in distributed RAM
module finger_queue
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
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

  // Records of B carry weights for positions 0 to 3 only and zeros above, so
  // only those are stored and the zeros are put back at the output.
  localparam int RECORD_WEIGHT_BITS = 20 * antennas_per_engine(VARIANT);
  localparam int WIDTH = $bits(assign_record_t) - 160 + RECORD_WEIGHT_BITS;

  logic [WIDTH-1:0]    memory [2**DEPTH_LOG2];
  logic [WIDTH-1:0]    stored;
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;

  assign in_ready = write_pointer - read_pointer != (DEPTH_LOG2+1)'(2**DEPTH_LOG2);
  assign out_valid = write_pointer != read_pointer;
  assign stored = memory[read_pointer[DEPTH_LOG2-1:0]];

  always_comb begin
    out_data = '0;
    {out_data.user, out_data.slot, out_data.action, out_data.delay, out_data.beam} = stored[WIDTH-1 -: 24];
    out_data.weights[RECORD_WEIGHT_BITS-1:0] = stored[32 +: RECORD_WEIGHT_BITS];
    out_data.effect_time = stored[31:0];
  end

  always_ff @(posedge clk)
    if (in_valid && in_ready)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= {in_data.user, in_data.slot, in_data.action, in_data.delay,
                                               in_data.beam, in_data.weights[RECORD_WEIGHT_BITS-1:0],
                                               in_data.effect_time};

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
