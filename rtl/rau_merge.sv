// Merge and drain: O rescale and add, final divide and log-sum-exp, result beats.
module rau_merge
  import rau_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // PV RESULTS
  input  logic              pv_valid,
  input  logic [31:0]       pv,
  input  logic [5:0]        pv_query,
  input  logic              pv_half,
  input  logic              pv_first,
  input  logic [1:0][31:0]  alpha,

  // O MEMORIES
  output logic              o_lo_enable,
  output logic              o_lo_write,
  output logic [7:0]        o_lo_address,
  output logic [255:0]      o_lo_write_data,
  input  logic [255:0]      o_lo_read_data,
  output logic              o_hi_enable,
  output logic              o_hi_write,
  output logic [7:0]        o_hi_address,
  output logic [255:0]      o_hi_write_data,
  input  logic [255:0]      o_hi_read_data,

  // ROW STATISTICS READ
  output logic              drain_stat_read,
  output logic [5:0]        drain_stat_address,
  input  logic [63:0]       stat_read_data,

  // DRAIN CONTROL
  input  logic              drain_start,
  input  logic [63:0]       drain_status,
  output logic              drain_read_done,
  output logic              drain_done,

  // HOST PORT
  output logic              result_valid,
  output logic [127:0]      result_data,
  input  logic              result_ready
);

endmodule
