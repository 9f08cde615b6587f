// Register slice of a valid/ready stream: both directions leave a register, and a
// spare entry keeps one word per cycle going while the far side stalls.
module stream_slice #(
  parameter int WIDTH = 33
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

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;

  always_ff @(posedge clk)
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_data <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        out_data <= in_data;
      end
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
      spare_data <= in_data;
    end

endmodule
