// Shared sizes and formats; values match model/stps/params.py
package stps_pkg;

  // variant select
  localparam int VARIANT_A = 0;
  localparam int VARIANT_B = 1;

  function automatic int antennas_per_engine(int variant);
    return variant == VARIANT_B ? 4 : 8;
  endfunction

  function automatic int beams(int variant);
    return variant == VARIANT_B ? 8 : 16;
  endfunction

  function automatic int delays(int variant);
    return variant == VARIANT_B ? 1024 : 512;
  endfunction

  function automatic int users(int variant);
    return variant == VARIANT_B ? 64 : 32;
  endfunction

  function automatic int users_per_engine(int variant);
    return variant == VARIANT_B ? 32 : 16;
  endfunction

  // time base
  localparam int SAMPLES_PER_FRAME = 100000;
  localparam int CHIPS_PER_FRAME = 50000;
  localparam int CYCLES_PER_SAMPLE = 12;
  localparam int SAMPLES_PER_SYMBOL = 512;
  localparam int CHIPS_PER_SYMBOL = 256;
  localparam int PILOT_SYMBOLS_PER_FRAME = 195;
  localparam int PASSES_PER_SYMBOL = 22;
  localparam int LANES_PER_SLOT = 24;
  localparam int SLOTS = 8;
  localparam int PASS_CYCLES_MAX = 272;

  // front end and alignment
  localparam logic [3:0] SYNC_PATTERN = 4'b1010;
  localparam int ALIGN_DEPTH = 64;
  localparam int LATENCY_DEFAULT = 16;
  localparam int LATENCY_MIN = 4;
  localparam int LATENCY_MAX = 40;
  localparam int FILTER_DELAY = 2;

  // datapath widths
  localparam int SAMPLE_BITS = 12;
  localparam int FILTER_TAPS = 24;
  localparam int TAP_BITS = 10;
  localparam int SEARCH_BITS = 4;
  localparam int FINGER_BITS = 7;
  localparam int SEARCH_SAMPLE_BITS = 2 * SEARCH_BITS;
  localparam int SEARCH_WORD_BITS = 4 * SEARCH_SAMPLE_BITS;
  localparam int FINGER_SAMPLE_BITS = 2 * FINGER_BITS;
  localparam int FINGER_WORD_BITS = 8 * FINGER_SAMPLE_BITS;
  // I + Q of a finger sample within +-126 and its 16-chip sums within +-2016
  localparam int FINGER_PART_BITS = FINGER_BITS + 1;
  localparam int FINGER_DESPREAD_BITS = FINGER_PART_BITS + 4;
  localparam int FILTER_SHIFT_DEFAULT = 16;
  localparam int FILTER_SHIFT_MIN = 6;
  localparam int DESPREAD_BITS = 13;
  localparam int WEIGHT_BITS = 10;
  localparam int BEAM_SHIFT = 7;
  localparam int BEAM_BITS = 16;
  localparam int POWER_SHIFT = 4;
  localparam int GRID_BITS = 32;

  // crossbar and grid timing
  localparam int STORE_RD_LATENCY = 2;
  localparam int PASS_START_LIMIT = 200;
  localparam int GRID_RD_LATENCY = 5;

  // detector and allocator
  localparam int ACCUM_COUNT_DEFAULT = 20;
  localparam int ACCUM_COUNT_MIN = 3;
  localparam int THRESHOLD_DEFAULT = 40;
  localparam int LMS_STEP_DEFAULT = 4;
  localparam int MAX_PEAKS = 8;
  localparam int FINGERS_PER_USER = 4;
  localparam int FINGER_SLOT_BITS = 3;
  localparam int PEAK_MIN_SEPARATION = 2;
  localparam int EFFECT_DELAY = 3072;

  // finger bank, fixed by the model for the finger RTL
  localparam int DATA_SF = 16;
  localparam int FINGER_WEIGHT_BITS = 18;
  localparam int WEIGHT_LOAD_SHIFT = 6;
  localparam int PILOT_SHIFT = 13;
  localparam int PILOT_BITS = 18;
  localparam int REFERENCE_BITS = 12;
  localparam int ROTATE_FLOOR = 12;
  localparam int SYMBOL_SHIFT = 10;
  localparam int SOFT_BITS = 16;
  localparam int LMS_STEP_MAX = 15;

  // host link
  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [47:0] DEV_MAC_DEFAULT = 48'h020000535053;
  localparam logic [47:0] HOST_MAC_DEFAULT = 48'h020000000001;

  // pass handed from correlator to crossbar
  typedef struct packed {
    logic [5:0]  user;
    logic        page;
    logic [4:0]  pass_index;
    logic        first_pass;
    logic        last_pass;
    logic        version_parity;
    logic        marked;
  } pass_desc_t;

  // finished grid handed from engine to detector
  typedef struct packed {
    logic        engine;
    logic [5:0]  user;
    logic        page;
    logic [15:0] version;
    logic [7:0]  accum_count;
    logic [7:0]  first_symbol;
    logic [31:0] first_time;
    logic [31:0] last_start;
    logic        marked;
    logic [7:0]  threshold;
    logic        dump;
  } grid_desc_t;

  // allocator record for the finger bank, whose slot field also names the
  // two soft-handover slots of a six-slot unit
  typedef enum logic [1:0] {
    FINGER_NONE = 2'd0,
    FINGER_KEPT = 2'd1,
    FINGER_ASSIGNED = 2'd2,
    FINGER_RELEASED = 2'd3
  } finger_action_t;

  typedef struct packed {
    logic [5:0]     user;
    logic [FINGER_SLOT_BITS-1:0] slot;
    finger_action_t action;
    logic [9:0]     delay;
    logic [3:0]     beam;
    logic [8*20-1:0] weights;
    logic [31:0]    effect_time;
  } assign_record_t;

endpackage
