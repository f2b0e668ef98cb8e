package ppr_pkg;

  // Filter length, 4..6
  parameter int TAPS = 4;

  parameter int LANES = 6;
  parameter int SLOTS = 3;
  parameter int CHANNELS = LANES * SLOTS;
  parameter int CONFIG_WORDS = 6;

  parameter int SAMPLE_BITS = 12;
  parameter int FILTER_BITS = 14;
  parameter int WORD_BITS = 14;

endpackage
