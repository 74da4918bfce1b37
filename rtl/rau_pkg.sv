// Shared sizes, flit types and tag records of the ring attention unit.
package rau_pkg;

  // SIZES
  parameter int LANES = 16;             // products per cycle in each engine
  parameter int CHUNKS = 64 / LANES;    // engine cycles per sum
  parameter int POS_W = 24;             // token position width
  parameter int STEP_W = 15;            // step index width (up to 16,384 steps)
  parameter int FIFO_DEPTH = 10;        // input FIFO, see the ring link note
  parameter int Q_BEATS = 256;
  parameter int RESULT_BEATS = 529;

  // FLIT TYPES
  typedef enum logic [3:0] {
    FLIT_IDLE     = 4'd0,
    FLIT_KEY      = 4'd1,
    FLIT_KEY_TILE = 4'd2,
    FLIT_KEY_PASS = 4'd3,
    FLIT_VALUE    = 4'd4,
    FLIT_CONFIG   = 4'd5,
    FLIT_RESYNC   = 4'd6
  } flit_type_t;

  // CONFIGURATION FLIT FIELDS
  parameter int CFG_HOP_LSB = 0;        // [7:0]
  parameter int CFG_QUERY_BASE_LSB = 8; // [31:8]
  parameter int CFG_KEY_BASE_LSB = 32;  // [55:32]
  parameter int CFG_KEY_STEP_LSB = 56;  // [79:56]
  parameter int CFG_SPAN_LSB = 80;      // [103:80], 0 stands for 2^24
  parameter int CFG_STEPS_LSB = 104;    // [119:104]
  parameter int CFG_CAUSAL_BIT = 120;
  parameter int CFG_NUMBER_LSB = 128;   // [143:128], pass number
  parameter int NUMBER_GAP_MAX = 15;    // pass starts a CONFIG's number may show lost

  // FP32 CONSTANTS
  parameter logic [31:0] FP32_NAN = 32'h7FC0_0000;
  parameter logic [31:0] FP32_NEG_INF = 32'hFF80_0000;
  parameter logic [31:0] FP32_LOG2E_DIV8 = 32'h3E38_AA3B;
  parameter logic [31:0] FP32_LN2 = 32'h3F31_7218;
  parameter logic [31:0] FP32_EIGHTH = 32'h3E00_0000;
  parameter logic [15:0] BF16_NAN = 16'h7FC0;

  // ENGINE LATENCY
  parameter int ENGINE_LATENCY = 9;     // read cycle to result cycle: eight register stages

  // ARITHMETIC LATENCIES
  parameter int FP32_ADD_LATENCY = 2;   // rau_fp32_add
  parameter int FP32_MUL_LATENCY = 2;   // rau_fp32_mul
  parameter int EXP2_LATENCY = 3;       // rau_exp2
  parameter int E4M3_ROUND_LATENCY = 1; // rau_e4m3_round
  parameter int LOG2_LATENCY = 3;       // rau_log2
  parameter int BF16_DIVIDE_LATENCY = 8; // rau_bf16_divide

  // FILL BANK TAG
  typedef struct packed {
    logic              slot;     // pass record entry
    logic [STEP_W-1:0] step;     // step index within the pass
    logic [POS_W-1:0]  key_pos;  // position of key 0
    logic              partial;  // keys are masked one by one
    logic              first;    // first computed step of the pass
  } bank_tag_t;

  // PASS RECORD
  typedef struct packed {
    logic              busy;           // entry holds a pass
    logic              ended;          // every tile of the pass has gone by
    logic              framing_error;
    logic              config_error;   // configuration missing or invalid
    logic              searched;       // last_step and computed are known
    logic              computed;       // some step is not fully masked
    logic [STEP_W-1:0] last_step;      // last computed step
    logic [15:0]       number;         // pass number since reset
    logic [4:0]        skipped;        // pass starts without a result just before this pass
    logic [POS_W-1:0]  query_base;
    logic              causal;
  } pass_record_t;

  // SHORT RECORD
  // Holds a pass start that opens no pass, behind the pass of record after.
  typedef struct packed {
    logic              busy;
    logic              after;
    logic [15:0]       number;
    logic [4:0]        skipped;
  } short_record_t;

endpackage
