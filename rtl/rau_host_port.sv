// Host port: query shard load into the Q memory and the result beat stream.
module rau_host_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // HOST PINS
  input  logic         host_in_valid,
  input  logic [127:0] host_in_data,
  output logic         host_in_ready,
  output logic         host_out_valid,
  output logic [127:0] host_out_data,
  input  logic         host_out_ready,

  // Q MEMORY WRITE
  output logic         q_write,
  output logic [7:0]   q_write_address,
  output logic [127:0] q_write_data,

  // SCHEDULER
  output logic         q_loaded,
  input  logic         q_release,

  // MERGE
  input  logic         result_valid,
  input  logic [127:0] result_data,
  output logic         result_ready
);

  // Q LOAD
  logic         beat_valid;             // beat taken in the previous cycle
  logic [127:0] beat_data;
  logic [7:0]   beat_count;             // beats written into Q
  logic         shard_held;
  logic         last_beat_offered;
  logic         last_beat_taken;
  logic         beat_clk;

  // The beat on the pins is the 256th when the written beats plus the one in
  // the port register reach 255.
  assign last_beat_offered = beat_valid ? (beat_count == 8'd254) : (beat_count == 8'd255);

  // host_in_valid reaches this gate as well as its port register, because
  // ready must fall in the cycle after the 256th beat is taken.
  assign last_beat_taken = host_in_valid && host_in_ready && last_beat_offered;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_count <= 8'd0;
      shard_held <= 1'b0;
      host_in_ready <= 1'b0;
      q_loaded <= 1'b0;
    end else begin
      beat_valid <= host_in_valid && host_in_ready;
      if (beat_valid) begin
        beat_count <= beat_count + 8'd1;
      end
      if (last_beat_taken) begin
        shard_held <= 1'b1;
        host_in_ready <= 1'b0;
      end else if (q_release) begin
        shard_held <= 1'b0;
        host_in_ready <= 1'b1;
      end else begin
        host_in_ready <= !shard_held;
      end
      if (beat_valid && beat_count == 8'd255) begin
        q_loaded <= 1'b1;
      end else if (q_release) begin
        q_loaded <= 1'b0;
      end
    end
  end

  rau_clock_gate u_beat_gate (
    .clk(clk),
    .enable(host_in_ready || reset),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= host_in_data;
  end

  assign q_write = beat_valid;
  assign q_write_address = beat_count;
  assign q_write_data = beat_data;

  // RESULT STREAM
  // A skid register takes the merge's beat while the output register is
  // stalled, so that the stream runs at one beat a cycle with a registered
  // result_ready.
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         output_load;
  logic         beat_load;
  logic         skid_load;
  logic         output_clk;
  logic         skid_clk;

  assign result_ready = !skid_valid;
  assign output_load = !host_out_valid || host_out_ready;
  assign beat_load = output_load && (skid_valid || result_valid);
  assign skid_load = result_valid && !skid_valid && !output_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        host_out_valid <= skid_valid || result_valid;
      end
      if (output_load) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // host_out_data holds the last beat while host_out_valid is low.
  rau_clock_gate u_output_gate (
    .clk(clk),
    .enable(beat_load || reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    host_out_data <= skid_valid ? skid_data : result_data;
  end

  rau_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load || reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= result_data;
  end

endmodule
