// Active-high reset, asserted asynchronously and released on the clock
// Two stages beyond the usual three give the placer flops to carry the release
// from the synchronizer to units on the far side of the die.
module reset_sync #(
  parameter int STAGES = 5,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_async,
  output logic [COPIES-1:0] rst
);

  (* async_reg = "true" *) logic [STAGES-2:0] chain = '1;

  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async)
      chain <= '1;
    else
      chain <= {chain[STAGES-3:0], 1'b0};
  end

  // The last stage is built once per copy, so that each copy drives one unit
  // and no single flop fans out to the whole clock domain. The keep attribute
  // stops synthesis merging the copies.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    initial rst[c] = 1'b1;

    (* keep *)
    always_ff @(posedge clk or posedge rst_async) begin
      if (rst_async)
        rst[c] <= 1'b1;
      else
        rst[c] <= chain[STAGES-2];
    end
  end

endmodule
