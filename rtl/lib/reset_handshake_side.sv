// One side of a reset handshake
module reset_handshake_side (
  input  logic clk,
  input  logic rst,
  input  logic peer_request,
  input  logic peer_acknowledge,
  input  logic peer_running,
  output logic request,
  output logic acknowledge,
  output logic running,
  output logic ready
);

  logic peer_request_sync, peer_acknowledge_sync, peer_running_sync;

  sync_bits #(.WIDTH(3)) sync_peer (
    .clk (clk),
    .d   ({peer_request, peer_acknowledge, peer_running}),
    .q   ({peer_request_sync, peer_acknowledge_sync, peer_running_sync})
  );

  // answer the peer, even in reset
  logic acknowledge_q = 1'b0;

  always_ff @(posedge clk)
    acknowledge_q <= peer_request_sync;

  // own release: request, then wait for the acknowledge to fall
  typedef enum logic [1:0] {REQUEST, RELEASE, RUN} state_t;
  state_t state = REQUEST;
  logic request_q = 1'b1;
  logic running_q = 1'b0;
  logic ready_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= REQUEST;
      request_q <= 1'b1;
      running_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      case (state)
        REQUEST:
          if (peer_acknowledge_sync) begin
            state <= RELEASE;
            request_q <= 1'b0;
          end
        RELEASE:
          if (!peer_acknowledge_sync) begin
            state <= RUN;
            running_q <= 1'b1;
          end
        default: ;
      endcase
      ready_q <= state == RUN && peer_running_sync;
    end
  end

  assign request = request_q;
  assign acknowledge = acknowledge_q;
  assign running = running_q;
  assign ready = ready_q;

endmodule
