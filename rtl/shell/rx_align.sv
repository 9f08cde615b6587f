// Both group receivers and the core-side alignment reader
module rx_align (
  input  logic [1:0]       clk_rx,
  input  logic [1:0]       rst_rx,
  input  logic [1:0]       frame_pin,
  input  logic [1:0][3:0]  data_pins,

  input  logic             clk_core,
  input  logic             rst_core,
  input  logic [5:0]       latency,
  input  logic             retime,

  output logic             sample_strobe,
  output logic [31:0]      aligned_time,
  output logic [2:0]       aligned_frame,
  output logic [16:0]      aligned_index,
  output logic [8*24-1:0]  aligned_sample,
  output logic [1:0]       aligned_blanked,
  output logic             time_loaded,
  output logic [31:0]      sample_time,

  output logic [1:0]       group_locked,
  output logic [1:0]       group_joined,
  output logic [1:0]       clock_present,
  output logic [1:0]       clock_lost,
  output logic [1:0]       frame_lost,
  output logic [1:0]       slip
);

  logic [1:0][7:0]  read_address;
  logic [1:0][35:0] read_data;
  logic [1:0][5:0]  write_pointer;
  logic [1:0]       relock;

  for (genvar group = 0; group < 2; group++) begin : g_group
    lvds_rx receiver (
      .clk_rx        (clk_rx[group]),
      .rst_rx        (rst_rx[group]),
      .frame_pin     (frame_pin[group]),
      .data_pins     (data_pins[group]),
      .clk_core      (clk_core),
      .rst_core      (rst_core),
      .relock        (relock[group]),
      .read_address  (read_address[group]),
      .read_data     (read_data[group]),
      .write_pointer (write_pointer[group]),
      .locked        (group_locked[group]),
      .clock_present (clock_present[group]),
      .clock_lost    (clock_lost[group]),
      .frame_lost    (frame_lost[group])
    );
  end

  align_read reader (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .latency         (latency),
    .retime          (retime),
    .group_locked    (group_locked),
    .write_pointer   (write_pointer),
    .read_data       (read_data),
    .read_address    (read_address),
    .relock          (relock),
    .slip            (slip),
    .joined          (group_joined),
    .sample_strobe   (sample_strobe),
    .aligned_time    (aligned_time),
    .aligned_frame   (aligned_frame),
    .aligned_index   (aligned_index),
    .aligned_sample  (aligned_sample),
    .aligned_blanked (aligned_blanked),
    .time_loaded     (time_loaded),
    .sample_time     (sample_time)
  );

endmodule
