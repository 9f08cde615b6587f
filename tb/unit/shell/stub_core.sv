// Stand-in for stps_core with the ports that stps_top connects
module stps_core #(
  parameter int VARIANT = 0
) (
  input  logic            clk_core,
  input  logic [3:0]      rst_core,
  input  logic            clk_finger,
  input  logic            rst_finger,
  input  logic            sample_strobe,
  input  logic [31:0]     aligned_time,
  input  logic [2:0]      aligned_frame,
  input  logic [16:0]     aligned_index,
  input  logic [8*24-1:0] aligned_sample,
  input  logic [1:0]      aligned_blanked,
  input  logic            time_loaded,
  input  logic [31:0]     sample_time,
  output logic [5:0]      latency,
  output logic            retime,
  input  logic            reg_valid,
  input  logic            reg_write,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_done,
  output logic [2:0]      reg_status,
  output logic [31:0]     reg_rdata,
  output logic [31:0]     reg_aux,
  output logic            report_valid,
  input  logic            report_ready,
  output logic [31:0]     report_data,
  output logic            report_last,
  output logic            dump_valid,
  input  logic            dump_ready,
  output logic [31:0]     dump_data,
  output logic            dump_last,
  output logic            dump_truncated,
  output logic            soft_valid,
  output logic [31:0]     soft_data,
  output logic            soft_last,
  output logic            soft_fault,
  output logic [7:0]      variant_id
);

  // LATENCY and RETIME only, every other address answers "no register"
  always_ff @(posedge clk_core) begin
    retime <= 1'b0;
    reg_done <= reg_valid;
    reg_status <= 3'd0;
    reg_rdata <= '0;
    if (rst_core[0]) begin
      latency <= 6'(stps_pkg::LATENCY_DEFAULT);
    end else if (reg_valid) begin
      case (reg_addr)
        16'h0005: reg_rdata <= sample_time;
        16'h0006: if (reg_write) latency <= reg_wdata[5:0]; else reg_rdata <= 32'(latency);
        16'h0007: retime <= reg_write;
        default:  reg_status <= 3'd3;
      endcase
    end
  end

  assign reg_aux = '0;
  assign report_valid = 1'b0;
  assign report_data = '0;
  assign report_last = 1'b0;
  assign dump_valid = 1'b0;
  assign dump_data = '0;
  assign dump_last = 1'b0;
  assign dump_truncated = 1'b0;
  assign soft_valid = 1'b0;
  assign soft_data = '0;
  assign soft_last = 1'b0;
  assign soft_fault = 1'b0;
  assign variant_id = 8'(VARIANT);

endmodule
