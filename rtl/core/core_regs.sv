// Core register block: direct registers, the shadow tables and the commit handshake.
// Writes to shadowed registers only change the shadow. The user table and the
// steering weights are written through to the engines, which keep their own
// shadow copies, and are read back from one block RAM mirror here. The finger
// bank reads the user table from a distributed RAM copy of its own. Neither
// RAM can be cleared by the reset, so both are swept with zeros after it, and
// a request that arrives during the sweep waits for its end. A COMMIT write is
// held open until each engine has switched at its own user boundary and has
// finished copying the steering shadow into its new bank, and then completes
// with both boundary times. Shadow writes that reach the block while a commit
// is open are refused.
module core_regs
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int USERS = users(VARIANT),
  localparam int USER_BITS = $clog2(USERS)
) (
  input  logic        clk,
  input  logic        rst,

  // register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [2:0]  reg_status,
  output logic [31:0] reg_rdata,
  output logic [31:0] reg_aux,

  // direct settings
  input  logic [31:0] sample_time,
  output logic [5:0]  latency,
  output logic        retime,
  output logic [4:0]  filter_shift,
  output logic        dump_request,
  output logic [5:0]  dump_user,
  input  logic        dump_started,

  // user table write-through
  output logic        user_we,
  output logic [5:0]  user_index,
  output logic [1:0]  user_field,
  output logic [23:0] user_wdata,

  // user table read-back for the finger bank: every bank's entry of a row,
  // a cycle later
  input  logic [3:0]  table_row,
  output logic [USERS/16-1:0][41:0] table_entries,

  // shadow settings
  output logic [7:0]             accum_count,
  output logic [7:0]             threshold,
  output logic [3:0]             lms_step,

  // steering shadow write-through
  output logic        steer_we,
  output logic        steer_engine,
  output logic [3:0]  steer_beam,
  output logic [2:0]  steer_antenna,
  output logic [19:0] steer_weight,

  // commit handshake with the engines
  output logic        commit_req,
  input  logic [1:0]  commit_ack,
  input  logic [1:0][31:0] commit_time,
  input  logic [1:0]  copy_busy,
  input  logic [1:0][15:0] table_version
);

  localparam logic [15:0] ADDR_SAMPLE_TIME = 16'h0005;
  localparam logic [15:0] ADDR_LATENCY = 16'h0006;
  localparam logic [15:0] ADDR_RETIME = 16'h0007;
  localparam logic [15:0] ADDR_FILTER_SHIFT = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_TABLE_VERSION = 16'h0011;
  localparam logic [15:0] ADDR_DUMP_REQUEST = 16'h0012;
  localparam logic [15:0] ADDR_ACCUM_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0021;
  localparam logic [15:0] ADDR_LMS_STEP = 16'h0022;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd3;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd4;
  localparam logic [2:0] STATUS_COMMIT_PENDING = 3'd5;
  localparam logic [2:0] STATUS_OUT_OF_RANGE = 3'd6;

  // read-back mirror, steering weights below and user words above
  logic [23:0] mirror_read;
  logic        steer_we_reg;
  logic        read_pending;
  logic        read_steer;

  // address decode
  // Requests are registered on entry, because the address and data fan out to
  // every user table entry and to the mirrors. The address is decoded on the
  // way in, so the answer multiplexer reads one flag per register. The entry
  // registers hold the request until the next one and drive the write-through
  // ports, whose strobes are the only times the engines look at them.
  localparam int SWEEP_BITS = USER_BITS + 2;
  localparam int DIRECT = 10;
  localparam logic [DIRECT-1:0][15:0] DIRECT_ADDR = {
    ADDR_LMS_STEP, ADDR_THRESHOLD, ADDR_ACCUM_COUNT, ADDR_DUMP_REQUEST, ADDR_TABLE_VERSION,
    ADDR_COMMIT, ADDR_FILTER_SHIFT, ADDR_RETIME, ADDR_LATENCY, ADDR_SAMPLE_TIME
  };
  localparam int HIT_SAMPLE_TIME = 0;
  localparam int HIT_LATENCY = 1;
  localparam int HIT_RETIME = 2;
  localparam int HIT_FILTER_SHIFT = 3;
  localparam int HIT_COMMIT = 4;
  localparam int HIT_TABLE_VERSION = 5;
  localparam int HIT_DUMP_REQUEST = 6;
  localparam int HIT_ACCUM_COUNT = 7;
  localparam int HIT_THRESHOLD = 8;
  localparam int HIT_LMS_STEP = 9;

  logic        request_valid, request_write, request_blocked, request_waiting;
  logic        sweeping;
  logic [SWEEP_BITS-1:0] sweep_address;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [DIRECT-1:0] direct_hit;
  logic        user_hit, steer_hit, user_field_ok, no_register;

  function automatic logic [DIRECT-1:0] direct_match(logic [15:0] address);
    for (int r = 0; r < DIRECT; r++)
      direct_match[r] = address == DIRECT_ADDR[r];
  endfunction

  always_ff @(posedge clk) begin
    request_valid <= !rst && !sweeping && (reg_valid || request_waiting);
    request_waiting <= !rst && sweeping && (reg_valid || request_waiting);
    request_blocked <= commit_req;
    if (reg_valid) begin
      request_write <= reg_write;
      request_addr <= reg_addr[7:0];
      request_wdata <= reg_wdata;
      direct_hit <= direct_match(reg_addr);
      user_hit <= reg_addr[15:8] == 8'h01;
      steer_hit <= reg_addr[15:8] == 8'h04;
      user_field_ok <= reg_addr[1:0] != 2'd3 && 32'(reg_addr[7:2]) < USERS;
      no_register <= direct_match(reg_addr) == '0 && reg_addr[15:8] != 8'h01 && reg_addr[15:8] != 8'h04;
    end
  end

  // zero sweep of both RAMs, every user word of the mirror
  always_ff @(posedge clk)
    if (rst) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      sweeping <= sweep_address != '1;
    end

  logic shadow_refused, shadow_hit;
  logic [1:0] request_field;

  assign request_field = request_addr[1:0];
  assign shadow_refused = request_write && request_blocked;
  assign shadow_hit = direct_hit[HIT_ACCUM_COUNT] || direct_hit[HIT_THRESHOLD] || direct_hit[HIT_LMS_STEP];

  // value of a direct register read, one hit at most
  logic [31:0] direct_rdata;

  always_comb begin
    direct_rdata = '0;
    if (direct_hit[HIT_SAMPLE_TIME]) direct_rdata |= sample_time;
    if (direct_hit[HIT_LATENCY]) direct_rdata |= 32'(latency);
    if (direct_hit[HIT_FILTER_SHIFT]) direct_rdata |= 32'(filter_shift);
    if (direct_hit[HIT_TABLE_VERSION]) direct_rdata |= {table_version[1], table_version[0]};
    if (direct_hit[HIT_DUMP_REQUEST]) direct_rdata |= {23'd0, dump_request, 2'd0, dump_user};
    if (direct_hit[HIT_ACCUM_COUNT]) direct_rdata |= 32'(accum_count);
    if (direct_hit[HIT_THRESHOLD]) direct_rdata |= 32'(threshold);
    if (direct_hit[HIT_LMS_STEP]) direct_rdata |= 32'(lms_step);
  end

  localparam int MIRROR_BANKS = USERS / 16;

  logic        user_store;
  logic [23:0] store_data;

  // Commit bookkeeping, the engines' answers registered on entry. An engine's
  // time changes only with its acknowledgement, so the registered copy is
  // still its boundary when the commit completes.
  logic [1:0] switched, copy_seen;
  logic [1:0] ack_q, copy_busy_q;
  logic [1:0][31:0] ack_time_q;
  logic       commit_done;

  always_ff @(posedge clk) begin
    ack_q <= rst ? 2'b00 : commit_ack;
    copy_busy_q <= rst ? 2'b00 : copy_busy;
    ack_time_q <= commit_time;
  end

  // An engine's copy is taken as finished once its busy flag has been seen
  // high and then low again, which holds whether the copy starts with the
  // acknowledgement or after it. The answer waits for a free cycle of the
  // response registers.
  // The answer's data load whenever the commit is ready and no read answer
  // is due, because a request in the same cycle writes them again anyway.
  // That keeps request_valid out of the 64 data enables.
  logic commit_ready, commit_answer;

  assign commit_ready = commit_req && &switched && &copy_seen && copy_busy_q == 2'b00;
  assign commit_answer = commit_ready && !read_pending;
  assign commit_done = commit_answer && !request_valid;

  // The mirror is read from the address as it arrives, so its output register
  // is there for the answer a cycle after the request, as a plain read would be.
  // Address bit 8 parts the user words (0x01xx) from the steering weights
  // (0x04xx), and a user word sits at its own register offset. A steering and
  // a user write never share a cycle, because each follows its own request,
  // and no request runs during the sweep. A request that waited is read from
  // its entry registers. The sweep covers the user words only, so a steering
  // word reads the configured zero until it is written.
  ebr_sdp #(.WIDTH(24), .ZEROED(1'b1)) mirror (
    .clk       (clk),
    .wr_enable (steer_we_reg || user_we || sweeping),
    .wr_addr   (sweeping ? {1'b1, 8'(sweep_address)} : {!steer_we_reg, request_addr}),
    .wr_data   (steer_we_reg ? 24'(steer_weight) : store_data),
    .rd_addr   (request_waiting ? {user_hit, request_addr} : reg_addr[8:0]),
    .rd_data   (mirror_read)
  );


  always_ff @(posedge clk) begin
    if (rst) begin
      latency <= 6'(LATENCY_DEFAULT);
      filter_shift <= 5'(FILTER_SHIFT_DEFAULT);
      accum_count <= 8'(ACCUM_COUNT_DEFAULT);
      threshold <= 8'(THRESHOLD_DEFAULT);
      lms_step <= 4'(LMS_STEP_DEFAULT);
      dump_request <= 1'b0;
      dump_user <= '0;
      retime <= 1'b0;
      steer_we_reg <= 1'b0;
      commit_req <= 1'b0;
      switched <= '0;
      copy_seen <= '0;
      reg_done <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
      reg_aux <= '0;
      read_pending <= 1'b0;
      read_steer <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      retime <= 1'b0;
      steer_we_reg <= 1'b0;
      read_pending <= 1'b0;

      if (dump_started)
        dump_request <= 1'b0;

      // steering and user table reads return one cycle late from the mirror
      if (read_pending) begin
        reg_done <= 1'b1;
        reg_status <= STATUS_OK;
        if (read_steer)
          reg_rdata <= {6'd0, mirror_read[19:10], 6'd0, mirror_read[9:0]};
        else if (request_field == 2'd0)
          reg_rdata <= {31'd0, mirror_read[0]};
        else if (request_field == 2'd1)
          reg_rdata <= {8'd0, mirror_read};
        else
          reg_rdata <= {15'd0, mirror_read[16:0]};
      end

      // commit completes when both engines have switched and copied
      for (int e = 0; e < 2; e++) begin
        if (commit_req && ack_q[e])
          switched[e] <= 1'b1;
        if (commit_req && copy_busy_q[e])
          copy_seen[e] <= 1'b1;
      end
      if (commit_answer) begin
        reg_rdata <= ack_time_q[0];
        reg_aux <= ack_time_q[1];
      end
      if (commit_done) begin
        commit_req <= 1'b0;
        switched <= '0;
        copy_seen <= '0;
        reg_done <= 1'b1;
        reg_status <= STATUS_OK;
      end

      if (request_valid) begin
        reg_status <= STATUS_OK;
        reg_rdata <= direct_rdata;
        reg_aux <= '0;
        reg_done <= 1'b1;
        read_steer <= 1'b0;

        if (steer_hit) begin
          if (shadow_refused) begin
            reg_status <= STATUS_COMMIT_PENDING;
          end else if (request_write) begin
            steer_we_reg <= 1'b1;
          end else begin
            reg_done <= 1'b0;
            read_pending <= 1'b1;
            read_steer <= 1'b1;
          end
        end

        if (user_hit) begin
          if (!user_field_ok)
            reg_status <= STATUS_NO_REGISTER;
          else if (shadow_refused)
            reg_status <= STATUS_COMMIT_PENDING;
          else if (!request_write) begin
            reg_done <= 1'b0;
            read_pending <= 1'b1;
          end
        end

        if (no_register)
          reg_status <= STATUS_NO_REGISTER;

        // read-only registers
        if (request_write && (direct_hit[HIT_SAMPLE_TIME] || direct_hit[HIT_TABLE_VERSION]))
          reg_status <= STATUS_READ_ONLY;

        if (request_write && direct_hit[HIT_LATENCY])
          latency <= request_wdata[5:0];
        if (direct_hit[HIT_RETIME])
          retime <= request_write;
        if (request_write && direct_hit[HIT_FILTER_SHIFT])
          filter_shift <= request_wdata[4:0];
        if (request_write && direct_hit[HIT_DUMP_REQUEST]) begin
          dump_request <= request_wdata[8];
          dump_user <= request_wdata[5:0];
        end

        if (direct_hit[HIT_COMMIT]) begin
          if (shadow_refused) begin
            reg_status <= STATUS_COMMIT_PENDING;
          end else if (request_write) begin
            commit_req <= 1'b1;
            reg_done <= 1'b0;
          end
        end

        // shadowed registers
        if (shadow_hit && shadow_refused) begin
          reg_status <= STATUS_COMMIT_PENDING;
        end else if (request_write && direct_hit[HIT_ACCUM_COUNT]) begin
          if (request_wdata[7:0] < 8'(ACCUM_COUNT_MIN))
            reg_status <= STATUS_OUT_OF_RANGE;
          else
            accum_count <= request_wdata[7:0];
        end
        if (!request_blocked && request_write && direct_hit[HIT_THRESHOLD])
          threshold <= request_wdata[7:0];
        if (!request_blocked && request_write && direct_hit[HIT_LMS_STEP])
          lms_step <= request_wdata[3:0];
      end
    end
  end

  // User table copy for the finger bank and write-through. The copy is split
  // into banks of 16 entries, and a row read answers every bank's entry a
  // cycle later.
  assign user_store = request_valid && user_hit && request_write && user_field_ok && !request_blocked;

  // The copy is written from the write-through, a cycle after the request, so
  // that no address decode sits in front of its enables.
  logic [USER_BITS-1:0] store_slot;
  logic [3:0]           copy_row;

  assign user_index = request_addr[7:2];
  assign user_field = request_addr[1:0];
  assign user_wdata = request_wdata[23:0];
  assign store_slot = user_index[USER_BITS-1:0];
  assign store_data = sweeping ? 24'd0 : user_wdata;
  assign copy_row = sweeping ? sweep_address[3:0] : store_slot[3:0];

  for (genvar k = 0; k < MIRROR_BANKS; k++) begin : g_mirror
    logic        bank_store;
    logic        active_copy [16];
    logic [23:0] code_copy [16];
    logic [16:0] offset_copy [16];

    assign bank_store = user_we && store_slot[USER_BITS-1:4] == (USER_BITS-4)'(k);

    always_ff @(posedge clk) begin
      if (sweeping || bank_store && user_field == 2'd0)
        active_copy[copy_row] <= store_data[0];
      if (sweeping || bank_store && user_field == 2'd1)
        code_copy[copy_row] <= store_data;
      if (sweeping || bank_store && user_field == 2'd2)
        offset_copy[copy_row] <= store_data[16:0];
      table_entries[k] <= {active_copy[table_row], code_copy[table_row], offset_copy[table_row]};
    end
  end

  always_ff @(posedge clk)
    user_we <= !rst && user_store;

  // steering write-through
  assign steer_we = steer_we_reg;
  assign steer_engine = request_addr[7];
  assign steer_beam = request_addr[6:3];
  assign steer_antenna = request_addr[2:0];
  assign steer_weight = {request_wdata[25:16], request_wdata[9:0]};

endmodule
