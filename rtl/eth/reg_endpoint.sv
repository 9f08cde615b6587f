// Register endpoint of the host link. It takes one request payload at a time,
// executes it on the register bus only when its epoch is current and its
// sequence number is the next expected one, answers a repeat of the last
// number from the stored response, and answers anything else with status 1.
// Epoch, expected number and stored response have power-on values and no
// reset, and the epoch steps on every reset after the first release.
module reg_endpoint (
  input  logic        clk,
  input  logic        rst,

  // request payload, good frames of our EtherType only
  input  logic        req_valid,
  input  logic [31:0] req_data,
  input  logic        req_last,
  output logic        req_ready,

  // response payload
  output logic        resp_valid,
  output logic [31:0] resp_data,
  output logic        resp_last,
  input  logic        resp_ready,

  // register bus master
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [2:0]  reg_status,
  input  logic [31:0] reg_rdata,
  input  logic [31:0] reg_aux
);

  localparam logic [7:0] TYPE_REQUEST = 8'h01;
  localparam logic [7:0] TYPE_RESPONSE = 8'h81;
  localparam logic [2:0] STATUS_EXECUTED = 3'd0;
  localparam logic [2:0] STATUS_WRONG = 3'd1;
  localparam logic [15:0] RESET_ADDR = 16'h0004;
  localparam int SYS_RESET_BIT = 5;

  typedef enum logic [2:0] {RECEIVE, CHECK, DECIDE, ACCESS, RESPOND, HOLD} state_t;
  state_t state;

  // Protocol state takes its value from the bitstream and has no reset, so
  // that it survives every reset except power-on.
  /* verilator lint_off PROCASSINIT */
  logic        running = 1'b0;
  logic [15:0] epoch = '0;
  logic [15:0] next_seq = '0;
  logic [2:0]  stored_status = STATUS_WRONG;
  logic [15:0] stored_seq = '0;
  logic [15:0] stored_epoch = '0;
  logic [15:0] stored_addr = '0;
  logic [31:0] stored_data = '0;
  logic [31:0] stored_aux = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      if (running)
        epoch <= epoch + 16'd1;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // request capture
  logic [1:0]  word_count;
  logic        complete;
  logic [31:0] header, address_word, data_word;

  wire [7:0]  request_type = header[31:24];
  wire [7:0]  request_op = header[23:16];
  wire [15:0] request_seq = header[15:0];
  wire [15:0] request_epoch = address_word[31:16];
  wire [15:0] request_addr = address_word[15:0];

  assign req_ready = state == RECEIVE && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else if (req_valid && req_ready) begin
      case (word_count)
        2'd0: header <= req_data;
        2'd1: address_word <= req_data;
        2'd2: data_word <= req_data;
        default: ;
      endcase
      if (req_last) begin
        complete <= word_count[1];
        word_count <= '0;
      end else if (word_count != 2'd3) begin
        word_count <= word_count + 2'd1;
      end
    end
  end

  wire frame_ok = complete && request_type == TYPE_REQUEST && request_op[7:1] == '0;
  wire current_epoch = request_epoch == epoch;
  wire is_next = request_seq == next_seq;
  wire is_repeat = request_seq == next_seq - 16'd1;

  // The checks of a request are registered in a cycle of their own, so that
  // the 16-bit compares do not sit in front of the access registers' enables.
  logic frame_ok_q, epoch_q, next_q, repeat_q;

  always_ff @(posedge clk) begin
    frame_ok_q <= frame_ok;
    epoch_q <= current_epoch;
    next_q <= is_next;
    repeat_q <= is_repeat;
  end
  wire sys_reset_write = request_op[0] && request_addr == RESET_ADDR
                         && data_word[SYS_RESET_BIT];

  // response, from the store or a status 1 answer
  logic [1:0] answer_index;
  logic       reply_stored;
  logic       hold_after_answer;

  wire [2:0]  answer_status = reply_stored ? stored_status : STATUS_WRONG;
  wire [15:0] answer_seq = reply_stored ? stored_seq : next_seq;
  wire [15:0] answer_epoch = reply_stored ? stored_epoch : epoch;
  wire [15:0] answer_addr = reply_stored ? stored_addr : request_addr;

  assign resp_valid = state == RESPOND && !rst;
  assign resp_last = answer_index == 2'd3;

  always_comb begin
    case (answer_index)
      2'd0: resp_data = {TYPE_RESPONSE, 5'd0, answer_status, answer_seq};
      2'd1: resp_data = {answer_epoch, answer_addr};
      2'd2: resp_data = reply_stored ? stored_data : '0;
      default: resp_data = reply_stored ? stored_aux : '0;
    endcase
  end

  // sequencing
  always_ff @(posedge clk) begin
    reg_valid <= 1'b0;

    if (rst) begin
      state <= RECEIVE;
      answer_index <= '0;
      hold_after_answer <= 1'b0;
    end else begin
      case (state)
        RECEIVE:
          if (req_valid && req_last)
            state <= CHECK;

        CHECK:
          state <= DECIDE;

        DECIDE:
          if (!frame_ok_q) begin
            state <= RECEIVE;
          end else if (epoch_q && next_q) begin
            reg_valid <= 1'b1;
            reg_write <= request_op[0];
            reg_addr <= request_addr;
            reg_wdata <= data_word;
            state <= ACCESS;
          end else begin
            reply_stored <= epoch_q && repeat_q;
            state <= RESPOND;
          end

        ACCESS:
          if (reg_done) begin
            reply_stored <= 1'b1;
            hold_after_answer <= sys_reset_write && reg_status == STATUS_EXECUTED;
            state <= RESPOND;
          end

        RESPOND:
          if (resp_ready) begin
            answer_index <= answer_index + 2'd1;
            if (resp_last)
              state <= hold_after_answer ? HOLD : RECEIVE;
          end

        // Nothing more is taken until the sys reset that this write asked
        // for, so that reset never lands in the middle of a bus access.
        HOLD: ;

        default:
          state <= RECEIVE;
      endcase
    end
  end

  // A done in the first cycle of a reset is dropped with its access, so the
  // stored response and number only ever change outside reset.
  always_ff @(posedge clk) begin
    if (!rst && state == ACCESS && reg_done) begin
      stored_status <= reg_status;
      stored_seq <= request_seq;
      stored_epoch <= epoch;
      stored_addr <= request_addr;
      stored_data <= reg_rdata;
      stored_aux <= reg_aux;
      next_seq <= next_seq + 16'd1;
    end
  end

endmodule
