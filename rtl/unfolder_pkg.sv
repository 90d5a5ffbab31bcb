package unfolder_pkg;

  // Build: the released 32-window chip, or the 64-window derivative
`ifdef UNFOLDER_W64
  parameter int SLOTS = 64;
  parameter int BUFFER_WORDS = 512;
  parameter logic [15:0] CHIP_ID = 16'h5A65;
`else
  parameter int SLOTS = 32;
  parameter int BUFFER_WORDS = 256;
  parameter logic [15:0] CHIP_ID = 16'h5A35;
`endif

  // Solver sizing
  parameter int LANES = 8;
  parameter int GROUPS = 16 / LANES;

  // Window and solver shape
  parameter int WINDOW_SAMPLES = 64;
  parameter int TAPS = 16;
  parameter int PHASES = 2;
  parameter int RING_POSITIONS = 80;
  parameter int SWEEPS = 4;

  // Slot and buffer widths
  // The window count and the buffer pointers carry one bit more than an
  // address, so that a full queue or buffer differs from an empty one.
  parameter int SLOT_BITS = $clog2(SLOTS);
  parameter int SLOT_COUNT_BITS = SLOT_BITS + 1;
  parameter int WAVE_ADDRESS_BITS = $clog2(SLOTS * WINDOW_SAMPLES / 4);
  parameter int BUFFER_ADDRESS_BITS = $clog2(BUFFER_WORDS);
  parameter int BUFFER_POINTER_BITS = BUFFER_ADDRESS_BITS + 1;

  // Coefficient memory: 32 coefficient words, then a descriptor per slot at
  // SLOTS + slot. The kit's 64-bit macros come in 64 and 256 words only.
  parameter int COEFFICIENT_WORDS = 2 * SLOTS <= 64 ? 64 : 256;
  parameter int COEFFICIENT_ADDRESS_BITS = $clog2(COEFFICIENT_WORDS);

  // Number formats
  parameter int SAMPLE_BITS = 16;
  parameter int RESIDUAL_BITS = 18;
  parameter int TAP_BITS = 16;
  parameter int RECIPROCAL_BITS = 16;
  parameter int COEFFICIENT_BITS = 16;

  // Memory test: macro numbers, in the order that the test takes them
  parameter int BIST_MACROS = 8;
  parameter int BIST_WAVE_BANK0 = 0;
  parameter int BIST_KERNEL_LIBRARY = 4;
  parameter int BIST_RECIPROCAL_TABLE = 5;
  parameter int BIST_COEFFICIENT_STORE = 6;
  parameter int BIST_OUTPUT_BUFFER = 7;
  parameter int BIST_ADDRESS_BITS = 10;

  // Command that the sequencer sends to every collar, one register stage ahead
  // of the macro pins. The data bits are the value of the even and the odd bits
  // of the word, written or expected.
  typedef struct packed {
    logic                         clock_on;
    logic                         clear;
    logic [2:0]                   select;
    logic                         claim;
    logic                         enable;
    logic                         access;
    logic                         write;
    logic [BIST_ADDRESS_BITS-1:0] address;
    logic                         data_even;
    logic                         data_odd;
  } bist_command_t;

endpackage
