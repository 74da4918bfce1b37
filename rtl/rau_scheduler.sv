// Step scheduler: pass and step sequencing, bank ownership, reads and interlocks.
module rau_scheduler
  import rau_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // RING PORT
  input  logic [1:0]         bank_full,
  input  bank_tag_t [1:0]    bank_tag,
  output logic [1:0]         bank_release,
  input  pass_record_t [1:0] pass_record,
  output logic [1:0]         pass_release,

  // HOST PORT
  input  logic               q_loaded,
  output logic               q_release,

  // Q, K AND V READS
  output logic               q_read_enable,
  output logic [7:0]         q_read_address,
  output logic               k_read_enable,
  output logic               k_read_bank,     // bank of this read
  output logic [7:0]         k_read_address,
  output logic               k_data_bank,     // bank of the read data, one cycle later
  output logic               v_read_enable,
  output logic               v_read_bank,
  output logic [7:0]         v_read_address,
  output logic               v_data_bank,

  // QK ENGINE
  output logic               qk_read_valid,
  output logic               qk_read_first,
  output logic               qk_read_last,
  output logic               qk_read_upper,

  // PV ENGINE
  output logic               pv_read_valid,
  output logic               pv_read_first,
  output logic               pv_read_last,
  output logic               pv_read_upper,

  // SOFTMAX
  output logic [5:0]         score_query,     // with the QK result
  output logic               score_masked,
  output logic               score_first,
  input  logic               prob_done,
  output logic               prob_read,
  output logic               prob_read_half,
  output logic [1:0]         prob_read_group,

  // MERGE
  output logic [5:0]         pv_query,        // with the PV result
  output logic               pv_half,
  output logic               pv_first,
  output logic               drain_start,
  output logic [63:0]        drain_status,
  input  logic               drain_read_done,
  input  logic               drain_done
);

endmodule
