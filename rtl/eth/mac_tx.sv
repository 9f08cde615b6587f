// Transmit MAC on clk_sys.
// A round-robin arbiter picks one of the payload sources, each of which holds
// only whole frames. With LAST_FIRST the last source is taken ahead of the
// others whenever it has a frame, and leaves their round-robin order alone.
// The framer sends preamble, SFD, MAC header, payload,
// zero padding to the minimum frame, FCS and the inter-frame gap. A PAUSE
// timer stops new frames from starting, never one already on the wire. The
// FCS is added one stage after the byte stream, so the CRC logic sees
// registered bytes only. If a source is flushed by a reset in mid-frame, the
// frame is cut short and sent with a wrong FCS so that the host drops it.
module mac_tx #(
  parameter int SOURCES = 3,
  parameter bit LAST_FIRST = 1'b0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [SOURCES-1:0] source_valid,
  input  logic [32:0]        source_data [SOURCES],
  output logic [SOURCES-1:0] source_ready,

  input  logic [47:0]        host_mac,
  input  logic [47:0]        dev_mac,

  input  logic               pause_valid,
  input  logic [15:0]        pause_quanta,

  output logic               tx_valid,
  output logic [7:0]         tx_data,
  output logic [SOURCES-1:0] frame_sent,
  output logic               paused
);

  localparam int MIN_PAYLOAD = 46;
  localparam int GAP_BYTES = 12;
  localparam int SOURCE_BITS = SOURCES > 1 ? $clog2(SOURCES) : 1;
  localparam int ROUND = LAST_FIRST ? SOURCES - 1 : SOURCES;

  // pause timer, one quantum is 64 byte times
  logic [21:0] pause_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pause_count <= '0;
      paused <= 1'b0;
    end else if (pause_valid) begin
      pause_count <= {pause_quanta, 6'd0};
      paused <= pause_quanta != '0;
    end else if (pause_count != '0) begin
      pause_count <= pause_count - 1'b1;
      paused <= pause_count != 22'd1;
    end
  end

  // byte stream
  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} state_t;
  typedef enum logic [1:0] {KIND_NONE, KIND_START, KIND_DATA, KIND_FCS} kind_t;

  state_t                 state;
  logic [SOURCE_BITS-1:0] grant, last_grant, pick;
  logic                   pick_any;
  logic [10:0]            count;
  logic [10:0]            payload_count;
  logic [111:0]           header;
  logic [31:0]            word;
  logic                   word_last;
  logic [1:0]             lane;
  kind_t                  kind;
  logic [7:0]             byte_q;
  logic                   frame_done;
  logic                   abort;

  // round-robin pick, registered and so one cycle behind the valids
  always_ff @(posedge clk) begin
    pick <= last_grant;
    pick_any <= 1'b0;
    for (int step = ROUND; step >= 1; step--) begin
      int candidate;
      candidate = (int'(last_grant) + step) % ROUND;
      if (source_valid[candidate]) begin
        pick <= SOURCE_BITS'(candidate);
        pick_any <= 1'b1;
      end
    end
    if (LAST_FIRST && source_valid[SOURCES-1]) begin
      pick <= SOURCE_BITS'(SOURCES - 1);
      pick_any <= 1'b1;
    end
    if (rst || state != IDLE)
      pick_any <= 1'b0;
  end

  // The granted source's valid and word, registered every cycle. A word is
  // taken at lane 0 and the source shows its next word a cycle later, so at
  // the next lane 0 the copy taken at lane 3 is current. This keeps the
  // five-way select of the sources out of the payload's decisions. A source
  // flushed at lane 3 is seen a word late, and its frame is still cut with
  // a wrong FCS.
  logic        grant_valid;
  logic [32:0] grant_data;

  always_ff @(posedge clk) begin
    grant_valid <= source_valid[grant];
    grant_data <= source_data[grant];
  end

  // A word is taken only at a lane 0 where grant_valid is up, so a source
  // that shows a word again in the cycle of an abort keeps it. The take is
  // registered a cycle ahead from the state, lane and the source's own
  // valid, so each FIFO's output enable sees a register and not the state
  // decode.
  logic [SOURCES-1:0] take;
  logic               word_next;

  assign word_next = state == HEADER && count == 11'd13
                     || state == PAYLOAD && lane == 2'd3 && !word_last;

  always_ff @(posedge clk)
    for (int k = 0; k < SOURCES; k++)
      take[k] <= !rst && word_next && int'(grant) == k && source_valid[k];

  assign source_ready = take;

  always_ff @(posedge clk) begin
    kind <= KIND_NONE;
    byte_q <= 8'd0;
    frame_done <= 1'b0;

    if (rst) begin
      state <= IDLE;
      last_grant <= SOURCE_BITS'(ROUND - 1);
      grant <= '0;
    end else begin
      case (state)
        // the header is loaded on every idle cycle, so its enable is the state alone
        IDLE: begin
          header <= {host_mac, dev_mac, stps_pkg::ETHERTYPE};
          if (pick_any && !paused) begin
            state <= PREAMBLE;
            grant <= pick;
            if (int'(pick) < ROUND)
              last_grant <= pick;
            count <= '0;
            abort <= 1'b0;
          end
        end

        PREAMBLE: begin
          kind <= KIND_START;
          byte_q <= count == 11'd7 ? 8'hD5 : 8'h55;
          count <= count + 1'b1;
          if (count == 11'd7) begin
            state <= HEADER;
            count <= '0;
          end
        end

        HEADER: begin
          kind <= KIND_DATA;
          byte_q <= header[111:104];
          header <= header << 8;
          count <= count + 1'b1;
          if (count == 11'd13) begin
            state <= PAYLOAD;
            payload_count <= '0;
            lane <= '0;
          end
        end

        PAYLOAD: begin
          kind <= KIND_DATA;
          if (lane == 2'd0 && !grant_valid) begin
            abort <= 1'b1;
            state <= FCS;
            count <= '0;
          end else if (lane == 2'd0) begin
            byte_q <= grant_data[31:24];
            word <= grant_data[31:0] << 8;
            word_last <= grant_data[32];
          end else begin
            byte_q <= word[31:24];
            word <= word << 8;
          end
          lane <= lane + 1'b1;
          payload_count <= payload_count + 1'b1;
          if (lane == 2'd3 && word_last) begin
            state <= payload_count < 11'(MIN_PAYLOAD - 1) ? PAD : FCS;
            count <= '0;
          end
        end

        PAD: begin
          kind <= KIND_DATA;
          byte_q <= 8'd0;
          payload_count <= payload_count + 1'b1;
          if (payload_count == 11'(MIN_PAYLOAD - 1))
            state <= FCS;
        end

        FCS: begin
          kind <= KIND_FCS;
          byte_q <= {6'd0, count[1:0]};
          count <= count + 1'b1;
          if (count == 11'd3) begin
            state <= GAP;
            count <= '0;
            frame_done <= 1'b1;
          end
        end

        default: begin
          count <= count + 1'b1;
          if (count == 11'(GAP_BYTES - 1))
            state <= IDLE;
        end
      endcase
    end
  end

  // CRC and FCS stage
  logic [31:0] crc, crc_next;
  logic        out_valid;
  logic [7:0]  out_data;

  eth_crc32 crc_step (.crc_in(crc), .data(byte_q), .crc_out(crc_next));

  always_ff @(posedge clk) begin
    frame_sent <= '0;
    case (kind)
      KIND_START: begin
        crc <= '1;
        out_valid <= 1'b1;
        out_data <= byte_q;
      end
      KIND_DATA: begin
        crc <= crc_next;
        out_valid <= 1'b1;
        out_data <= byte_q;
      end
      KIND_FCS: begin
        out_valid <= 1'b1;
        out_data <= crc[8*byte_q[1:0] +: 8] ^ {8{!abort}};
      end
      default:
        out_valid <= 1'b0;
    endcase
    if (frame_done)
      frame_sent[grant] <= 1'b1;
    if (rst)
      out_valid <= 1'b0;
  end

  assign tx_valid = out_valid;
  assign tx_data = out_data;

endmodule
