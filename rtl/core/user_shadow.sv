// One engine's shadow of the user table, kept from the register write-through
// next to the engine that loads it
module user_shadow
  import stps_pkg::*;
#(
  parameter int NU = 16,
  parameter int FIRST = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               user_we,
  input  logic [5:0]         user_index,
  input  logic [1:0]         user_field,
  input  logic [23:0]        user_wdata,
  output logic [NU-1:0]       shadow_active,
  output logic [NU-1:0][23:0] shadow_code,
  output logic [NU-1:0][16:0] shadow_offset
);

  always_ff @(posedge clk)
    if (rst) begin
      shadow_active <= '0;
      shadow_code <= '0;
      shadow_offset <= '0;
    end else if (user_we) begin
      for (int u = 0; u < NU; u++)
        if (user_index == 6'(FIRST + u))
          case (user_field)
            2'd0: shadow_active[u] <= user_wdata[0];
            2'd1: shadow_code[u] <= user_wdata;
            default: shadow_offset[u] <= user_wdata[16:0];
          endcase
    end

endmodule
