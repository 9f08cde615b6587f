// Ethernet unit: RGMII, receive and transmit MAC, register endpoint, system
// registers, the register bridge to clk_core and the stream crossings.
// Requests arrive on clk_eth_rx and reach the endpoint on clk_sys through a
// packet FIFO that holds good frames only. Responses, peak reports, grid
// dumps and snapshot frames leave through their own packet FIFOs and a
// round-robin transmitter, and soft-symbol blocks from clk_finger go ahead of
// them.
module eth_unit #(
  parameter int REVISION = 1,
  parameter int PHY_RESET_CYCLES = 1250000,
  parameter int RGMII_RX_STAGES = 2
) (
  // clocks and resets, each reset synchronous to its clock
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clk_eth_rx,
  input  logic        rst_eth_rx,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_finger,
  input  logic        rst_finger,

  // pins
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset_n,

  // register bus master, clk_core
  output logic        core_reg_valid,
  output logic        core_reg_write,
  output logic [15:0] core_reg_addr,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_done,
  input  logic [2:0]  core_reg_status,
  input  logic [31:0] core_reg_rdata,
  input  logic [31:0] core_reg_aux,

  // the request again for the shell's own registers, from registers of its own
  output logic        shell_reg_valid,
  output logic        shell_reg_write,
  output logic [15:0] shell_reg_addr,
  output logic [21:0] shell_reg_wdata,

  // payload streams, clk_core
  input  logic        report_valid,
  input  logic [31:0] report_data,
  input  logic        report_last,
  output logic        report_ready,
  output logic        report_overflow,
  input  logic        dump_valid,
  input  logic [31:0] dump_data,
  input  logic        dump_last,
  output logic        dump_ready,

  // snapshot readout, clk_sys, from a packet FIFO
  input  logic        snapshot_valid,
  input  logic [31:0] snapshot_data,
  input  logic        snapshot_last,
  output logic        snapshot_ready,

  // soft-symbol blocks and finger faults, clk_finger, without back-pressure
  input  logic        soft_valid,
  input  logic [31:0] soft_data,
  input  logic        soft_last,
  input  logic        soft_fault,

  // status and events
  input  logic [7:0]  variant_id,
  input  logic [6:0]  status_bits,
  input  logic [8:0]  sticky_set_core,
  input  logic [8:0]  sticky_set_sys,
  output logic [6:0]  reset_request,
  output logic        link_up
);

  localparam int REPORT_FIFO_LOG2 = 9;
  localparam int DUMP_FIFO_LOG2 = 9;
  localparam int REQUEST_FIFO_LOG2 = 9;
  localparam int RESPONSE_FIFO_LOG2 = 4;
  localparam int SOFT_FIFO_LOG2 = 11;
  localparam int STICKY_OVERFLOW = 7;

  logic [47:0] host_mac, dev_mac;
  logic [17:0] unused;

  // Local copies of the sys reset, one per group of clk_sys logic, because a
  // single net from the synchronizer to the whole unit took up to 9.4 ns.
  // They follow rst_sys a cycle late. Every clk_sys reset here is one, and
  // so does the read side of the snapshot readout FIFO, the unit's only
  // clk_sys partner, so no port on clk_sys sees its peer enter or leave reset
  // a cycle apart. The crossings to other clocks have reset handshakes of
  // their own and accept either order. The endpoint and the request FIFO's
  // read side have a copy of their own, because the endpoint's ready carries
  // its reset into the FIFO's read enable.
  logic rst_receive, rst_endpoint, rst_registers, rst_transmit;

  initial {rst_receive, rst_endpoint, rst_registers, rst_transmit} = '1;

  (* keep *)
  always_ff @(posedge clk_sys)
    rst_receive <= rst_sys;

  (* keep *)
  always_ff @(posedge clk_sys)
    rst_endpoint <= rst_sys;

  (* keep *)
  always_ff @(posedge clk_sys)
    rst_registers <= rst_sys;

  (* keep *)
  always_ff @(posedge clk_sys)
    rst_transmit <= rst_sys;

  // receive path
  logic       rx_valid, rx_error;
  logic [7:0] rx_data;
  logic [47:0] dev_mac_rx;

  rgmii_rx #(.STAGES(RGMII_RX_STAGES)) rgmii_receive (
    .clk_eth_rx   (clk_eth_rx),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rx_valid     (rx_valid),
    .rx_error     (rx_error),
    .rx_data      (rx_data)
  );

  logic        rx_fifo_valid, rx_fifo_ready, rx_fifo_commit, rx_fifo_discard;
  logic [32:0] rx_fifo_data;
  logic        pause_rx_valid;
  logic [15:0] pause_rx_quanta;

  mac_rx receive_mac (
    .clk           (clk_eth_rx),
    .rst           (rst_eth_rx),
    .rx_valid      (rx_valid),
    .rx_error      (rx_error),
    .rx_data       (rx_data),
    .dev_mac       (dev_mac_rx),
    .fifo_valid    (rx_fifo_valid),
    .fifo_data     (rx_fifo_data),
    .fifo_ready    (rx_fifo_ready),
    .fifo_commit   (rx_fifo_commit),
    .fifo_discard  (rx_fifo_discard),
    .pause_valid   (pause_rx_valid),
    .pause_quanta  (pause_rx_quanta),
    .frame_dropped (unused[0])
  );

  logic        request_valid, request_ready;
  logic [32:0] request_word;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(REQUEST_FIFO_LOG2), .PACKET(1'b1), .EMPTY_STAGE(1'b1))
    request_fifo (
    .wr_clk     (clk_eth_rx),
    .wr_rst     (rst_eth_rx),
    .wr_valid   (rx_fifo_valid),
    .wr_data    (rx_fifo_data),
    .wr_ready   (rx_fifo_ready),
    .wr_commit  (rx_fifo_commit),
    .wr_discard (rx_fifo_discard),
    .wr_link    (unused[1]),
    .rd_clk     (clk_sys),
    .rd_rst     (rst_endpoint),
    .rd_valid   (request_valid),
    .rd_data    (request_word),
    .rd_ready   (request_ready),
    .rd_link    (unused[2])
  );

  // DEV_MAC to the receive clock, sent again after every reset of either side
  logic        mac_send, mac_ready, mac_link, mac_current, mac_changed;
  logic        mac_arrived, mac_link_rx;
  logic [47:0] mac_sent, mac_out;

  assign mac_send = mac_ready && !mac_current;

  always_ff @(posedge clk_sys) begin
    if (rst_receive || !mac_link)
      mac_current <= 1'b0;
    else if (mac_send)
      mac_current <= 1'b1;
    else if (mac_changed)
      mac_current <= 1'b0;
    if (mac_send)
      mac_sent <= dev_mac;
    mac_changed <= dev_mac != mac_sent && !mac_send;
  end

  word_handshake #(.WIDTH(48)) mac_channel (
    .src_clk   (clk_sys),
    .src_rst   (rst_receive),
    .src_valid (mac_send),
    .src_data  (dev_mac),
    .src_ready (mac_ready),
    .src_link  (mac_link),
    .dst_clk   (clk_eth_rx),
    .dst_rst   (rst_eth_rx),
    .dst_valid (mac_arrived),
    .dst_data  (mac_out),
    .dst_ready (1'b1),
    .dst_link  (mac_link_rx)
  );

  always_ff @(posedge clk_eth_rx)
    if (rst_eth_rx)
      dev_mac_rx <= stps_pkg::DEV_MAC_DEFAULT;
    else if (mac_arrived)
      dev_mac_rx <= mac_out;

  // PAUSE to the transmitter, a quanta word arriving while one is in flight is dropped
  logic        pause_valid;
  logic [15:0] pause_quanta;

  word_handshake #(.WIDTH(16)) pause_channel (
    .src_clk   (clk_eth_rx),
    .src_rst   (rst_eth_rx),
    .src_valid (pause_rx_valid),
    .src_data  (pause_rx_quanta),
    .src_ready (unused[3]),
    .src_link  (unused[4]),
    .dst_clk   (clk_sys),
    .dst_rst   (rst_receive),
    .dst_valid (pause_valid),
    .dst_data  (pause_quanta),
    .dst_ready (1'b1),
    .dst_link  (unused[5])
  );

  // endpoint
  logic        response_valid, response_ready, response_last;
  logic [31:0] response_data;
  logic        ep_reg_valid, ep_reg_write, ep_reg_done;
  logic [15:0] ep_reg_addr;
  logic [31:0] ep_reg_wdata, ep_reg_rdata, ep_reg_aux;
  logic [2:0]  ep_reg_status;

  reg_endpoint endpoint (
    .clk        (clk_sys),
    .rst        (rst_endpoint),
    .req_valid  (request_valid),
    .req_data   (request_word[31:0]),
    .req_last   (request_word[32]),
    .req_ready  (request_ready),
    .resp_valid (response_valid),
    .resp_data  (response_data),
    .resp_last  (response_last),
    .resp_ready (response_ready),
    .reg_valid  (ep_reg_valid),
    .reg_write  (ep_reg_write),
    .reg_addr   (ep_reg_addr),
    .reg_wdata  (ep_reg_wdata),
    .reg_done   (ep_reg_done),
    .reg_status (ep_reg_status),
    .reg_rdata  (ep_reg_rdata),
    .reg_aux    (ep_reg_aux)
  );

  // system registers and the core bridge
  logic        forward_valid, forward_write, forward_done;
  logic [15:0] forward_addr;
  logic [31:0] forward_wdata, forward_rdata, forward_aux;
  logic [2:0]  forward_status;
  logic [6:0]  status_sync;
  logic [8:0]  sticky_from_core;
  logic        response_committed;
  logic [4:0]  frame_sent;
  logic [1:0]  soft_events;
  logic        soft_enable;

  sync_bits #(.WIDTH(7)) status_sync_bits (.clk(clk_sys), .d(status_bits), .q(status_sync));

  sys_regs #(.REVISION(REVISION)) registers (
    .clk                (clk_sys),
    .rst                (rst_registers),
    .bus_valid          (ep_reg_valid),
    .bus_write          (ep_reg_write),
    .bus_addr           (ep_reg_addr),
    .bus_wdata          (ep_reg_wdata),
    .reg_done           (ep_reg_done),
    .reg_status         (ep_reg_status),
    .reg_rdata          (ep_reg_rdata),
    .reg_aux            (ep_reg_aux),
    .forward_valid      (forward_valid),
    .forward_write      (forward_write),
    .forward_addr       (forward_addr),
    .forward_wdata      (forward_wdata),
    .forward_done       (forward_done),
    .forward_status     (forward_status),
    .forward_rdata      (forward_rdata),
    .forward_aux        (forward_aux),
    .status_bits        (status_sync),
    // a constant of the core netlist, so it crosses no clock
    .variant_id         (variant_id),
    .sticky_set         ({soft_events, sticky_set_sys | sticky_from_core}),
    .response_committed (response_committed),
    .response_sent      (frame_sent[0]),
    .reset_request      (reset_request),
    .host_mac           (host_mac),
    .dev_mac            (dev_mac),
    .soft_enable        (soft_enable)
  );

  reg_bridge #(.COPY_DATA_BITS(22)) core_bridge (
    .clk_sys       (clk_sys),
    .rst_sys       (rst_registers),
    .sys_valid     (forward_valid),
    .sys_write     (forward_write),
    .sys_addr      (forward_addr),
    .sys_wdata     (forward_wdata),
    .sys_done      (forward_done),
    .sys_status    (forward_status),
    .sys_rdata     (forward_rdata),
    .sys_aux       (forward_aux),
    .clk_target    (clk_core),
    .rst_target    (rst_core),
    .target_valid  (core_reg_valid),
    .target_write  (core_reg_write),
    .target_addr   (core_reg_addr),
    .target_wdata  (core_reg_wdata),
    .target_done   (core_reg_done),
    .target_status (core_reg_status),
    .target_rdata  (core_reg_rdata),
    .target_aux    (core_reg_aux),
    .copy_valid    (shell_reg_valid),
    .copy_write    (shell_reg_write),
    .copy_addr     (shell_reg_addr),
    .copy_wdata    (shell_reg_wdata)
  );

  // sticky events from clk_core, gathered while the handshake is busy
  logic [8:0] sticky_pending;
  logic       sticky_send, sticky_ready, sticky_arrived;
  logic [8:0] sticky_word;

  assign sticky_send = sticky_ready && sticky_pending != '0;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      sticky_pending <= '0;
    else
      sticky_pending <= (sticky_send ? 9'd0 : sticky_pending) | sticky_set_core
                        | 9'(report_overflow) << STICKY_OVERFLOW;
  end

  word_handshake #(.WIDTH(9)) sticky_channel (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (sticky_send),
    .src_data  (sticky_pending),
    .src_ready (sticky_ready),
    .src_link  (unused[6]),
    .dst_clk   (clk_sys),
    .dst_rst   (rst_registers),
    .dst_valid (sticky_arrived),
    .dst_data  (sticky_word),
    .dst_ready (1'b1),
    .dst_link  (unused[7])
  );

  assign sticky_from_core = sticky_arrived ? sticky_word : '0;

  // transmit sources: response, report, dump, snapshot, soft symbols
  logic [4:0]  source_valid, source_ready;
  logic [32:0] source_data [5];

  logic        response_fifo_valid, response_fifo_ready, response_fifo_commit;
  logic        response_fifo_link;
  logic [32:0] response_fifo_data;

  frame_writer response_writer (
    .clk          (clk_sys),
    .rst          (rst_transmit),
    .in_valid     (response_valid),
    .in_data      (response_data),
    .in_last      (response_last),
    .in_ready     (response_ready),
    .fifo_valid   (response_fifo_valid),
    .fifo_data    (response_fifo_data),
    .fifo_ready   (response_fifo_ready),
    .fifo_link    (response_fifo_link),
    .fifo_commit  (response_fifo_commit),
    .fifo_discard (unused[8]),
    .overflow     (unused[9])
  );

  assign response_committed = response_fifo_commit;

  // The response FIFO registers its full flag as well. Space freed by the
  // transmitter then holds the endpoint back one cycle longer, and its
  // four-word responses never need the last word of the 16.
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(RESPONSE_FIFO_LOG2), .PACKET(1'b1), .FULL_STAGE(1'b1),
               .EMPTY_STAGE(1'b1)) response_fifo (
    .wr_clk     (clk_sys),
    .wr_rst     (rst_transmit),
    .wr_valid   (response_fifo_valid),
    .wr_data    (response_fifo_data),
    .wr_ready   (response_fifo_ready),
    .wr_commit  (response_fifo_commit),
    .wr_discard (1'b0),
    .wr_link    (response_fifo_link),
    .rd_clk     (clk_sys),
    .rd_rst     (rst_transmit),
    .rd_valid   (source_valid[0]),
    .rd_data    (source_data[0]),
    .rd_ready   (source_ready[0]),
    .rd_link    (unused[10])
  );

  // The report and dump FIFOs register their full flags, which keeps the
  // pointer compare out of their EBR byte enables. Space that the transmitter
  // frees is then seen a core cycle later, at most one word of 512.
  logic        report_fifo_valid, report_fifo_ready, report_fifo_link;
  logic        report_fifo_commit, report_fifo_discard;
  logic [32:0] report_fifo_data;

  frame_writer #(.DROP_ON_FULL(1'b1)) report_writer (
    .clk          (clk_core),
    .rst          (rst_core),
    .in_valid     (report_valid),
    .in_data      (report_data),
    .in_last      (report_last),
    .in_ready     (report_ready),
    .fifo_valid   (report_fifo_valid),
    .fifo_data    (report_fifo_data),
    .fifo_ready   (report_fifo_ready),
    .fifo_link    (report_fifo_link),
    .fifo_commit  (report_fifo_commit),
    .fifo_discard (report_fifo_discard),
    .overflow     (report_overflow)
  );

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(REPORT_FIFO_LOG2), .PACKET(1'b1), .FULL_STAGE(1'b1),
               .EMPTY_STAGE(1'b1)) report_fifo (
    .wr_clk     (clk_core),
    .wr_rst     (rst_core),
    .wr_valid   (report_fifo_valid),
    .wr_data    (report_fifo_data),
    .wr_ready   (report_fifo_ready),
    .wr_commit  (report_fifo_commit),
    .wr_discard (report_fifo_discard),
    .wr_link    (report_fifo_link),
    .rd_clk     (clk_sys),
    .rd_rst     (rst_transmit),
    .rd_valid   (source_valid[1]),
    .rd_data    (source_data[1]),
    .rd_ready   (source_ready[1]),
    .rd_link    (unused[11])
  );

  logic        dump_fifo_valid, dump_fifo_ready, dump_fifo_link;
  logic        dump_fifo_commit, dump_fifo_discard;
  logic [32:0] dump_fifo_data;

  frame_writer dump_writer (
    .clk          (clk_core),
    .rst          (rst_core),
    .in_valid     (dump_valid),
    .in_data      (dump_data),
    .in_last      (dump_last),
    .in_ready     (dump_ready),
    .fifo_valid   (dump_fifo_valid),
    .fifo_data    (dump_fifo_data),
    .fifo_ready   (dump_fifo_ready),
    .fifo_link    (dump_fifo_link),
    .fifo_commit  (dump_fifo_commit),
    .fifo_discard (dump_fifo_discard),
    .overflow     (unused[12])
  );

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(DUMP_FIFO_LOG2), .PACKET(1'b1), .FULL_STAGE(1'b1),
               .EMPTY_STAGE(1'b1)) dump_fifo (
    .wr_clk     (clk_core),
    .wr_rst     (rst_core),
    .wr_valid   (dump_fifo_valid),
    .wr_data    (dump_fifo_data),
    .wr_ready   (dump_fifo_ready),
    .wr_commit  (dump_fifo_commit),
    .wr_discard (dump_fifo_discard),
    .wr_link    (dump_fifo_link),
    .rd_clk     (clk_sys),
    .rd_rst     (rst_transmit),
    .rd_valid   (source_valid[2]),
    .rd_data    (source_data[2]),
    .rd_ready   (source_ready[2]),
    .rd_link    (unused[13])
  );

  // The snapshot stream already leaves a packet FIFO on clk_sys, so it goes
  // to the transmitter without one of its own.
  assign source_valid[3] = snapshot_valid;
  assign source_data[3] = {snapshot_last, snapshot_data};
  assign snapshot_ready = source_ready[3];

  // soft-symbol blocks, SOFT_ENABLE taken at each block's first word
  logic        soft_enable_finger, soft_fifo_valid, soft_fifo_ready, soft_fifo_link;
  logic        soft_fifo_commit, soft_fifo_discard, soft_overflow;
  logic [32:0] soft_fifo_data;

  sync_bits sync_soft_enable (.clk(clk_finger), .d(soft_enable), .q(soft_enable_finger));

  block_writer soft_writer (
    .clk          (clk_finger),
    .rst          (rst_finger),
    .enable       (soft_enable_finger),
    .in_valid     (soft_valid),
    .in_data      (soft_data),
    .in_last      (soft_last),
    .fifo_valid   (soft_fifo_valid),
    .fifo_data    (soft_fifo_data),
    .fifo_ready   (soft_fifo_ready),
    .fifo_link    (soft_fifo_link),
    .fifo_commit  (soft_fifo_commit),
    .fifo_discard (soft_fifo_discard),
    .overflow     (soft_overflow)
  );

  // The soft-symbol FIFO takes the transmitter's ready through a register of
  // its own, so that its 33 output enables see a flip-flop beside them and
  // not the transmitter's take from across the die. The transmitter takes at
  // most one word in four cycles and looks at the source again three cycles
  // after a take, so the next word, now shown two cycles after the take, is
  // still in time.
  logic soft_take;

  (* keep *)
  always_ff @(posedge clk_sys)
    soft_take <= source_ready[4];

`ifndef SYNTHESIS
  logic soft_take_before;

  always @(posedge clk_sys) begin
    soft_take_before <= soft_take;
    if (!rst_sys && source_ready[4] && (soft_take || soft_take_before))
      $error("eth_unit: soft-symbol word taken within two cycles of the last take");
  end
`endif

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(SOFT_FIFO_LOG2), .PACKET(1'b1), .EMPTY_STAGE(1'b1))
    soft_fifo (
    .wr_clk     (clk_finger),
    .wr_rst     (rst_finger),
    .wr_valid   (soft_fifo_valid),
    .wr_data    (soft_fifo_data),
    .wr_ready   (soft_fifo_ready),
    .wr_commit  (soft_fifo_commit),
    .wr_discard (soft_fifo_discard),
    .wr_link    (soft_fifo_link),
    .rd_clk     (clk_sys),
    .rd_rst     (rst_transmit),
    .rd_valid   (source_valid[4]),
    .rd_data    (source_data[4]),
    .rd_ready   (soft_take),
    .rd_link    (unused[15])
  );

  // dropped blocks and finger faults to STICKY bits 9 and 10
  logic [1:0] soft_pending, soft_word;
  logic       soft_send, soft_ready_send, soft_arrived;

  assign soft_send = soft_ready_send && soft_pending != '0;

  always_ff @(posedge clk_finger) begin
    if (rst_finger)
      soft_pending <= '0;
    else
      soft_pending <= (soft_send ? 2'd0 : soft_pending) | {soft_fault, soft_overflow};
  end

  word_handshake #(.WIDTH(2)) soft_event_channel (
    .src_clk   (clk_finger),
    .src_rst   (rst_finger),
    .src_valid (soft_send),
    .src_data  (soft_pending),
    .src_ready (soft_ready_send),
    .src_link  (unused[16]),
    .dst_clk   (clk_sys),
    .dst_rst   (rst_registers),
    .dst_valid (soft_arrived),
    .dst_data  (soft_word),
    .dst_ready (1'b1),
    .dst_link  (unused[17])
  );

  assign soft_events = soft_arrived ? soft_word : '0;

  // transmit
  logic       tx_valid;
  logic [7:0] tx_data;

  mac_tx #(.SOURCES(5), .LAST_FIRST(1'b1)) transmit_mac (
    .clk          (clk_sys),
    .rst          (rst_transmit),
    .source_valid (source_valid),
    .source_data  (source_data),
    .source_ready (source_ready),
    .host_mac     (host_mac),
    .dev_mac      (dev_mac),
    .pause_valid  (pause_valid),
    .pause_quanta (pause_quanta),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .frame_sent   (frame_sent),
    .paused       (unused[14])
  );

  rgmii_tx rgmii_transmit (
    .clk_sys      (clk_sys),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // Link indicator, lit for about a quarter second after each request. The
  // request's end is registered first and the lit state is a flop of its
  // own, so the counter's enable sees neither the endpoint's ready nor a
  // 25-bit zero test.
  logic [24:0] link_count;
  logic        request_end;

  always_ff @(posedge clk_sys)
    request_end <= request_valid && request_ready && request_word[32];

  always_ff @(posedge clk_sys) begin
    if (rst_receive) begin
      link_count <= '0;
      link_up <= 1'b0;
    end else if (request_end) begin
      link_count <= '1;
      link_up <= 1'b1;
    end else if (link_up) begin
      link_count <= link_count - 1'b1;
      link_up <= link_count != 25'd1;
    end
  end

  phy_control #(.RESET_CYCLES(PHY_RESET_CYCLES)) phy (
    .clk         (clk_sys),
    .phy_reset_n (phy_reset_n),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_oe     (mdio_oe)
  );

endmodule
