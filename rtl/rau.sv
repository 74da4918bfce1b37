// Ring attention unit: ports, units, memories and their multiplexers.
module rau
  import rau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // RING
  input  logic         ring_in_valid,
  input  logic [3:0]   ring_in_type,
  input  logic [255:0] ring_in_data,
  output logic         ring_in_credit,
  output logic         ring_out_valid,
  output logic [3:0]   ring_out_type,
  output logic [255:0] ring_out_data,
  input  logic         ring_out_credit,

  // HOST
  input  logic         host_in_valid,
  input  logic [127:0] host_in_data,
  output logic         host_in_ready,
  output logic         host_out_valid,
  output logic [127:0] host_out_data,
  input  logic         host_out_ready,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,                 // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // RESET
  logic reset;

  rau_reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .reset(reset)
  );

  // RING PORT
  logic [1:0]         bank_full;
  bank_tag_t [1:0]    bank_tag;
  logic [1:0]         bank_release;
  pass_record_t [1:0] pass_record;
  short_record_t      short_record;
  logic               short_release;
  logic [1:0]         pass_release;
  logic               k_write;
  logic               k_write_bank;
  logic [7:0]         k_write_address;
  logic [127:0]       k_write_data;
  logic               v_write;
  logic               v_write_bank;
  logic [7:0]         v_write_address;
  logic [127:0]       v_write_data;

  rau_ring_port u_ring (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_type(ring_in_type),
    .ring_in_data(ring_in_data),
    .ring_in_credit(ring_in_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_type(ring_out_type),
    .ring_out_data(ring_out_data),
    .ring_out_credit(ring_out_credit),
    .bank_full(bank_full),
    .bank_tag(bank_tag),
    .bank_release(bank_release),
    .pass_record(pass_record),
    .short_record(short_record),
    .short_release(short_release),
    .pass_release(pass_release),
    .k_write(k_write),
    .k_write_bank(k_write_bank),
    .k_write_address(k_write_address),
    .k_write_data(k_write_data),
    .v_write(v_write),
    .v_write_bank(v_write_bank),
    .v_write_address(v_write_address),
    .v_write_data(v_write_data)
  );

  // HOST PORT
  logic         q_write;
  logic [7:0]   q_write_address;
  logic [127:0] q_write_data;
  logic         q_loaded;
  logic         q_release;
  logic         result_valid;
  logic [127:0] result_data;
  logic         result_ready;

  rau_host_port u_host (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .host_in_valid(host_in_valid),
    .host_in_data(host_in_data),
    .host_in_ready(host_in_ready),
    .host_out_valid(host_out_valid),
    .host_out_data(host_out_data),
    .host_out_ready(host_out_ready),
    .q_write(q_write),
    .q_write_address(q_write_address),
    .q_write_data(q_write_data),
    .q_loaded(q_loaded),
    .q_release(q_release),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready)
  );

  // STEP SCHEDULER
  logic         q_read_enable;
  logic [7:0]   q_read_address;
  logic         k_read_enable;
  logic         k_read_bank;
  logic [7:0]   k_read_address;
  logic         k_data_bank;
  logic         v_read_enable;
  logic         v_read_bank;
  logic [7:0]   v_read_address;
  logic         v_data_bank;
  logic         qk_read_valid;
  logic         qk_read_first;
  logic         qk_read_last;
  logic         qk_read_upper;
  logic         pv_read_valid;
  logic         pv_read_first;
  logic         pv_read_last;
  logic         pv_read_upper;
  logic [5:0]   score_query;
  logic         score_masked;
  logic         score_first;
  logic         prob_done;
  logic         prob_read;
  logic         prob_read_half;
  logic [1:0]   prob_read_group;
  logic [5:0]   pv_query;
  logic         pv_half;
  logic         pv_first;
  logic         drain_start;
  logic [63:0]  drain_status;
  logic         drain_read_done;
  logic         drain_done;

  rau_scheduler u_sched (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bank_full(bank_full),
    .bank_tag(bank_tag),
    .bank_release(bank_release),
    .pass_record(pass_record),
    .short_record(short_record),
    .short_release(short_release),
    .pass_release(pass_release),
    .q_loaded(q_loaded),
    .q_release(q_release),
    .q_read_enable(q_read_enable),
    .q_read_address(q_read_address),
    .k_read_enable(k_read_enable),
    .k_read_bank(k_read_bank),
    .k_read_address(k_read_address),
    .k_data_bank(k_data_bank),
    .v_read_enable(v_read_enable),
    .v_read_bank(v_read_bank),
    .v_read_address(v_read_address),
    .v_data_bank(v_data_bank),
    .qk_read_valid(qk_read_valid),
    .qk_read_first(qk_read_first),
    .qk_read_last(qk_read_last),
    .qk_read_upper(qk_read_upper),
    .pv_read_valid(pv_read_valid),
    .pv_read_first(pv_read_first),
    .pv_read_last(pv_read_last),
    .pv_read_upper(pv_read_upper),
    .score_query(score_query),
    .score_masked(score_masked),
    .score_first(score_first),
    .prob_done(prob_done),
    .prob_read(prob_read),
    .prob_read_half(prob_read_half),
    .prob_read_group(prob_read_group),
    .pv_query(pv_query),
    .pv_half(pv_half),
    .pv_first(pv_first),
    .drain_start(drain_start),
    .drain_status(drain_status),
    .drain_read_done(drain_read_done),
    .drain_done(drain_done)
  );

  // Q MEMORY
  // The host port writes only while the scheduler has released the shard.
  logic [127:0] q_read_data;

  rau_sram_256x128 u_q_sram (
    .clk(clk),
    .enable(q_write || q_read_enable),
    .write(q_write),
    .address(q_write ? q_write_address : q_read_address),
    .write_data(q_write_data),
    .read_data(q_read_data)
  );

  // K AND V FILL BANKS
  // The ring port writes only a bank that is not full, and the scheduler
  // reads only a full one, so a bank never sees both in one cycle.
  logic         k_write_a;
  logic         k_write_b;
  logic         v_write_a;
  logic         v_write_b;
  logic [127:0] k_read_data_a;
  logic [127:0] k_read_data_b;
  logic [127:0] v_read_data_a;
  logic [127:0] v_read_data_b;
  logic [127:0] k_read_data;
  logic [127:0] v_read_data;

  assign k_write_a = k_write && !k_write_bank;
  assign k_write_b = k_write && k_write_bank;
  assign v_write_a = v_write && !v_write_bank;
  assign v_write_b = v_write && v_write_bank;

  rau_sram_256x128 u_k_sram_a (
    .clk(clk),
    .enable(k_write_a || (k_read_enable && !k_read_bank)),
    .write(k_write_a),
    .address(k_write_a ? k_write_address : k_read_address),
    .write_data(k_write_data),
    .read_data(k_read_data_a)
  );

  rau_sram_256x128 u_k_sram_b (
    .clk(clk),
    .enable(k_write_b || (k_read_enable && k_read_bank)),
    .write(k_write_b),
    .address(k_write_b ? k_write_address : k_read_address),
    .write_data(k_write_data),
    .read_data(k_read_data_b)
  );

  rau_sram_256x128 u_v_sram_a (
    .clk(clk),
    .enable(v_write_a || (v_read_enable && !v_read_bank)),
    .write(v_write_a),
    .address(v_write_a ? v_write_address : v_read_address),
    .write_data(v_write_data),
    .read_data(v_read_data_a)
  );

  rau_sram_256x128 u_v_sram_b (
    .clk(clk),
    .enable(v_write_b || (v_read_enable && v_read_bank)),
    .write(v_write_b),
    .address(v_write_b ? v_write_address : v_read_address),
    .write_data(v_write_data),
    .read_data(v_read_data_b)
  );

  assign k_read_data = k_data_bank ? k_read_data_b : k_read_data_a;
  assign v_read_data = v_data_bank ? v_read_data_b : v_read_data_a;

  // QK ENGINE
  logic        score_valid;
  logic [31:0] score;

  rau_dot_engine u_qk (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_valid(qk_read_valid),
    .read_first(qk_read_first),
    .read_last(qk_read_last),
    .read_upper(qk_read_upper),
    .word_a(q_read_data),
    .word_b(k_read_data),
    .result_valid(score_valid),
    .result(score)
  );

  // SOFTMAX
  logic              stat_read_enable;
  logic [5:0]        stat_read_address;
  logic [63:0]       stat_read_data;
  logic              stat_write_enable;
  logic [5:0]        stat_write_address;
  logic [63:0]       stat_write_data;
  logic              drain_stat_read;
  logic [5:0]        drain_stat_address;
  logic [127:0]      prob_word;
  logic [1:0][31:0]  alpha;

  rau_softmax u_softmax (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .score_valid(score_valid),
    .score(score),
    .score_query(score_query),
    .score_masked(score_masked),
    .score_first(score_first),
    .stat_read_enable(stat_read_enable),
    .stat_read_address(stat_read_address),
    .stat_read_data(stat_read_data),
    .stat_write_enable(stat_write_enable),
    .stat_write_address(stat_write_address),
    .stat_write_data(stat_write_data),
    .drain_stat_read(drain_stat_read),
    .drain_stat_address(drain_stat_address),
    .prob_done(prob_done),
    .prob_read(prob_read),
    .prob_read_half(prob_read_half),
    .prob_read_group(prob_read_group),
    .prob_word(prob_word),
    .alpha(alpha)
  );

  rau_regfile_64x64 u_stat_rf (
    .clk(clk),
    .read_enable(stat_read_enable),
    .read_address(stat_read_address),
    .read_data(stat_read_data),
    .write_enable(stat_write_enable),
    .write_address(stat_write_address),
    .write_data(stat_write_data)
  );

  // PV ENGINE
  logic        pv_valid;
  logic [31:0] pv;

  rau_dot_engine u_pv (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_valid(pv_read_valid),
    .read_first(pv_read_first),
    .read_last(pv_read_last),
    .read_upper(pv_read_upper),
    .word_a(v_read_data),
    .word_b(prob_word),
    .result_valid(pv_valid),
    .result(pv)
  );

  // MERGE AND DRAIN
  logic         o_lo_enable;
  logic         o_lo_write;
  logic [7:0]   o_lo_address;
  logic [255:0] o_lo_write_data;
  logic [255:0] o_lo_read_data;
  logic         o_hi_enable;
  logic         o_hi_write;
  logic [7:0]   o_hi_address;
  logic [255:0] o_hi_write_data;
  logic [255:0] o_hi_read_data;

  rau_merge u_merge (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .pv_valid(pv_valid),
    .pv(pv),
    .pv_query(pv_query),
    .pv_half(pv_half),
    .pv_first(pv_first),
    .alpha(alpha),
    .o_lo_enable(o_lo_enable),
    .o_lo_write(o_lo_write),
    .o_lo_address(o_lo_address),
    .o_lo_write_data(o_lo_write_data),
    .o_lo_read_data(o_lo_read_data),
    .o_hi_enable(o_hi_enable),
    .o_hi_write(o_hi_write),
    .o_hi_address(o_hi_address),
    .o_hi_write_data(o_hi_write_data),
    .o_hi_read_data(o_hi_read_data),
    .drain_stat_read(drain_stat_read),
    .drain_stat_address(drain_stat_address),
    .stat_read_data(stat_read_data),
    .drain_start(drain_start),
    .drain_status(drain_status),
    .drain_read_done(drain_read_done),
    .drain_done(drain_done),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready)
  );

  rau_sram_256x256 u_o_sram_lo (
    .clk(clk),
    .enable(o_lo_enable),
    .write(o_lo_write),
    .address(o_lo_address),
    .write_data(o_lo_write_data),
    .read_data(o_lo_read_data)
  );

  rau_sram_256x256 u_o_sram_hi (
    .clk(clk),
    .enable(o_hi_enable),
    .write(o_hi_write),
    .address(o_hi_address),
    .write_data(o_hi_write_data),
    .read_data(o_hi_read_data)
  );

endmodule
