// Toggle handshake that carries single words between two clocks.
// The source flips its toggle with the word held steady, and the destination
// takes the word when the synchronized toggle differs from its last-seen
// copy, which doubles as the acknowledge. While either side is in reset or
// handshaking, the destination loads its last-seen flop from the synchronized
// toggle, so a word sent into a reset is never delivered after the release.
module word_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_link,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_ready,
  output logic             dst_link
);

  reset_handshake handshake (
    .clk_a   (src_clk),
    .rst_a   (src_rst),
    .ready_a (src_link),
    .clk_b   (dst_clk),
    .rst_b   (dst_rst),
    .ready_b (dst_link)
  );

  // source
  logic toggle = 1'b0;
  logic seen = 1'b0;
  logic seen_sync;
  logic [WIDTH-1:0] held;

  sync_bits sync_seen (.clk(src_clk), .d(seen), .q(seen_sync));

  assign src_ready = src_link && toggle == seen_sync;

  always_ff @(posedge src_clk)
    if (src_valid && src_ready) begin
      held <= src_data;
      toggle <= !toggle;
    end

  // destination
  logic toggle_sync;

  sync_bits sync_toggle (.clk(dst_clk), .d(toggle), .q(toggle_sync));

  assign dst_valid = dst_link && toggle_sync != seen;

  always_ff @(posedge dst_clk) begin
    if (!dst_link)
      seen <= toggle_sync;
    else if (dst_valid && dst_ready)
      seen <= toggle_sync;
  end

  // held is steady for at least two destination cycles before the toggle is seen
  assign dst_data = held;

endmodule
