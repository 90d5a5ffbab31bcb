package unfolder_pkg;

  // Solver sizing
  parameter int LANES = 8;
  parameter int GROUPS = 16 / LANES;

  // Window and solver shape
  parameter int WINDOW_SAMPLES = 64;
  parameter int SLOTS = 32;
  parameter int TAPS = 16;
  parameter int PHASES = 2;
  parameter int RING_POSITIONS = 80;
  parameter int SWEEPS = 4;

  // Number formats
  parameter int SAMPLE_BITS = 16;
  parameter int RESIDUAL_BITS = 18;
  parameter int TAP_BITS = 16;
  parameter int RECIPROCAL_BITS = 16;
  parameter int COEFFICIENT_BITS = 16;

endpackage
