// Receive MAC on the PHY receive clock.
// It finds the SFD, checks the FCS, the destination address and the
// EtherType, and writes the payload of device frames into a packet FIFO that
// commits only good frames. The last four bytes are held back until the frame
// ends, so the FCS never reaches the FIFO. PAUSE frames are decoded into a
// quanta pulse for the transmitter.
module mac_rx (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  input  logic        rx_error,
  input  logic [7:0]  rx_data,
  input  logic [47:0] dev_mac,

  output logic        fifo_valid,
  output logic [32:0] fifo_data,
  input  logic        fifo_ready,
  output logic        fifo_commit,
  output logic        fifo_discard,

  output logic        pause_valid,
  output logic [15:0] pause_quanta,
  output logic        frame_dropped
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [47:0] PAUSE_MAC = 48'h0180C2000001;
  localparam logic [15:0] PAUSE_TYPE = 16'h8808;
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;

  typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, SKIP, FLUSH_HELD, FLUSH_PARTIAL, SETTLE, FINISH} state_t;
  state_t state;

  logic [10:0] count;
  logic        in_payload, long_enough, too_long;
  logic [31:0] crc, crc_next;
  logic        dev_match, broadcast_match, pause_match;
  logic [15:0] ether_type;
  logic [15:0] opcode;
  logic        bad;
  logic [31:0] delay;
  logic [31:0] partial;
  logic [1:0]  lane;
  logic        partial_any;
  logic [31:0] held;
  logic        held_valid;

  eth_crc32 crc_step (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

  // address byte under test
  logic [7:0] dev_byte, pause_byte;
  always_comb begin
    dev_byte = 8'd0;
    pause_byte = 8'd0;
    for (int i = 0; i < 6; i++)
      if (count[2:0] == 3'(i)) begin
        dev_byte = dev_mac[47-8*i -: 8];
        pause_byte = PAUSE_MAC[47-8*i -: 8];
      end
  end

  // address and type are known from byte 14 on
  logic data_frame, pause_frame, pause_type, length_ok, fcs_ok;
  assign pause_frame = pause_type && opcode == 16'h0001;
  assign length_ok = long_enough && !too_long;
  assign fcs_ok = crc == CRC_RESIDUE;

  // one payload byte leaves the FCS delay line per byte from offset 18 on
  logic payload_byte;
  assign payload_byte = state == FRAME && rx_valid && in_payload && !too_long;

  logic write_held;
  assign write_held = (payload_byte && lane == 2'd3 && held_valid) || (state == FLUSH_HELD && held_valid);

  // FIFO writes leave through a register, so a refused word marks the frame
  // bad one cycle later and SETTLE waits for that before the verdict
  always_ff @(posedge clk) begin
    fifo_valid <= data_frame && !bad && (write_held || (state == FLUSH_PARTIAL && partial_any));
    if (state == FLUSH_HELD)
      fifo_data <= {!partial_any, held};
    else if (state == FLUSH_PARTIAL)
      fifo_data <= {1'b1, partial};
    else
      fifo_data <= {1'b0, held};
    if (rst)
      fifo_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    fifo_commit <= 1'b0;
    fifo_discard <= 1'b0;
    pause_valid <= 1'b0;
    frame_dropped <= 1'b0;

    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_data == 8'hD5 && !rx_error)
            state <= FRAME;
          else if (rx_data == 8'h55 && !rx_error)
            state <= PREAMBLE;
          else
            state <= SKIP;

        SKIP:
          if (!rx_valid)
            state <= IDLE;

        FRAME:
          if (!rx_valid)
            state <= FLUSH_HELD;

        FLUSH_HELD:
          state <= FLUSH_PARTIAL;

        FLUSH_PARTIAL:
          state <= SETTLE;

        SETTLE:
          state <= FINISH;

        default: begin
          state <= IDLE;
          if (data_frame && !bad && fcs_ok && length_ok)
            fifo_commit <= 1'b1;
          else
            fifo_discard <= 1'b1;
          if (pause_frame && !bad && fcs_ok && length_ok)
            pause_valid <= 1'b1;
          if (data_frame && !(fcs_ok && length_ok && !bad))
            frame_dropped <= 1'b1;
        end
      endcase
    end

    // frame start
    if (state == IDLE || state == PREAMBLE) begin
      count <= '0;
      crc <= '1;
      dev_match <= 1'b1;
      broadcast_match <= 1'b1;
      pause_match <= 1'b1;
      lane <= '0;
      partial_any <= 1'b0;
      held_valid <= 1'b0;
      bad <= 1'b0;
      in_payload <= 1'b0;
      data_frame <= 1'b0;
      pause_type <= 1'b0;
      long_enough <= 1'b0;
      too_long <= 1'b0;
    end

    // header and FCS
    if (state == FRAME && rx_valid) begin
      crc <= crc_next;
      if (!too_long)
        count <= count + 1'b1;
      if (count == 11'd17)
        in_payload <= 1'b1;
      if (count == 11'd14) begin
        data_frame <= (dev_match || broadcast_match) && ether_type == stps_pkg::ETHERTYPE;
        pause_type <= (dev_match || pause_match) && ether_type == PAUSE_TYPE;
      end
      if (count == 11'(MIN_FRAME - 1))
        long_enough <= 1'b1;
      if (count == 11'(MAX_FRAME))
        too_long <= 1'b1;
      if (rx_error)
        bad <= 1'b1;
      if (count < 11'd6) begin
        dev_match <= dev_match && rx_data == dev_byte;
        broadcast_match <= broadcast_match && rx_data == 8'hFF;
        pause_match <= pause_match && rx_data == pause_byte;
      end
      if (count == 11'd12 || count == 11'd13)
        ether_type <= {ether_type[7:0], rx_data};
      if (count == 11'd14 || count == 11'd15)
        opcode <= {opcode[7:0], rx_data};
      if (count == 11'd16 || count == 11'd17)
        pause_quanta <= {pause_quanta[7:0], rx_data};
      delay <= {delay[23:0], rx_data};
    end

    // payload words, one held back to carry last
    if (payload_byte) begin
      partial <= {partial[23:0], delay[31:24]};
      lane <= lane + 1'b1;
      partial_any <= lane != 2'd3;
      if (lane == 2'd3) begin
        held <= {partial[23:0], delay[31:24]};
        held_valid <= 1'b1;
      end
    end
    if (state == FLUSH_HELD && partial_any)
      partial <= partial << (8 * (4 - 32'(lane)));

    // a full FIFO drops the frame
    if (fifo_valid && !fifo_ready)
      bad <= 1'b1;
  end

endmodule
