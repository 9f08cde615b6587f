// Snapshot registers, answered in the shell on the core register bus.
// The block sits between the bridge and the core and keeps the addresses
// 0x0030 to 0x0037 for itself, so the core never sees them and the shell stays
// free of the variant. A command write waits for command_ready up to
// WAIT_CYCLES and is answered with status 2 after that, so a write that lands
// just after a reset of either side of the controller still runs.
module snapshot_regs #(
  parameter int WAIT_CYCLES = 32
) (
  input  logic        clk,
  input  logic        rst,

  // from the bridge
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [2:0]  bus_status,
  output logic [31:0] bus_rdata,
  output logic [31:0] bus_aux,

  // the bridge's kept copy of the request, for this block's own decode
  input  logic        copy_valid,
  input  logic        copy_write,
  input  logic [15:0] copy_addr,
  input  logic [21:0] copy_wdata,

  // to the core
  output logic        core_valid,
  input  logic        core_done,
  input  logic [2:0]  core_status,
  input  logic [31:0] core_rdata,
  input  logic [31:0] core_aux,

  // controller
  output logic        capture_start,
  output logic [21:0] capture_samples,
  output logic        capture_stop,
  output logic        readout_start,
  input  logic        command_ready,
  input  logic        snapshot_ready,
  input  logic        snapshot_busy,
  input  logic        snapshot_capturing,
  input  logic        snapshot_reading,
  input  logic        snapshot_stored,
  input  logic        snapshot_overflow,
  input  logic        snapshot_cut,
  input  logic [31:0] snapshot_start_time,
  input  logic [21:0] snapshot_samples
);

  localparam logic [15:0] ADDR_CAPTURE = 16'h0030;
  localparam logic [15:0] ADDR_STOP = 16'h0031;
  localparam logic [15:0] ADDR_READOUT = 16'h0032;
  localparam logic [15:0] ADDR_STATUS = 16'h0033;
  localparam logic [15:0] ADDR_START_TIME = 16'h0034;
  localparam logic [15:0] ADDR_SAMPLES = 16'h0035;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_IN_RESET = 3'd2;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd3;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd4;

  // The core's valid is decoded from the bus, and everything answered here
  // from the copy, so that neither set of bridge registers has to reach both
  // the core and this block.
  logic own, copy_own;
  assign own = bus_addr[15:3] == ADDR_CAPTURE[15:3];
  assign core_valid = bus_valid && !own;
  assign copy_own = copy_addr[15:3] == ADDR_CAPTURE[15:3];

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (copy_valid != bus_valid
        || bus_valid && {copy_write, copy_addr, copy_wdata} != {bus_write, bus_addr, bus_wdata[21:0]}))
      $error("snapshot_regs: the request copy differs from the bus");
`endif

  // command writes waiting for the controller
  localparam int WAIT_BITS = $clog2(WAIT_CYCLES + 1) + 1;

  logic                 waiting;
  logic [1:0]           command;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 own_done;
  logic [2:0]           own_status;
  logic [31:0]          own_rdata;

  always_ff @(posedge clk) begin
    own_done <= 1'b0;
    capture_start <= 1'b0;
    capture_stop <= 1'b0;
    readout_start <= 1'b0;
    if (rst) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      if (command_ready) begin
        capture_start <= command == 2'd0;
        capture_stop <= command == 2'd1;
        readout_start <= command == 2'd2;
        own_done <= 1'b1;
        own_status <= STATUS_OK;
        waiting <= 1'b0;
      end else if (wait_count[WAIT_BITS-1]) begin
        own_done <= 1'b1;
        own_status <= STATUS_IN_RESET;
        waiting <= 1'b0;
      end else begin
        wait_count <= wait_count - 1'b1;
      end
    end else if (copy_valid && copy_own) begin
      own_rdata <= '0;
      own_status <= STATUS_OK;
      own_done <= 1'b1;
      case (copy_addr)
        ADDR_CAPTURE, ADDR_STOP, ADDR_READOUT:
          if (copy_write) begin
            command <= copy_addr[1:0];
            if (copy_addr == ADDR_CAPTURE)
              capture_samples <= copy_wdata;
            wait_count <= WAIT_BITS'(WAIT_CYCLES - 1);
            waiting <= 1'b1;
            own_done <= 1'b0;
          end
        ADDR_STATUS:
          if (copy_write)
            own_status <= STATUS_READ_ONLY;
          else
            own_rdata <= {24'd0, command_ready, snapshot_cut, snapshot_overflow, snapshot_stored,
                          snapshot_reading, snapshot_capturing, snapshot_busy, snapshot_ready};
        ADDR_START_TIME:
          if (copy_write)
            own_status <= STATUS_READ_ONLY;
          else
            own_rdata <= snapshot_start_time;
        ADDR_SAMPLES:
          if (copy_write)
            own_status <= STATUS_READ_ONLY;
          else
            own_rdata <= {10'd0, snapshot_samples};
        default:
          own_status <= STATUS_NO_REGISTER;
      endcase
    end
  end

  // one request at a time on the bus, so a plain merge of the answers
  assign bus_done = own_done || core_done;
  assign bus_status = own_done ? own_status : core_status;
  assign bus_rdata = own_done ? own_rdata : core_rdata;
  assign bus_aux = own_done ? 32'd0 : core_aux;

endmodule
