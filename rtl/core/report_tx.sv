// Peak report payload, 31 words with byte 0 in bits 31:24
module report_tx
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  output logic                 busy,

  // fields, held from start until busy falls, unused peaks and slots zero
  input  logic                 engine,
  input  logic [5:0]           user,
  input  logic [15:0]          grid_count,
  input  logic                 marked,
  input  logic                 dump_follows,
  input  logic [15:0]          version,
  input  logic [7:0]           accum_count,
  input  logic [7:0]           first_symbol,
  input  logic [31:0]          first_time,
  input  logic [31:0]          floor_value,
  input  logic [31:0]          threshold,
  input  logic [3:0]           peak_count,
  input  logic [7:0][9:0]      peak_delay,
  input  logic [7:0][3:0]      peak_beam,
  input  logic [7:0][31:0]     peak_power,
  input  finger_action_t [3:0] slot_action,
  input  logic [3:0][9:0]      slot_delay,
  input  logic [3:0][3:0]      slot_beam,
  input  logic [31:0]          effect_time,

  output logic                 report_valid,
  input  logic                 report_ready,
  output logic [31:0]          report_data,
  output logic                 report_last
);

  localparam logic [7:0] TYPE_PEAKS = 8'h10;
  localparam int WORDS = 31;

  logic [4:0] word;

  always_ff @(posedge clk)
    if (rst) begin
      busy <= 1'b0;
      word <= '0;
    end else if (start) begin
      busy <= 1'b1;
      word <= '0;
    end else if (report_valid && report_ready) begin
      word <= word + 5'd1;
      if (report_last)
        busy <= 1'b0;
    end

  assign report_valid = busy;
  assign report_last = word == 5'(WORDS - 1);

  // Unused peak entries arrive as zero. Only the effect time of an unused
  // slot is masked, after the word select, which is far cheaper than before it.
  logic [31:0] words [WORDS];
  logic [1:0]  slot;
  logic        effect_word;

  always_comb begin
    words[0] = {TYPE_PEAKS, 8'(VARIANT), 7'd0, engine, 2'd0, user};
    words[1] = {grid_count, 14'd0, dump_follows, marked};
    words[2] = {version, accum_count, first_symbol};
    words[3] = first_time;
    words[4] = floor_value;
    words[5] = threshold;
    words[6] = {4'd0, peak_count, 24'd0};
    for (int p = 0; p < 8; p++) begin
      words[7 + 2*p] = {6'd0, peak_delay[p], 4'd0, peak_beam[p], 8'd0};
      words[8 + 2*p] = peak_power[p];
    end
    for (int f = 0; f < 4; f++) begin
      words[23 + 2*f] = {6'd0, slot_action[f], 4'd0, slot_beam[f], 6'd0, slot_delay[f]};
      words[24 + 2*f] = effect_time;
    end
  end

  assign slot = 2'((word - 5'd24) >> 1);
  assign effect_word = word >= 5'd24 && !word[0];
  assign report_data = effect_word && slot_action[slot] == FINGER_NONE ? 32'd0 : words[word];

endmodule
