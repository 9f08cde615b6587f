// System registers on clk_sys and the decode in front of the core bridge.
// Requests are registered on entry. Addresses 0x0000 to 0x0004, 0x0008
// to 0x000B and 0x000D are then answered here on the next cycle (a write to ID, VARIANT
// or STATUS with status 4), and every other address is passed to the bridge.
// RESET bits
// become reset requests held for a few cycles. The clk_sys request waits
// until the response to the RESET write itself has been sent, which is the
// response committed right after the write, so the host always hears back.
module sys_regs #(
  parameter int REVISION = 1,
  parameter int REQUEST_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        reg_done,
  output logic [2:0]  reg_status,
  output logic [31:0] reg_rdata,
  output logic [31:0] reg_aux,

  output logic        forward_valid,
  output logic        forward_write,
  output logic [15:0] forward_addr,
  output logic [31:0] forward_wdata,
  input  logic        forward_done,
  input  logic [2:0]  forward_status,
  input  logic [31:0] forward_rdata,
  input  logic [31:0] forward_aux,

  input  logic [7:0]  variant_id,
  input  logic [6:0]  status_bits,
  input  logic [10:0] sticky_set,
  input  logic        response_committed,
  input  logic        response_sent,
  output logic [6:0]  reset_request,
  output logic [47:0] host_mac,
  output logic [47:0] dev_mac,
  output logic        soft_enable
);

  localparam logic [31:0] ID_VALUE = 32'h53545053;
  localparam int SYS_BIT = 5;
  localparam logic [2:0] STATUS_EXECUTED = 3'd0;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd4;

  typedef enum logic [3:0] {
    ADDR_ID = 4'h0, ADDR_VARIANT = 4'h1, ADDR_STATUS = 4'h2, ADDR_STICKY = 4'h3,
    ADDR_RESET = 4'h4, ADDR_HOST_HIGH = 4'h8, ADDR_HOST_LOW = 4'h9,
    ADDR_DEV_HIGH = 4'hA, ADDR_DEV_LOW = 4'hB, ADDR_SOFT_ENABLE = 4'hD
  } local_addr_t;

  logic        reg_valid, reg_write, local_hit;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  always_ff @(posedge clk) begin
    reg_valid <= bus_valid && !rst;
    if (bus_valid) begin
      reg_write <= bus_write;
      reg_addr <= bus_addr;
      reg_wdata <= bus_wdata;
      local_hit <= bus_addr[15:4] == '0 && (bus_addr[3:0] <= 4'h4 || bus_addr[3:2] == 2'b10
                                            || bus_addr[3:0] == ADDR_SOFT_ENABLE);
    end
  end

  // forward everything else
  assign forward_valid = reg_valid && !local_hit;
  assign forward_write = reg_write;
  assign forward_addr = reg_addr;
  assign forward_wdata = reg_wdata;

  logic [10:0] sticky;
  logic       write_local;
  logic [6:0] reset_write;

  assign write_local = reg_valid && local_hit && reg_write;
  assign reset_write = write_local && reg_addr[3:0] == ADDR_RESET ? reg_wdata[6:0] : '0;

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      host_mac <= stps_pkg::HOST_MAC_DEFAULT;
      dev_mac <= stps_pkg::DEV_MAC_DEFAULT;
      sticky <= '0;
      soft_enable <= 1'b0;
    end else begin
      sticky <= sticky & ~(write_local && reg_addr[3:0] == ADDR_STICKY ? reg_wdata[10:0] : 11'd0)
                | sticky_set;
      if (write_local)
        case (reg_addr[3:0])
          ADDR_HOST_HIGH: host_mac[47:32] <= reg_wdata[15:0];
          ADDR_HOST_LOW:  host_mac[31:0] <= reg_wdata;
          ADDR_DEV_HIGH:  dev_mac[47:32] <= reg_wdata[15:0];
          ADDR_DEV_LOW:   dev_mac[31:0] <= reg_wdata;
          ADDR_SOFT_ENABLE: soft_enable <= reg_wdata[0];
          default: ;
        endcase
    end
  end

  // read data and completion
  logic [31:0] local_rdata;
  always_comb begin
    case (reg_addr[3:0])
      ADDR_ID:        local_rdata = ID_VALUE;
      ADDR_VARIANT:   local_rdata = {16'd0, 8'(REVISION), variant_id};
      ADDR_STATUS:    local_rdata = {25'd0, status_bits};
      ADDR_STICKY:    local_rdata = {21'd0, sticky};
      ADDR_HOST_HIGH: local_rdata = {16'd0, host_mac[47:32]};
      ADDR_HOST_LOW:  local_rdata = host_mac[31:0];
      ADDR_DEV_HIGH:  local_rdata = {16'd0, dev_mac[47:32]};
      ADDR_DEV_LOW:   local_rdata = dev_mac[31:0];
      ADDR_SOFT_ENABLE: local_rdata = {31'd0, soft_enable};
      default:        local_rdata = '0;
    endcase
  end

  logic        local_done;
  logic [2:0]  local_status;
  logic [31:0] local_result;

  always_ff @(posedge clk) begin
    local_done <= reg_valid && local_hit && !rst;
    local_status <= reg_write && reg_addr[3:0] <= ADDR_STATUS ? STATUS_READ_ONLY : STATUS_EXECUTED;
    local_result <= reg_write ? 32'd0 : local_rdata;
  end

  // answers leave from flops, away from the endpoint's decision logic
  always_ff @(posedge clk) begin
    reg_done <= (local_done || forward_done) && !rst;
    reg_status <= local_done ? local_status : forward_status;
    reg_rdata <= local_done ? local_result : forward_rdata;
    reg_aux <= local_done ? 32'd0 : forward_aux;
  end

  // reset requests
  logic [6:0] request_bits;
  logic [$clog2(REQUEST_CYCLES+1)-1:0] request_count;
  logic       sys_armed;
  logic [3:0] committed_count, sent_count, sys_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_bits <= '0;
      request_count <= '0;
      sys_armed <= 1'b0;
      committed_count <= '0;
      sent_count <= '0;
    end else begin
      committed_count <= committed_count + 4'(response_committed);
      sent_count <= sent_count + 4'(response_sent);

      if (reset_write[SYS_BIT]) begin
        sys_armed <= 1'b1;
        sys_target <= committed_count + 4'(response_committed) + 1'b1;
      end

      if (reset_write != '0 || (sys_armed && sent_count == sys_target)) begin
        request_bits <= request_bits | (reset_write & ~7'(1 << SYS_BIT))
                        | 7'(sys_armed && sent_count == sys_target) << SYS_BIT;
        request_count <= '0;
      end else if (request_count == $bits(request_count)'(REQUEST_CYCLES)) begin
        request_bits <= '0;
      end else begin
        request_count <= request_count + 1'b1;
      end
    end
  end

  assign reset_request = request_bits;

endmodule
