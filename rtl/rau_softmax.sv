// Softmax: row maximum, exp2, E4M3 probabilities, row sum and rescale factor.
module rau_softmax
  import rau_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // SCORES
  input  logic              score_valid,
  input  logic [31:0]       score,
  input  logic [5:0]        score_query,
  input  logic              score_masked,
  input  logic              score_first,

  // ROW STATISTICS MEMORY
  output logic              stat_read_enable,
  output logic [5:0]        stat_read_address,
  input  logic [63:0]       stat_read_data,
  output logic              stat_write_enable,
  output logic [5:0]        stat_write_address,
  output logic [63:0]       stat_write_data,
  input  logic              drain_stat_read,
  input  logic [5:0]        drain_stat_address,

  // PROBABILITY VECTOR
  output logic              prob_done,
  input  logic              prob_read,
  input  logic              prob_read_half,
  input  logic [1:0]        prob_read_group,
  output logic [127:0]      prob_word,        // one cycle after prob_read

  // RESCALE FACTOR
  output logic [1:0][31:0]  alpha             // per probability half
);

endmodule
