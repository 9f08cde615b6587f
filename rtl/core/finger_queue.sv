// Record queue in front of one finger unit, in distributed RAM
module finger_queue #(
  parameter int WIDTH = 216,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0]    memory [2**DEPTH_LOG2];
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;

  assign in_ready = write_pointer - read_pointer != (DEPTH_LOG2+1)'(2**DEPTH_LOG2);
  assign out_valid = write_pointer != read_pointer;
  assign out_data = memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk)
    if (in_valid && in_ready)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= in_data;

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
