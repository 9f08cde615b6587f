// Peak report payload, 31 words with byte 0 in bits 31:24. The fields sit all
// over the detector, so each group of them is selected into a register of its
// own, and the OR of the four groups is written to a four-word queue that
// feeds the stream. A word is issued only while the queue has room for it.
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
  localparam int DEPTH = 4;

  typedef enum logic [3:0] {
    HEADER, COUNT, VERSION, FIRST_TIME, FLOOR, THRESHOLD, PEAK_COUNT,
    PEAK_PLACE, PEAK_POWER, SLOT, EFFECT
  } source_t;

  // issue
  // The queue's three pointers count issued, written and taken words modulo
  // twice its depth, so a full queue is told apart from an empty one.
  logic [4:0] word, next_word;
  source_t    source, next_source;
  logic [2:0] peak;
  logic [1:0] slot;
  logic       stepped;
  logic [2:0] issued, written, taken, taken_next;
  logic       issue, take, room;

  assign issue = busy && room;
  assign take = report_valid && report_ready;
  assign taken_next = taken + 3'(take);

  // Room in the queue is registered from the pointers' next values, because
  // the compare on the taken pointer reached every issue enable.
  always_ff @(posedge clk)
    if (rst)
      room <= 1'b1;
    else
      room <= issued + 3'(issue) != {~taken_next[2], taken_next[1:0]};

  assign next_word = start ? 5'd0 : word + 5'd1;

  // The next source follows from the current one and the peak and slot
  // counts, so that no adder or word comparison sits in front of it.
  always_comb
    if (start)
      next_source = HEADER;
    else
      case (source)
        HEADER:     next_source = COUNT;
        COUNT:      next_source = VERSION;
        VERSION:    next_source = FIRST_TIME;
        FIRST_TIME: next_source = FLOOR;
        FLOOR:      next_source = THRESHOLD;
        THRESHOLD:  next_source = PEAK_COUNT;
        PEAK_COUNT: next_source = PEAK_PLACE;
        PEAK_PLACE: next_source = PEAK_POWER;
        PEAK_POWER: next_source = peak == 3'd7 ? SLOT : PEAK_PLACE;
        SLOT:       next_source = EFFECT;
        default:    next_source = SLOT;
      endcase

`ifndef SYNTHESIS
  source_t word_source;

  always_comb
    if (next_word < 5'd7)
      word_source = source_t'(next_word[2:0]);
    else if (next_word < 5'd23)
      word_source = next_word[0] ? PEAK_PLACE : PEAK_POWER;
    else
      word_source = next_word[0] ? SLOT : EFFECT;

  always @(posedge clk)
    if (!rst && (start || issue) && next_source != word_source)
      $error("report_tx: word %0d taken from %0d instead of %0d", next_word, next_source, word_source);
`endif

  always_ff @(posedge clk)
    if (rst) begin
      busy <= 1'b0;
      word <= '0;
      stepped <= 1'b0;
      issued <= '0;
    end else if (start || issue) begin
      stepped <= !start && source == PEAK_POWER;
      busy <= start || word != 5'(WORDS - 1);
      word <= next_word;
      source <= next_source;
      if (issue)
        issued <= issued + 3'd1;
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

  assign peak_index = peak;

  // The slot entries are copied beside the slot select, because the slot
  // reached the allocator's registers across the detector and came back. The
  // entries are held from start, and the first slot word is issued 23 words
  // after it, so the copy is never stale when read.
  finger_action_t [3:0] action_copy;
  logic [3:0][9:0]      delay_copy;
  logic [3:0][3:0]      beam_copy;

  always_ff @(posedge clk) begin
    action_copy <= slot_action;
    delay_copy <= slot_delay;
    beam_copy <= slot_beam;
  end

  // group selects
  // only the effect time of an unused slot is masked
  logic        stage_valid, stage_last;
  logic [31:0] header_word, result_word, peak_word, slot_word, stage_word;

  always_ff @(posedge clk) begin
    stage_valid <= !rst && issue;
    stage_last <= word == 5'(WORDS - 1);

    case (source)
      HEADER:     header_word <= {TYPE_PEAKS, 8'(VARIANT), 7'd0, engine, 2'd0, user};
      COUNT:      header_word <= {grid_count, 14'd0, dump_follows, marked};
      VERSION:    header_word <= {version, accum_count, first_symbol};
      FIRST_TIME: header_word <= first_time;
      default:    header_word <= '0;
    endcase

    case (source)
      FLOOR:      result_word <= floor_value;
      THRESHOLD:  result_word <= threshold;
      PEAK_COUNT: result_word <= {4'd0, peak_count, 24'd0};
      default:    result_word <= '0;
    endcase

    case (source)
      PEAK_PLACE: peak_word <= stepped ? {6'd0, next_delay, 4'd0, next_beam, 8'd0}
                                       : {6'd0, peak_delay, 4'd0, peak_beam, 8'd0};
      PEAK_POWER: peak_word <= peak_power;
      default:    peak_word <= '0;
    endcase

    case (source)
      SLOT:       slot_word <= {6'd0, action_copy[slot], 4'd0, beam_copy[slot], 6'd0, delay_copy[slot]};
      EFFECT:     slot_word <= action_copy[slot] == FINGER_NONE ? 32'd0 : effect_time;
      default:    slot_word <= '0;
    endcase
  end

  assign stage_word = header_word | result_word | peak_word | slot_word;

  // queue
  logic [32:0] queue [DEPTH];

  always_ff @(posedge clk)
    if (stage_valid)
      queue[written[1:0]] <= {stage_last, stage_word};

  always_ff @(posedge clk)
    if (rst) begin
      written <= '0;
      taken <= '0;
    end else begin
      if (stage_valid)
        written <= written + 3'd1;
      taken <= taken_next;
    end

  assign report_valid = written != taken;
  assign {report_last, report_data} = queue[taken[1:0]];

`ifndef SYNTHESIS
  // The staged word must equal the flat select of the issue cycle, which it
  // replaces, and no word may land on one not yet taken.
  logic [31:0] flat_word, flat_held;

  always_comb
    case (source)
      HEADER:     flat_word = {TYPE_PEAKS, 8'(VARIANT), 7'd0, engine, 2'd0, user};
      COUNT:      flat_word = {grid_count, 14'd0, dump_follows, marked};
      VERSION:    flat_word = {version, accum_count, first_symbol};
      FIRST_TIME: flat_word = first_time;
      FLOOR:      flat_word = floor_value;
      THRESHOLD:  flat_word = threshold;
      PEAK_COUNT: flat_word = {4'd0, peak_count, 24'd0};
      PEAK_PLACE: flat_word = stepped ? {6'd0, next_delay, 4'd0, next_beam, 8'd0}
                                      : {6'd0, peak_delay, 4'd0, peak_beam, 8'd0};
      PEAK_POWER: flat_word = peak_power;
      SLOT:       flat_word = {6'd0, slot_action[slot], 4'd0, slot_beam[slot], 6'd0, slot_delay[slot]};
      EFFECT:     flat_word = slot_action[slot] == FINGER_NONE ? 32'd0 : effect_time;
      default:    flat_word = '0;
    endcase

  always @(posedge clk) begin
    flat_held <= flat_word;
    if (!rst && stage_valid && stage_word != flat_held)
      $error("report_tx: staged word %08h differs from the flat select %08h", stage_word, flat_held);
    if (!rst && stage_valid && written == {~taken[2], taken[1:0]})
      $error("report_tx: word written over one not yet taken");
    if (!rst && room != (issued != {~taken[2], taken[1:0]}))
      $error("report_tx: room flag %b with %0d words issued and %0d taken", room, issued, taken);
    if (!rst && issue && (source == SLOT || source == EFFECT) &&
        {action_copy, delay_copy, beam_copy} != {slot_action, slot_delay, slot_beam})
      $error("report_tx: slot copy out of step with the entries at slot %0d", slot);
  end
`endif

endmodule
