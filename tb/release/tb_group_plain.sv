// One antenna group at a steady 120 MHz, written for Icarus
`timescale 1ps / 1ps

module tb_group_plain #(
    parameter int GROUP = 0,
    parameter int ROWS = 4096
) (
    output logic       lvds_clk,
    output logic       lvds_frame,
    output logic [3:0] lvds_data
);

  localparam int HALF_PERIOD = 4167;

  // rows of the stimulus file: frame word, then data words 0 to 3
  logic [119:0] rows[ROWS];
  int           row_count;

  initial begin
    string name, path, line;
    int fd;
    logic [23:0] f, d0, d1, d2, d3;
    name = $sformatf("g%0d_stim=%%s", GROUP);
    if (!$value$plusargs(name, path)) $fatal(1, "group %0d: no stimulus file", GROUP);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "group %0d: cannot open %s", GROUP, path);
    row_count = 0;
    while ($fgets(line, fd) > 0 && row_count < ROWS) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%h %h %h %h %h", f, d0, d1, d2, d3) != 5)
        $fatal(1, "group %0d: bad stimulus line: %s", GROUP, line);
      rows[row_count] = {f, d3, d2, d1, d0};
      row_count++;
    end
    $fclose(fd);
    if (row_count == 0) $fatal(1, "group %0d: empty stimulus %s", GROUP, path);
  end

  // Each word goes out MSB first over 12 clock periods, a bit on each edge,
  // and the lanes change a quarter period after the edge.
  initial begin
    lvds_clk = 1'b0;
    #10000;
    forever #HALF_PERIOD lvds_clk = ~lvds_clk;
  end

  initial begin
    logic [119:0] word;
    int bit_index;
    lvds_frame = 1'b0;
    lvds_data = 4'd0;
    #(10000 + HALF_PERIOD / 2);
    for (int k = 0;; k++) begin
      word = k / 24 < row_count ? rows[k / 24] : '0;
      bit_index = 23 - k % 24;
      lvds_frame = word[96 + bit_index];
      for (int lane = 0; lane < 4; lane++) lvds_data[lane] = word[24 * lane + bit_index];
      #HALF_PERIOD;
    end
  end

endmodule
