// Reset handshake between the two sides of a clock crossing.
// A side in reset asks its peer to flush and, once released, waits until the
// peer has acknowledged and dropped the acknowledge again before it counts
// as running. A side is ready only while both sides are running, so a reset
// on either side flushes both and neither is ready until both are released.
// The acknowledge flop is never reset, so a side still answers its peer while
// it is held in reset itself.
module reset_handshake (
  input  logic clk_a,
  input  logic rst_a,
  output logic ready_a,

  input  logic clk_b,
  input  logic rst_b,
  output logic ready_b
);

  logic request_a, acknowledge_a, running_a;
  logic request_b, acknowledge_b, running_b;

  reset_handshake_side side_a (
    .clk              (clk_a),
    .rst              (rst_a),
    .peer_request     (request_b),
    .peer_acknowledge (acknowledge_b),
    .peer_running     (running_b),
    .request          (request_a),
    .acknowledge      (acknowledge_a),
    .running          (running_a),
    .ready            (ready_a)
  );

  reset_handshake_side side_b (
    .clk              (clk_b),
    .rst              (rst_b),
    .peer_request     (request_a),
    .peer_acknowledge (acknowledge_a),
    .peer_running     (running_a),
    .request          (request_b),
    .acknowledge      (acknowledge_b),
    .running          (running_b),
    .ready            (ready_b)
  );

endmodule
