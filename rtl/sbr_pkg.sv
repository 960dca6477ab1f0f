// Sizes shared by every unit
package sbr_pkg;

  parameter int LANES = 4;

  parameter int SAMPLE_BITS = 12;
  parameter int OUT_BITS = 16;
  parameter int PIXEL_IN_BITS = 96;
  parameter int PIXEL_OUT_BITS = 68;

  parameter int ROW_BEATS = 1024 / LANES;
  parameter int BEAT_BITS = $clog2(ROW_BEATS);
  parameter int ROW_BITS = 11;

  parameter int SCAN_CHAINS = 8;

endpackage
