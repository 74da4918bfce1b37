// Ring port: four-register pass-through, input FIFO, configuration decode and tile fill.
module rau_ring_port
  import rau_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // RING PINS
  input  logic               ring_in_valid,
  input  logic [3:0]         ring_in_type,
  input  logic [255:0]       ring_in_data,
  output logic               ring_in_credit,
  output logic               ring_out_valid,
  output logic [3:0]         ring_out_type,
  output logic [255:0]       ring_out_data,
  input  logic               ring_out_credit,

  // SCHEDULER
  output logic [1:0]         bank_full,
  output bank_tag_t [1:0]    bank_tag,
  input  logic [1:0]         bank_release,
  output pass_record_t [1:0] pass_record,
  input  logic [1:0]         pass_release,
  output short_record_t      short_record,
  input  logic               short_release,

  // FILL BANK WRITES
  output logic               k_write,
  output logic               k_write_bank,
  output logic [7:0]         k_write_address,
  output logic [127:0]       k_write_data,
  output logic               v_write,
  output logic               v_write_bank,
  output logic [7:0]         v_write_address,
  output logic [127:0]       v_write_data
);

  // INPUT REGISTER
  // ring_in_valid also enables the gate of the type and data, which hold
  // the last flit while no flit arrives. Every reader qualifies them with
  // ring_input_valid.
  logic         ring_input_valid;
  logic [3:0]   ring_input_type;
  logic [255:0] ring_input_data;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_input_valid <= 1'b0;
    end else begin
      ring_input_valid <= ring_in_valid;
    end
  end

  rau_clock_gate u_input_gate (
    .clk(clk),
    .enable(ring_in_valid || reset),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    ring_input_type <= ring_in_type;
    ring_input_data <= ring_in_data;
  end

  // FLIT DECODE
  logic         link_ready;
  logic         input_resync;
  logic         input_tile_start;
  logic         input_live;
  logic         input_tile;
  logic         config_here;
  logic         forward;
  logic [255:0] forward_data;
  logic         is_config;
  logic         dropping;
  logic         discard;

  assign is_config = ring_input_type == FLIT_CONFIG;
  assign input_resync = ring_input_valid && ring_input_type == FLIT_RESYNC;
  assign input_tile_start = ring_input_type == FLIT_KEY_PASS || ring_input_type == FLIT_KEY_TILE;
  assign input_live = ring_input_valid && link_ready && !input_resync;
  assign discard = dropping && (ring_input_type == FLIT_KEY || ring_input_type == FLIT_VALUE);
  assign input_tile = input_live && !discard && (input_tile_start || ring_input_type == FLIT_KEY || ring_input_type == FLIT_VALUE);
  assign config_here = input_live && is_config && ring_input_data[CFG_HOP_LSB +: 8] == 8'd0;
  assign forward = input_live && !config_here && !discard;

  // DROP MODE
  // After reset, key and value flits are discarded up to the next tile
  // start, so that a gap in the stream ends at a tile boundary for framing
  // downstream. Configuration flits pass, which keeps them after a reset of
  // the whole ring.
  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b1;
    end else if (input_live && input_tile_start) begin
      dropping <= 1'b0;
    end
  end

  // A forwarded configuration flit carries its hop count less one.
  always_comb begin
    forward_data = ring_input_data;
    if (is_config) begin
      forward_data[CFG_HOP_LSB +: 8] = ring_input_data[CFG_HOP_LSB +: 8] - 8'd1;
    end
  end

  // FIFO AND LAUNCH REGISTER
  logic                             fifo_empty;
  logic [3:0]                       fifo_type;
  logic [255:0]                     fifo_data;
  logic [$clog2(FIFO_DEPTH+1)-1:0]  fifo_count;
  logic                             credit_available;
  logic                             launch_fifo;
  logic                             launch_bypass;
  logic                             launch;
  logic                             resync_due;
  logic                             send_resync;
  logic [3:0]                       snapshot;
  logic                             ring_launch_valid;
  logic [3:0]                       ring_launch_type;
  logic [255:0]                     ring_launch_data;
  logic                             launch_clk;

  assign launch_fifo = credit_available && !fifo_empty;
  assign launch_bypass = credit_available && fifo_empty && forward;
  assign launch = launch_fifo || launch_bypass;
  assign send_resync = resync_due && !launch;

  rau_ring_fifo u_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(forward && !launch_bypass),
    .push_type(ring_input_type),
    .push_data(forward_data),
    .pop(launch_fifo),
    .empty(fifo_empty),
    .head_type(fifo_type),
    .head_data(fifo_data),
    .count(fifo_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_launch_valid <= 1'b0;
    end else begin
      ring_launch_valid <= launch || send_resync;
    end
  end

  rau_clock_gate u_launch_gate (
    .clk(clk),
    .enable(launch || send_resync || reset),
    .test_enable(scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (!launch) begin
      ring_launch_type <= FLIT_RESYNC;
      ring_launch_data <= {252'd0, snapshot};
    end else if (launch_fifo) begin
      ring_launch_type <= fifo_type;
      ring_launch_data <= fifo_data;
    end else begin
      ring_launch_type <= ring_input_type;
      ring_launch_data <= forward_data;
    end
  end

  // MIDDLE REGISTER
  logic         ring_middle_valid;
  logic [3:0]   ring_middle_type;
  logic [255:0] ring_middle_data;
  logic         middle_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_middle_valid <= 1'b0;
    end else begin
      ring_middle_valid <= ring_launch_valid;
    end
  end

  rau_clock_gate u_middle_gate (
    .clk(clk),
    .enable(ring_launch_valid || reset),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  // The type is a control output, so it is reset with the valid bit.
  always_ff @(posedge middle_clk) begin
    if (reset) begin
      ring_middle_type <= FLIT_IDLE;
    end else begin
      ring_middle_type <= ring_launch_type;
    end
    ring_middle_data <= ring_launch_data;
  end

  // OUTPUT REGISTER
  logic         ring_output_valid;
  logic [3:0]   ring_output_type;
  logic [255:0] ring_output_data;
  logic         output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_output_valid <= 1'b0;
    end else begin
      ring_output_valid <= ring_middle_valid;
    end
  end

  rau_clock_gate u_output_gate (
    .clk(clk),
    .enable(ring_middle_valid || reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      ring_output_type <= FLIT_IDLE;
    end else begin
      ring_output_type <= ring_middle_type;
    end
    ring_output_data <= ring_middle_data;
  end

  assign ring_out_valid = ring_output_valid;
  assign ring_out_type = ring_output_type;
  assign ring_out_data = ring_output_data;

  // CREDITS AND RESYNCHRONIZATION
  logic       limit_active;
  logic [8:0] limit_count;

  rau_ring_link u_link (
    .clk(clk),
    .reset(reset),
    .input_valid(ring_input_valid),
    .input_resync(input_resync),
    .input_snapshot(ring_input_data[3:0]),
    .fifo_count(fifo_count),
    .limit_active(limit_active),
    .limit_count(limit_count),
    .link_ready(link_ready),
    .ring_in_credit(ring_in_credit),
    .ring_out_credit(ring_out_credit),
    .launch(launch),
    .credit_available(credit_available),
    .resync_due(resync_due),
    .snapshot(snapshot),
    .resync_sent(send_resync)
  );

  // PASS TRACKING
  logic              pass_flit;
  logic              pass_start;
  logic              pass_fail;
  logic              pass_finish;
  logic              copy_clear;
  logic              tile_start;
  logic              start_valid;
  logic              start_partial;
  logic              start_masked;
  logic [POS_W-1:0]  start_key_pos;
  logic              tile_partial;
  logic              tile_masked;
  logic [POS_W-1:0]  tile_key_pos;
  logic [STEP_W-1:0] final_step;
  logic              record_free;
  logic              skip_pending;
  logic              start_lost;
  logic              start_slot;
  logic              slot;
  logic              last_held;
  logic              short_take;

  rau_ring_pass u_pass (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .config_write(config_here),
    .config_data(ring_input_data[143:0]),
    .pass_flit(pass_flit),
    .pass_start(pass_start),
    .short_take(short_take),
    .start_lost(start_lost),
    .pass_fail(pass_fail),
    .pass_finish(pass_finish),
    .copy_clear(copy_clear),
    .tile_start(tile_start),
    .pass_record(pass_record),
    .pass_release(pass_release),
    .short_record(short_record),
    .short_release(short_release),
    .start_valid(start_valid),
    .start_partial(start_partial),
    .start_masked(start_masked),
    .start_key_pos(start_key_pos),
    .tile_partial(tile_partial),
    .tile_masked(tile_masked),
    .tile_key_pos(tile_key_pos),
    .final_step(final_step),
    .record_free(record_free),
    .skip_pending(skip_pending),
    .last_held(last_held),
    .start_slot(start_slot),
    .slot(slot)
  );

  // TILE FILL
  rau_ring_fill u_fill (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flit_valid(input_tile),
    .flit_type(ring_input_type),
    .flit_data(ring_input_data),
    .start_valid(start_valid),
    .start_partial(start_partial),
    .start_masked(start_masked),
    .start_key_pos(start_key_pos),
    .tile_partial(tile_partial),
    .tile_masked(tile_masked),
    .tile_key_pos(tile_key_pos),
    .final_step(final_step),
    .record_free(record_free),
    .skip_pending(skip_pending),
    .last_held(last_held),
    .short_busy(short_record.busy),
    .start_slot(start_slot),
    .slot(slot),
    .pass_flit(pass_flit),
    .pass_start(pass_start),
    .short_take(short_take),
    .start_lost(start_lost),
    .pass_fail(pass_fail),
    .pass_finish(pass_finish),
    .copy_clear(copy_clear),
    .tile_start(tile_start),
    .bank_full(bank_full),
    .bank_tag(bank_tag),
    .bank_release(bank_release),
    .k_write(k_write),
    .k_write_bank(k_write_bank),
    .k_write_address(k_write_address),
    .k_write_data(k_write_data),
    .v_write(v_write),
    .v_write_bank(v_write_bank),
    .v_write_address(v_write_address),
    .v_write_data(v_write_data),
    .limit_active(limit_active),
    .limit_count(limit_count)
  );

endmodule
