// Register bus bridge from clk_sys to a target clock.
// One request at a time crosses in a word handshake and its answer comes back
// in a second one. A target that is in reset, or not yet linked after a
// reset, is given WAIT_CYCLES to link before the request is answered with
// status 2, and a target reset during a request answers status 2 at once.
// If clk_sys is reset while the target is still working, the target's late
// answer is dropped so it cannot be taken for the answer to a newer request.
module reg_bridge #(
  parameter int WAIT_CYCLES = 32,
  parameter int COPY_DATA_BITS = 32
) (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        sys_valid,
  input  logic        sys_write,
  input  logic [15:0] sys_addr,
  input  logic [31:0] sys_wdata,
  output logic        sys_done,
  output logic [2:0]  sys_status,
  output logic [31:0] sys_rdata,
  output logic [31:0] sys_aux,

  input  logic        clk_target,
  input  logic        rst_target,
  output logic        target_valid,
  output logic        target_write,
  output logic [15:0] target_addr,
  output logic [31:0] target_wdata,
  input  logic        target_done,
  input  logic [2:0]  target_status,
  input  logic [31:0] target_rdata,
  input  logic [31:0] target_aux,

  // a kept copy of the request for a second block of target registers
  output logic        copy_valid,
  output logic        copy_write,
  output logic [15:0] copy_addr,
  output logic [COPY_DATA_BITS-1:0] copy_wdata
);

  localparam logic [2:0] STATUS_IN_RESET = 3'd2;

  logic        request_send, request_ready, request_link;
  logic        request_arrived, request_take, request_link_target;
  logic [48:0] request_word, request_out;
  logic        answer_send, answer_ready, answer_link_target;
  logic        answer_arrived, answer_link;
  logic [66:0] answer_word, answer_out;

  word_handshake #(.WIDTH(49)) request_channel (
    .src_clk   (clk_sys),
    .src_rst   (rst_sys),
    .src_valid (request_send),
    .src_data  (request_word),
    .src_ready (request_ready),
    .src_link  (request_link),
    .dst_clk   (clk_target),
    .dst_rst   (rst_target),
    .dst_valid (request_arrived),
    .dst_data  (request_out),
    .dst_ready (request_take),
    .dst_link  (request_link_target)
  );

  word_handshake #(.WIDTH(67)) answer_channel (
    .src_clk   (clk_target),
    .src_rst   (rst_target),
    .src_valid (answer_send),
    .src_data  (answer_word),
    .src_ready (answer_ready),
    .src_link  (answer_link_target),
    .dst_clk   (clk_sys),
    .dst_rst   (rst_sys),
    .dst_valid (answer_arrived),
    .dst_data  (answer_out),
    .dst_ready (1'b1),
    .dst_link  (answer_link)
  );

  // system side
  typedef enum logic [1:0] {SYS_IDLE, SYS_LINK, SYS_ANSWER} sys_state_t;
  sys_state_t sys_state;
  // counts down through zero, so the top bit alone marks the timeout
  localparam int WAIT_BITS = $clog2(WAIT_CYCLES + 1) + 1;
  logic [WAIT_BITS-1:0] wait_count;

  // The answer is held as it arrives, and a status 2 answer is a flag over
  // it. The decision to fail a request then sets one flop instead of
  // driving the reset pins of 67, which had taken 8.1 ns from the hand-off.
  logic        failed;
  logic [66:0] answer_held;

  assign {sys_status, sys_rdata, sys_aux} = failed ? {STATUS_IN_RESET, 64'd0} : answer_held;

  assign request_send = sys_state == SYS_LINK && request_ready && answer_link;

  always_ff @(posedge clk_sys)
    if (answer_arrived)
      answer_held <= answer_out;

  always_ff @(posedge clk_sys) begin
    sys_done <= 1'b0;
    if (rst_sys) begin
      sys_state <= SYS_IDLE;
    end else begin
      case (sys_state)
        SYS_IDLE:
          if (sys_valid) begin
            request_word <= {sys_write, sys_addr, sys_wdata};
            wait_count <= WAIT_BITS'(WAIT_CYCLES - 1);
            sys_state <= SYS_LINK;
          end

        SYS_LINK:
          if (request_send) begin
            sys_state <= SYS_ANSWER;
          end else if (wait_count[WAIT_BITS-1]) begin
            sys_done <= 1'b1;
            failed <= 1'b1;
            sys_state <= SYS_IDLE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end

        default:
          if (answer_arrived) begin
            sys_done <= 1'b1;
            failed <= 1'b0;
            sys_state <= SYS_IDLE;
          end else if (!request_link || !answer_link) begin
            sys_done <= 1'b1;
            failed <= 1'b1;
            sys_state <= SYS_IDLE;
          end
      endcase
    end
  end

  // target side
  typedef enum logic [1:0] {TARGET_IDLE, TARGET_BUSY, TARGET_ANSWER} target_state_t;
  target_state_t target_state;
  logic target_stale;

  assign request_take = target_state == TARGET_IDLE;
  assign answer_send = target_state == TARGET_ANSWER && answer_ready;

  always_ff @(posedge clk_target) begin
    target_valid <= 1'b0;
    if (rst_target) begin
      target_state <= TARGET_IDLE;
    end else begin
      case (target_state)
        TARGET_IDLE:
          if (request_arrived) begin
            target_valid <= 1'b1;
            {target_write, target_addr, target_wdata} <= request_out;
            target_stale <= 1'b0;
            target_state <= TARGET_BUSY;
          end

        TARGET_BUSY: begin
          if (!answer_link_target)
            target_stale <= 1'b1;
          if (target_done) begin
            answer_word <= {target_status, target_rdata, target_aux};
            target_state <= target_stale || !answer_link_target ? TARGET_IDLE : TARGET_ANSWER;
          end
        end

        default:
          if (!answer_link_target || answer_ready)
            target_state <= TARGET_IDLE;
      endcase
    end
  end

  // The copy is loaded with the request and kept apart from it, so that each
  // set of registers can sit by the block that decodes it.
  (* keep *)
  always_ff @(posedge clk_target) begin
    copy_valid <= 1'b0;
    if (!rst_target && request_take && request_arrived) begin
      copy_valid <= 1'b1;
      copy_write <= request_out[48];
      copy_addr <= request_out[47:32];
      copy_wdata <= request_out[COPY_DATA_BITS-1:0];
    end
  end

endmodule
