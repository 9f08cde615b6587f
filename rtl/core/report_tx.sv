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
  input  finger_action_t [3:0] slot_action,
  input  logic [3:0][9:0]      slot_delay,
  input  logic [3:0][3:0]      slot_beam,
  input  logic [31:0]          effect_time,

  // Peak peak_index of the list and the one after it, each registered from
  // the index of the cycle before. The list must not change while busy.
  output logic [2:0]           peak_index,
  input  logic [9:0]           peak_delay,
  input  logic [3:0]           peak_beam,
  input  logic [31:0]          peak_power,
  input  logic [9:0]           next_delay,
  input  logic [3:0]           next_beam,

  output logic                 report_valid,
  input  logic                 report_ready,
  output logic [31:0]          report_data,
  output logic                 report_last
);

  localparam logic [7:0] TYPE_PEAKS = 8'h10;
  localparam int WORDS = 31;

  // The word index and the source of the next word are kept in registers, so
  // the output is a flat 16-way select on a registered code.
  typedef enum logic [3:0] {
    HEADER, COUNT, VERSION, FIRST_TIME, FLOOR, THRESHOLD, PEAK_COUNT,
    PEAK_PLACE, PEAK_POWER, SLOT, EFFECT
  } source_t;

  logic [4:0] word, next_word;
  source_t    source, next_source;
  logic [2:0] peak;
  logic [1:0] slot;
  logic       stepped;

  assign next_word = start ? 5'd0 : word + 5'd1;

  always_comb
    if (next_word < 5'd7)
      next_source = source_t'(next_word[2:0]);
    else if (next_word < 5'd23)
      next_source = next_word[0] ? PEAK_PLACE : PEAK_POWER;
    else
      next_source = next_word[0] ? SLOT : EFFECT;

  always_ff @(posedge clk)
    if (rst) begin
      busy <= 1'b0;
      word <= '0;
      stepped <= 1'b0;
    end else if (start || report_valid && report_ready) begin
      stepped <= !start && source == PEAK_POWER;
      busy <= start || !report_last;
      word <= next_word;
      source <= next_source;
      if (start) begin
        peak <= '0;
        slot <= '0;
      end else begin
        if (source == PEAK_POWER)
          peak <= peak + 3'd1;
        if (source == EFFECT)
          slot <= slot + 2'd1;
      end
    end else begin
      stepped <= 1'b0;
    end

  assign report_valid = busy;
  assign report_last = word == 5'(WORDS - 1);
  assign peak_index = peak;

  // only the effect time of an unused slot is masked
  always_comb
    case (source)
      HEADER:     report_data = {TYPE_PEAKS, 8'(VARIANT), 7'd0, engine, 2'd0, user};
      COUNT:      report_data = {grid_count, 14'd0, dump_follows, marked};
      VERSION:    report_data = {version, accum_count, first_symbol};
      FIRST_TIME: report_data = first_time;
      FLOOR:      report_data = floor_value;
      THRESHOLD:  report_data = threshold;
      PEAK_COUNT: report_data = {4'd0, peak_count, 24'd0};
      PEAK_PLACE: report_data = stepped ? {6'd0, next_delay, 4'd0, next_beam, 8'd0}
                                        : {6'd0, peak_delay, 4'd0, peak_beam, 8'd0};
      PEAK_POWER: report_data = peak_power;
      SLOT:       report_data = {6'd0, slot_action[slot], 4'd0, slot_beam[slot], 6'd0, slot_delay[slot]};
      EFFECT:     report_data = slot_action[slot] == FINGER_NONE ? 32'd0 : effect_time;
      default:    report_data = '0;
    endcase

endmodule
