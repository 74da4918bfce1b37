// Scan shift bench that drives every scan input from a file and prints every scan output each cycle.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int MaxCycles = 1 << 17;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   ring_in_type = '0;
  logic [255:0] ring_in_data = '0;
  logic         ring_in_credit;
  logic         ring_out_valid;
  logic [3:0]   ring_out_type;
  logic [255:0] ring_out_data;
  logic         ring_out_credit = 1'b0;
  logic         host_in_valid = 1'b0;
  logic [127:0] host_in_data = '0;
  logic         host_in_ready;
  logic         host_out_valid;
  logic [127:0] host_out_data;
  logic         host_out_ready = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rau dut (.*);

  logic [15:0] stimulus [MaxCycles];
  string       stimulus_path;
  int          cycles;

  // SHIFT
  // The inputs change and the outputs are printed at the falling edge, half a cycle from the
  // capturing edge, so the cells need no delay.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan bench needs +stimulus and +cycles");
    end
    if (cycles > MaxCycles) begin
      $fatal(1, "scan bench holds at most %0d cycles", MaxCycles);
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $display("SCAN %0d %b", cycle, scan_out);
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
