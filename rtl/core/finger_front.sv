// Sample writer and round engine shared by the four finger units of the bank.
// Every unit writes the same samples into its windows and runs its rounds in
// the same cycles, so one copy here feeds all of them. Each sample goes out as
// four window words, one per chip value, for all eight antennas, and a unit
// takes the antennas of its sector from them.
module finger_front
  import stps_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // finger samples, one sampling instant of all eight antennas per word
  input  logic         sample_valid,
  output logic         sample_ready,
  input  logic [31:0]  sample_time,
  input  logic [FINGER_WORD_BITS-1:0] sample_data,

  // every unit has cleared its user sums
  input  logic         units_ready,

  // window writes
  output logic         window_write,
  output logic [8:0]   window_address,
  output logic [16*FINGER_PART_BITS-1:0] window_data,

  // rounds
  output logic         round_ready,
  output logic         round_start,
  output logic         round_running,
  output logic [3:0]   round_position,
  output logic [30:0]  round_now,
  output logic [15:0]  frame_chip,

  output logic         sample_gap
);

  localparam int PART = FINGER_PART_BITS;
  localparam logic [15:0] CHIPS_PER_FRAME_16 = 16'(CHIPS_PER_FRAME);

  // Sample writer: each sample goes into the windows four times, once per
  // chip value c as conj(c) f, with a negative part as its one's complement.
  typedef enum logic [1:0] {PRIME, REDUCE, READY} prime_state_t;

  prime_state_t          prime_state;
  logic [7:0][2*PART-1:0] sample_pairs, held_pairs;
  logic [6:0]            held_address;
  logic                  writing;
  logic [1:0]            variant;
  logic [31:0]           last_time;
  logic [4:0]            ahead;
  logic                  accept, primed_accept;

  assign sample_ready = (!writing || variant == 2'd3) && (prime_state == PRIME || ahead <= 5'd14);
  assign accept = sample_valid && sample_ready;
  assign primed_accept = accept && prime_state != PRIME;

  // each sample as I + Q and I - Q
  always_comb
    for (int a = 0; a < 8; a++) begin
      logic signed [FINGER_BITS-1:0] part_i, part_q;
      {part_i, part_q} = sample_data[FINGER_SAMPLE_BITS * a +: FINGER_SAMPLE_BITS];
      sample_pairs[a] = {PART'(part_i) + PART'(part_q), PART'(part_i) - PART'(part_q)};
    end

  always_ff @(posedge clk)
    if (rst)
      writing <= 1'b0;
    else if (accept && (prime_state != PRIME || !sample_time[0])) begin
      writing <= 1'b1;
      variant <= '0;
    end else if (writing) begin
      variant <= variant + 2'd1;
      if (variant == 2'd3)
        writing <= 1'b0;
    end

  always_ff @(posedge clk)
    if (accept) begin
      held_pairs <= sample_pairs;
      held_address <= sample_time[6:0];
      last_time <= sample_time;
    end

  always_comb begin
    logic match;
    match = variant[0] == variant[1];
    for (int a = 0; a < 8; a++) begin
      logic [PART-1:0] sum, difference;
      {sum, difference} = held_pairs[a];
      window_data[2 * PART * a +: 2 * PART] = {(match ? sum : difference) ^ {PART{variant[0]}},
                                               (match ? difference : sum) ^ {PART{!variant[1]}}};
    end
    window_write = writing;
    window_address = {variant, held_address};
  end

  // Round engine: prime on an even sample, reduce its round number modulo a
  // frame of chips, then start a round once its three samples are in. Round r
  // reads samples up to 2r + 2, and ahead counts the samples beyond 2r.
  // A gap in the sample times primes again, so that the rounds follow the
  // samples' own times after a jump of the aligned time. The new count is
  // taken only between rounds, because a running round still counts on.
  logic [16:0] remainder;
  logic [4:0]  reduce_bit;
  logic        end_round, gap, prime;

  assign gap = primed_accept && sample_time != last_time + 32'd1;
  assign prime = accept && !sample_time[0] && !round_running && !round_start
                 && (prime_state == PRIME || gap);
  assign round_ready = prime_state == READY;
  assign end_round = round_running && round_position == 4'd15;
  assign round_start = prime_state == READY && units_ready && ahead >= 5'd2 && (!round_running || end_round);

  function automatic logic [15:0] chip_step(logic [15:0] chip);
    return chip == CHIPS_PER_FRAME_16 - 16'd1 ? 16'd0 : chip + 16'd1;
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      prime_state <= PRIME;
      round_running <= 1'b0;
      round_position <= '0;
      sample_gap <= 1'b0;
      ahead <= '0;
    end else begin
      case (prime_state)
        PRIME: ;
        REDUCE: begin
          logic [16:0] doubled, reduced;
          logic [17:0] difference;
          doubled = {remainder[15:0], round_now[reduce_bit]};
          difference = {1'b0, doubled} - 18'(CHIPS_PER_FRAME);
          reduced = difference[17] ? doubled : difference[16:0];
          remainder <= reduced;
          reduce_bit <= reduce_bit - 5'd1;
          if (reduce_bit == 5'd0) begin
            prime_state <= READY;
            frame_chip <= reduced[15:0];
          end
        end
        READY: ;
        default: prime_state <= PRIME;
      endcase

      if (prime) begin
        prime_state <= REDUCE;
        round_now <= sample_time[31:1];
        remainder <= '0;
        reduce_bit <= 5'd30;
      end else if (gap)
        prime_state <= PRIME;

      ahead <= prime ? 5'd0 : ahead + 5'(primed_accept) - (round_start ? 5'd2 : 5'd0);
      if (gap)
        sample_gap <= 1'b1;

      if (round_start) begin
        round_running <= 1'b1;
        round_position <= '0;
      end else if (round_running) begin
        round_position <= round_position + 4'd1;
        if (end_round)
          round_running <= 1'b0;
      end
      if (end_round) begin
        round_now <= round_now + 31'd1;
        frame_chip <= chip_step(frame_chip);
      end
    end

endmodule
