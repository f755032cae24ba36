// ------------------------------------------------------------------
// ransac_pkg.sv
// Shared sizes, record fields and latencies
// ------------------------------------------------------------------

package ransac_pkg;

  // batch size
  localparam int NUM_HYP  = 32;
  localparam int HYP_BITS = $clog2(NUM_HYP);

  // problem size
  localparam int MAX_RECORDS  = 1024;
  localparam int INDEX_BITS   = 10;
  localparam int COUNT_BITS   = 11;
  localparam int LIST_ENTRIES = 256;
  localparam int ROUND_LENGTH = 32;
  localparam int MIN_REFINE_INLIERS = 4;

  // correspondence record
  localparam int RECORD_BITS = 96;
  localparam int BEAT_BITS   = 80;

  // hypothesis record
  localparam int HYP_RECORD_BITS = 256;
  localparam int HYP_R_LSB       = 0;
  localparam int HYP_T_LSB       = 144;
  localparam int HYP_S_LSB       = 198;
  localparam int HYP_RESID_LSB   = 238;
  localparam int HYP_VALID_BIT   = 255;

  // pose status bits
  localparam int ST_REFINED        = 0;
  localparam int ST_NO_HYPOTHESIS  = 1;
  localparam int ST_TOO_FEW        = 2;
  localparam int ST_TRUNCATED      = 3;
  localparam int ST_REFINE_STOPPED = 4;
  localparam int ST_LIST_TRUNCATED = 5;

  // solver arithmetic
  localparam int FMA_LATENCY = 6;

endpackage
