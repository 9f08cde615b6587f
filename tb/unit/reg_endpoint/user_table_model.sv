// The user table rebuilt from the register write-through, as the engines keep it
module user_table_model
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

  logic        write_q;
  logic [5:0]  index_q;
  logic [1:0]  field_q;
  logic [23:0] data_q, data_qq;
  logic [NU-1:0][2:0] hit;

  always_ff @(posedge clk) begin
    write_q <= user_we && !rst;
    index_q <= user_index;
    field_q <= user_field;
    data_q <= user_wdata;
    data_qq <= data_q;
    for (int u = 0; u < NU; u++)
      for (int f = 0; f < 3; f++)
        hit[u][f] <= write_q && !rst && index_q == 6'(FIRST + u) && field_q == 2'(f);
  end

  always_ff @(posedge clk)
    if (rst) begin
      shadow_active <= '0;
      shadow_code <= '0;
      shadow_offset <= '0;
    end else begin
      for (int u = 0; u < NU; u++) begin
        if (hit[u][0])
          shadow_active[u] <= data_qq[0];
        if (hit[u][1])
          shadow_code[u] <= data_qq;
        if (hit[u][2])
          shadow_offset[u] <= data_qq[16:0];
      end
    end

endmodule
