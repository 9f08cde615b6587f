// Active-high reset, asserted asynchronously and released on the clock
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_async,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;

  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
