// Soft symbols of the four finger units into type 0x20 blocks, on clk_finger.
// Each unit sends at most one symbol in 16 cycles, so a holding register per
// unit and one buffer write per cycle keep up. The buffer holds two blocks of
// 16 slots for every user group, each word tagged with bits 4:1 of its block
// number, so a word left from an older block reads as zero. A block closes at
// the first symbol four slots past its end, and its groups are then read out
// one after another as payload words with their headers.
module finger_blocks
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int GROUPS = users(VARIANT) / 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,

  input  logic [3:0]       soft_valid,
  input  logic [3:0][5:0]  soft_user,
  input  logic [3:0][26:0] soft_slot,
  input  logic [3:0][31:0] soft_value,

  output logic             block_valid,
  output logic [31:0]      block_data,
  output logic             block_last,
  output logic             symbol_late
);

  localparam int BANKS = GROUPS;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CLOSE_SLOT = 4;
  localparam int BLOCK_WORDS = 3 + 256;

  // holding registers
  logic [3:0]       hold_valid;
  logic [3:0][5:0]  hold_user;
  logic [3:0][26:0] hold_slot;
  logic [3:0][31:0] hold_value;
  logic [3:0]       hold_overrun;
  logic             take;
  logic [1:0]       take_unit;
  logic             clearing;

  // lowest unit first; the unit is a don't-care while nothing is taken
  assign take = |hold_valid && !clearing;
  assign take_unit = hold_valid[0] ? 2'd0 : hold_valid[1] ? 2'd1 : hold_valid[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++) begin
      hold_overrun[k] <= soft_valid[k] && hold_valid[k] && !(take && take_unit == 2'(k));
      if (rst || restart)
        hold_valid[k] <= 1'b0;
      else if (soft_valid[k])
        hold_valid[k] <= 1'b1;
      else if (take && take_unit == 2'(k))
        hold_valid[k] <= 1'b0;
      if (soft_valid[k]) begin
        hold_user[k] <= soft_user[k];
        hold_slot[k] <= soft_slot[k];
        hold_value[k] <= soft_value[k];
      end
    end

  // symbol stage: open block, closing and writes
  logic [5:0]  symbol_user;
  logic [26:0] symbol_slot;
  logic [31:0] symbol_value;
  logic        symbol_valid;

  // taken as whole words
  logic [3:0][64:0] hold_word;

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign hold_word[k] = {hold_user[k], hold_slot[k], hold_value[k]};
  end

  always_ff @(posedge clk) begin
    symbol_valid <= take && !rst && !restart;
    case (take_unit)
      2'd0:    {symbol_user, symbol_slot, symbol_value} <= hold_word[0];
      2'd1:    {symbol_user, symbol_slot, symbol_value} <= hold_word[1];
      2'd2:    {symbol_user, symbol_slot, symbol_value} <= hold_word[2];
      default: {symbol_user, symbol_slot, symbol_value} <= hold_word[3];
    endcase
  end

  logic        started, first_open;
  logic [22:0] open_block, step;
  logic        write_enable, close, behind, late;
  logic [22:0] symbol_block;

  // The block before the first one opened after a restart or a start-over is
  // never sent, so its symbols are dropped without being counted as late.
  assign symbol_block = symbol_slot[26:4];
  assign step = symbol_block - open_block;
  assign behind = started && step == '1;
  assign late = symbol_valid && behind && !first_open;
  assign write_enable = symbol_valid && !behind;
  assign close = symbol_valid && started && step == 23'd1
                 && symbol_slot[3:0] >= 4'(CLOSE_SLOT);

  logic        reading;
  logic [22:0] read_block;
  logic [15:0] block_count;

  always_ff @(posedge clk) begin
    symbol_late <= late || |hold_overrun;
    if (rst || restart) begin
      started <= 1'b0;
    end else if (symbol_valid) begin
      if (!started || (step != '0 && step != 23'd1 && !behind)) begin
        started <= 1'b1;
        first_open <= 1'b1;
        open_block <= symbol_block;
      end else if (close && !reading) begin
        first_open <= 1'b0;
        open_block <= open_block + 1'b1;
      end
    end
  end

  // buffer, bank {half, group msb} at {group lsb, slot, user}, and in A,
  // with two groups, bank {half}
  function automatic logic [BANK_BITS-1:0] bank_of(logic half, logic [1:0] group);
    return GROUPS == 4 ? BANK_BITS'({half, group[1]}) : BANK_BITS'(half);
  endfunction

  logic [BANKS-1:0]  bank_write;
  logic [8:0]        write_address, clear_address, read_address;
  logic [35:0]       write_word;
  logic [BANKS-1:0][35:0] bank_data;
  logic [BANK_BITS-1:0]   read_bank;

  always_comb begin
    logic [BANK_BITS-1:0] bank;
    logic [1:0] group;
    group = 2'(symbol_user[5:4]);
    bank = bank_of(symbol_block[0], group);
    write_address = clearing ? clear_address : {group[0], symbol_slot[3:0], symbol_user[3:0]};
    write_word = clearing ? '0 : {symbol_block[4:1], symbol_value};
    for (int b = 0; b < BANKS; b++)
      bank_write[b] = clearing || (write_enable && bank == BANK_BITS'(b));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ebr_sdp #(.WIDTH(36)) memory (
      .clk       (clk),
      .wr_enable (bank_write[b]),
      .wr_addr   (write_address),
      .wr_data   (write_word),
      .rd_addr   (read_address),
      .rd_data   (bank_data[b])
    );
  end

  // clearing after every restart, once a readout in progress has ended
  logic clear_wanted;

  always_ff @(posedge clk)
    if (rst) begin
      clear_wanted <= 1'b1;
      clearing <= 1'b0;
      clear_address <= '0;
    end else begin
      if (restart)
        clear_wanted <= 1'b1;
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
        if (&clear_address)
          clearing <= 1'b0;
      end else if (clear_wanted && !reading) begin
        clear_wanted <= 1'b0;
        clearing <= 1'b1;
        clear_address <= '0;
      end
    end

  // readout: three header words and 256 symbols per group
  logic [1:0] read_group;
  logic [8:0] read_word;

  always_ff @(posedge clk)
    if (rst) begin
      reading <= 1'b0;
      block_count <= '0;
    end else if (!reading) begin
      if (close && !clearing && !restart) begin
        reading <= 1'b1;
        read_block <= open_block;
        read_group <= '0;
        read_word <= '0;
      end
    end else begin
      read_word <= read_word + 1'b1;
      if (read_word == 9'(BLOCK_WORDS - 1)) begin
        read_word <= '0;
        read_group <= read_group + 1'b1;
        if (read_group == 2'(GROUPS - 1)) begin
          reading <= 1'b0;
          block_count <= block_count + 1'b1;
        end
      end
    end

  always_comb begin
    logic [7:0] entry;
    entry = 8'(read_word - 9'd3);
    read_address = {read_group[0], entry};
    read_bank = bank_of(read_block[0], read_group);
  end

  // two cycles of read latency, then the output register
  logic [1:0]       word_valid, word_last, word_header;
  logic [1:0][31:0] header_word;
  logic [1:0][BANK_BITS-1:0] word_bank;
  logic [3:0]       word_tag;

  always_ff @(posedge clk) begin
    logic [31:0] header;
    case (read_word[1:0])
      2'd0:    header = {8'h20, 8'(VARIANT), 2'd0, read_group, 4'd0, 8'd16};
      2'd1:    header = {8'd16, 8'd0, block_count};
      default: header = {5'd0, read_block, 4'd0};
    endcase
    word_valid <= {word_valid[0], reading && !rst};
    word_last <= {word_last[0], read_word == 9'(BLOCK_WORDS - 1)};
    word_header <= {word_header[0], read_word < 9'd3};
    header_word <= {header_word[0], header};
    word_bank <= {word_bank[0], read_bank};
    word_tag <= read_block[4:1];
  end

  // the tag is taken with the block, which holds for the whole readout
  always_ff @(posedge clk) begin
    logic [35:0] stored;
    stored = bank_data[word_bank[1]];
    block_valid <= word_valid[1] && !rst;
    block_last <= word_last[1];
    if (word_header[1])
      block_data <= header_word[1];
    else
      block_data <= stored[35:32] == word_tag ? stored[31:0] : 32'd0;
  end

endmodule
