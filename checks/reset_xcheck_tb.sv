// Four-state reset bench that reports every unknown control output from the third edge of reset on.
`timescale 1ns / 1ps
module reset_xcheck_tb;

  localparam int IdleCycles = 4;
  localparam int ResetCycles = 8;
  localparam int RunCycles = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   ring_in_type = 'x;
  logic [255:0] ring_in_data = 'x;
  logic         ring_in_credit;
  logic         ring_out_valid;
  logic [3:0]   ring_out_type;
  logic [255:0] ring_out_data;
  logic         ring_out_credit = 1'b0;
  logic         host_in_valid = 1'b0;
  logic [127:0] host_in_data = 'x;
  logic         host_in_ready;
  logic         host_out_valid;
  logic [127:0] host_out_data;
  logic         host_out_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  rau dut (.*);

  int edges_since_reset = -1;
  int unknowns = 0;

  always @(posedge clk) begin
    if (edges_since_reset >= 0) begin
      edges_since_reset <= edges_since_reset + 1;
    end
  end

  // CHECK
  // Outputs are sampled a quarter period after each edge of the clock, so that both the
  // registered outputs and those that follow the inputs have settled.
  task automatic check_outputs(string phase);
    logic [7:0] control;
    control = {ring_in_credit, ring_out_valid, ring_out_type, host_in_ready, host_out_valid};
    // scan_out is left out: in functional mode it shows the last flop of each chain, which may
    // hold data that reset does not clear, and it has a meaning only while shifting.
    if ($isunknown(control)
        || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        || (host_out_valid === 1'b1 && $isunknown(host_out_data))) begin
      unknowns++;
      $display("XCHECK UNKNOWN edge %0d %s ring_in_credit=%b ring_out_valid=%b ring_out_type=%b host_in_ready=%b host_out_valid=%b scan_out=%b ring_out_data_unknown=%0d host_out_data_unknown=%0d",
               edges_since_reset, phase, ring_in_credit, ring_out_valid, ring_out_type, host_in_ready,
               host_out_valid, scan_out, $isunknown(ring_out_data), $isunknown(host_out_data));
    end
  endtask

  always @(posedge clk) begin
    #2.5;
    if (edges_since_reset >= 3) begin
      check_outputs("high");
    end
  end

  always @(negedge clk) begin
    #2.5;
    if (edges_since_reset >= 3) begin
      check_outputs("low");
    end
  end

  // STIMULUS
  // rst_n falls and rises at falling edges of the clock, and the inputs stay idle.
  initial begin
    repeat (IdleCycles) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    rst_n = 1'b0;
    edges_since_reset = 0;
    repeat (ResetCycles) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    rst_n = 1'b1;
    host_out_ready = 1'b1;
    repeat (RunCycles) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    #5;
    $display("XCHECK DONE edges %0d unknowns %0d", edges_since_reset, unknowns);
    $finish;
  end

endmodule
