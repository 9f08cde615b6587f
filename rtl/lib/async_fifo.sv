// Dual-clock FIFO with gray-coded pointers and a reset handshake.
// Only the committed write pointer crosses to the read side. With PACKET set,
// words become visible at wr_commit and wr_discard drops everything written
// since the last commit, so a reader never sees part of a frame. A reset on
// either side empties the FIFO, and both ports stay not-ready until both
// sides have been released.
module async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH_LOG2 = 9,
  parameter bit PACKET = 1'b0,
  parameter bit FULL_STAGE = 1'b0,
  parameter bit EMPTY_STAGE = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  input  logic             wr_commit,
  input  logic             wr_discard,
  output logic             wr_link,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_link
);

  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  reset_handshake handshake (
    .clk_a   (wr_clk),
    .rst_a   (wr_rst),
    .ready_a (wr_link),
    .clk_b   (rd_clk),
    .rst_b   (rd_rst),
    .ready_b (rd_link)
  );

  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  // write side
  logic [PW-1:0] write_pointer, commit_pointer, commit_gray;
  (* async_reg = "true" *) logic [PW-1:0] read_gray_meta, read_gray_sync;
  logic [PW-1:0] read_gray;
  logic [PW-1:0] write_gray;
  logic full;

  assign wr_ready = wr_link && !full;

  logic write_enable;
  assign write_enable = wr_valid && wr_ready;

  always_ff @(posedge wr_clk)
    if (write_enable)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= wr_data;

  // the incremented pointer is kept ready, so a write is a select, not an add
  logic [PW-1:0] write_next, write_next_gray;

  always_ff @(posedge wr_clk) begin
    if (!wr_link) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_next <= PW'(1);
      write_next_gray <= to_gray(PW'(1));
      commit_pointer <= '0;
      commit_gray <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      if (PACKET && wr_discard) begin
        write_pointer <= commit_pointer;
        write_gray <= commit_gray;
        write_next <= commit_pointer + 1'b1;
        write_next_gray <= to_gray(commit_pointer + 1'b1);
      end else begin
        if (write_enable) begin
          write_pointer <= write_next;
          write_gray <= write_next_gray;
          write_next <= write_next + 1'b1;
          write_next_gray <= to_gray(write_next + 1'b1);
        end
        if (!PACKET || wr_commit) begin
          commit_pointer <= write_enable ? write_next : write_pointer;
          commit_gray <= write_enable ? write_next_gray : write_gray;
        end
      end
    end
  end

  // With FULL_STAGE the full flag is a register, worked out from the write
  // pointer as it will be and the read pointer as synchronized now. Space
  // freed by a read is then seen a cycle later, and the pointer compare stays
  // out of the memory's write enables (a 36-bit EBR takes its byte enables on
  // address pins). As on the read side, the writer's valid only picks one of
  // the compares.
  if (FULL_STAGE) begin : g_full_stage
    logic [PW-1:0] read_gray_full;
    logic          full_q, full_now, full_after_write, full_after_discard;

    assign read_gray_full = {~read_gray_sync[PW-1:PW-2], read_gray_sync[PW-3:0]};
    assign full_now = write_gray == read_gray_full;
    assign full_after_write = write_next_gray == read_gray_full;
    assign full_after_discard = commit_gray == read_gray_full;

    always_ff @(posedge wr_clk)
      if (PACKET && wr_discard)
        full_q <= wr_link && full_after_discard;
      else
        full_q <= wr_link && (write_enable ? full_after_write : full_now);

    assign full = full_q;
  end else begin : g_full
    assign full = write_gray == {~read_gray_sync[PW-1:PW-2], read_gray_sync[PW-3:0]};
  end

  // read side, memory register then output register so that block RAM
  // clock-to-output never meets fabric logic in the same cycle
  logic [PW-1:0] read_pointer, read_next, read_next_gray;
  (* async_reg = "true" *) logic [PW-1:0] write_gray_meta, write_gray_sync;
  logic [WIDTH-1:0] memory_data;
  logic memory_valid, output_valid, empty, fetch, move;

  assign move = memory_valid && (!output_valid || rd_ready);
  assign fetch = rd_link && !empty && (!memory_valid || move);
  assign rd_valid = output_valid && rd_link;

  // With EMPTY_STAGE the empty flag is a register, worked out from the read
  // pointer as it will be and the write pointer as synchronized now. A word
  // committed on the write side is then seen a cycle later, and the memory's
  // read enable depends on flops and rd_ready only. While linked, the
  // synchronized write pointer only moves ahead, so the flag can only err
  // towards empty. Both pointer compares are made from flops and fetch only
  // picks one, because fetch carries the reader's ready and its reset.
  if (EMPTY_STAGE) begin : g_empty_stage
    logic empty_q, empty_now, empty_after_fetch;

    assign empty_now = read_gray == write_gray_sync;
    assign empty_after_fetch = read_next_gray == write_gray_sync;

    always_ff @(posedge rd_clk)
      empty_q <= !rd_link || (fetch ? empty_after_fetch : empty_now);

    assign empty = empty_q;
  end else begin : g_empty
    assign empty = read_gray == write_gray_sync;
  end

  always_ff @(posedge rd_clk)
    if (fetch)
      memory_data <= memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk)
    if (move)
      rd_data <= memory_data;

  always_ff @(posedge rd_clk) begin
    if (!rd_link) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_next <= PW'(1);
      read_next_gray <= to_gray(PW'(1));
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      memory_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      write_gray_meta <= commit_gray;
      write_gray_sync <= write_gray_meta;
      if (fetch) begin
        read_pointer <= read_next;
        read_gray <= read_next_gray;
        read_next <= read_next + 1'b1;
        read_next_gray <= to_gray(read_next + 1'b1);
      end
      if (fetch)
        memory_valid <= 1'b1;
      else if (move)
        memory_valid <= 1'b0;
      if (move)
        output_valid <= 1'b1;
      else if (rd_ready)
        output_valid <= 1'b0;
    end
  end

endmodule
