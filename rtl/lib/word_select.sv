// Four-, eight- or sixteen-way word select built from the slices' wide multiplexers
`ifdef SYNTHESIS

// Synthesis views of the slice primitives. read_slang drops parameter overrides
// on the yosys library blackboxes, so the cells are declared here.
(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input A, input B, input C, input D, output Z
);
endmodule

(* blackbox *)
module PFUMX (input ALUT, input BLUT, input C0, output Z);
endmodule

(* blackbox *)
module L6MUX21 (input D0, input D1, input SD, output Z);
endmodule

`endif

// Synthesis mapped wide selects of EBR and RAM outputs at up to 16 LUT4 per bit
// of a 16:1 select. Here each bit of a 16:1 select takes eight LUT4, each a
// two-way select, four PFUMX and three L6MUX21, which one PFU holds, and the
// narrower selects take the first levels of the same tree.
module word_select #(
  parameter int WIDTH = 32,
  parameter int WAYS = 16,
  localparam int SELECT_BITS = $clog2(WAYS)
) (
  input  logic [WAYS-1:0][WIDTH-1:0] data,
  input  logic [SELECT_BITS-1:0]     select,
  output logic [WIDTH-1:0]           out
);

`ifdef SYNTHESIS

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic [WAYS/2-1:0] pair;
    logic [WAYS/4-1:0] quad;

    // Z = C ? B : A
    for (genvar k = 0; k < WAYS / 2; k++) begin : g_pair
      LUT4 #(.INIT(16'hCACA)) lut (
        .A(data[2*k][i]), .B(data[2*k+1][i]), .C(select[0]), .D(1'b0), .Z(pair[k])
      );
    end

    for (genvar k = 0; k < WAYS / 4; k++) begin : g_quad
      PFUMX mux (.ALUT(pair[2*k+1]), .BLUT(pair[2*k]), .C0(select[1]), .Z(quad[k]));
    end

    if (WAYS == 4) begin : g_four
      assign out[i] = quad[0];
    end else if (WAYS == 8) begin : g_eight
      L6MUX21 mux (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(out[i]));
    end else begin : g_sixteen
      logic [1:0] octet;
      for (genvar k = 0; k < 2; k++) begin : g_octet
        L6MUX21 mux (.D0(quad[2*k]), .D1(quad[2*k+1]), .SD(select[2]), .Z(octet[k]));
      end
      L6MUX21 mux (.D0(octet[0]), .D1(octet[1]), .SD(select[3]), .Z(out[i]));
    end
  end

`else

  assign out = data[select];

`endif

endmodule

// OR of two to six words in one or two LUT4 per bit, for sources that are
// zero when not chosen, with a clear per bit in the last LUT. Synthesis merged
// the OR of RAM outputs with the logic behind it and took three to four LUT4
// per bit of a six-way OR.
module word_or #(
  parameter int WIDTH = 32,
  parameter int WAYS = 6
) (
  input  logic [WAYS-1:0][WIDTH-1:0] data,
  input  logic [WIDTH-1:0]           clear,
  output logic [WIDTH-1:0]           out
);

  if (WAYS < 2 || WAYS > 6) begin : g_unbuilt
    $error("word_or: %0d ways, two to six are built", WAYS);
  end

`ifdef SYNTHESIS

  // Z = (A | B | C) & !D
  localparam logic [15:0] OR3_CLEAR = 16'h00FE;
  // Z = A | B | C | D
  localparam logic [15:0] OR4 = 16'hFFFE;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic [5:0] source;

    for (genvar k = 0; k < 6; k++) begin : g_source
      assign source[k] = k < WAYS ? data[k][i] : 1'b0;
    end

    if (WAYS <= 3) begin : g_one
      LUT4 #(.INIT(OR3_CLEAR)) lut (
        .A(source[0]), .B(source[1]), .C(source[2]), .D(clear[i]), .Z(out[i])
      );
    end else begin : g_two
      logic first;

      LUT4 #(.INIT(OR4)) lut_first (
        .A(source[0]), .B(source[1]), .C(source[2]), .D(source[3]), .Z(first)
      );
      LUT4 #(.INIT(OR3_CLEAR)) lut_second (
        .A(first), .B(source[4]), .C(source[5]), .D(clear[i]), .Z(out[i])
      );
    end
  end

`else

  always_comb begin
    out = '0;
    for (int k = 0; k < WAYS; k++)
      out |= data[k];
    out &= ~clear;
  end

`endif

endmodule
