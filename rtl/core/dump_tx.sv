// Grid dump of one held page as 32 payloads of 256 cells. A block of 16 cells is
// read only when the previous one has left, so the page is read at the pace of
// the stream. When the engine wants its page back, the payload in progress ends
// after the blocks already read, the unread cells are cleared and the page goes back.
module dump_tx
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic              start_engine,
  input  logic [5:0]        start_user,
  input  logic [15:0]       start_count,
  output logic              busy,
  output logic              engine,
  input  logic [1:0]        page_wanted,

  // reads through the detector, returned four cycles after the grant
  output logic              rd_request,
  input  logic              rd_grant,
  output logic [8:0]        rd_addr,
  output logic              rd_load,
  input  logic              rd_return,
  input  logic              rd_return_load,
  input  logic [15:0][31:0] rd_cells,

  output logic              release_page,
  output logic              truncated,

  output logic              dump_valid,
  input  logic              dump_ready,
  output logic [31:0]       dump_data,
  output logic              dump_last
);

  localparam logic [7:0] TYPE_DUMP = 8'h11;

  logic [5:0]  user;
  logic [15:0] count;
  logic        held, cut;
  logic [9:0]  next_addr;
  logic [2:0]  in_flight;

  logic [31:0] buffer [16];
  logic        buffer_full;
  logic [3:0]  buffer_word;
  logic [8:0]  buffer_addr, load_addr;
  logic        in_payload, header_next;

  logic wanted, stopping, all_read, out_free;
  logic word_end, block_final;
  logic fetch_want, fetch_issue, sweep_want, issue;
  logic payload_start, move_cell, cell_last;

  // the cut acts a cycle after the request, to keep page_wanted off the stream logic
  assign wanted = held && page_wanted[engine];
  assign stopping = cut;
  assign all_read = next_addr[9];
  assign out_free = !dump_valid || dump_ready;
  assign word_end = buffer_word == 4'd15;
  assign block_final = buffer_addr[3:0] == 4'd15;

  // The last word of a block leaves only together with the next read, or as
  // the end of its payload, so last never changes on a waiting word.
  assign fetch_want = held && !stopping && !all_read && in_flight == 3'd0
                      && (!buffer_full || (out_free && in_payload && !header_next && word_end));
  assign sweep_want = held && stopping && !all_read;
  assign rd_request = fetch_want || sweep_want;
  assign rd_load = fetch_want;
  assign rd_addr = next_addr[8:0];
  assign issue = rd_request && rd_grant;
  assign fetch_issue = fetch_want && rd_grant;

  logic        start_ready, header_ready, cell_ready, word_ready;
  logic [31:0] next_word;

  assign start_ready = !in_payload && buffer_full && !stopping;
  assign header_ready = in_payload && header_next;
  assign cell_ready = in_payload && !header_next && buffer_full
                      && (!word_end || block_final || stopping || fetch_issue);
  assign word_ready = start_ready || header_ready || cell_ready;
  assign payload_start = out_free && start_ready;
  assign move_cell = out_free && cell_ready;
  assign cell_last = word_end && (block_final || stopping);

  // the output word is chosen without dump_ready, which then only enables the load
  always_comb
    if (!in_payload)
      next_word = {TYPE_DUMP, 8'(VARIANT), 7'd0, engine, 2'd0, user};
    else if (header_next)
      next_word = {count, 3'd0, buffer_addr[8:4], 8'd0};
    else
      next_word = buffer[buffer_word];

  // The cells need no reset, which keeps the core reset off their 512 enables.
  always_ff @(posedge clk)
    if (busy && !start && rd_return && rd_return_load)
      for (int c = 0; c < 16; c++)
        buffer[c] <= rd_cells[c];

  always_ff @(posedge clk) begin
    release_page <= 1'b0;
    truncated <= 1'b0;
    if (rst) begin
      busy <= 1'b0;
      held <= 1'b0;
      cut <= 1'b0;
      engine <= 1'b0;
      next_addr <= '0;
      in_flight <= '0;
      buffer_full <= 1'b0;
      in_payload <= 1'b0;
      header_next <= 1'b0;
      dump_valid <= 1'b0;
      dump_last <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      held <= 1'b1;
      cut <= 1'b0;
      engine <= start_engine;
      user <= start_user;
      count <= start_count;
      next_addr <= '0;
      in_flight <= '0;
      buffer_full <= 1'b0;
      buffer_word <= '0;
      in_payload <= 1'b0;
      header_next <= 1'b0;
    end else if (busy) begin
      // page
      if (wanted && !cut && !all_read) begin
        cut <= 1'b1;
        truncated <= 1'b1;
      end
      if (issue)
        next_addr <= next_addr + 10'd1;
      if (fetch_issue)
        load_addr <= next_addr[8:0];
      in_flight <= in_flight + 3'(issue) - 3'(rd_return);
      if (held && all_read && in_flight == 3'd0 && !issue) begin
        held <= 1'b0;
        release_page <= 1'b1;
      end

      // buffer
      if (rd_return && rd_return_load) begin
        buffer_full <= 1'b1;
        buffer_word <= '0;
        buffer_addr <= load_addr;
      end else if (!in_payload && buffer_full && stopping) begin
        buffer_full <= 1'b0;
      end

      // stream
      if (out_free) begin
        dump_valid <= word_ready;
        dump_data <= next_word;
        dump_last <= !in_payload || header_next ? 1'b0 : cell_last;
      end
      if (payload_start) begin
        in_payload <= 1'b1;
        header_next <= 1'b1;
      end else if (out_free && header_ready) begin
        header_next <= 1'b0;
      end else if (move_cell) begin
        buffer_word <= buffer_word + 4'd1;
        if (word_end) begin
          buffer_full <= 1'b0;
          if (cell_last)
            in_payload <= 1'b0;
        end
      end

      if (!held && !buffer_full && !in_payload && !dump_valid)
        busy <= 1'b0;
    end
  end

endmodule
