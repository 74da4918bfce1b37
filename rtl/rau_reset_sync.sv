// Reset synchronizer that asserts and releases the internal reset on clock edges.
module rau_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic meta_n;
  logic sync_n;
  logic hold_n;
  logic stage_n;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // The asynchronous clear of sync_n can fall inside the setup window of hold_n,
  // so the assertion is resynchronized by two plain flops as well.
  always_ff @(posedge clk) begin
    hold_n <= sync_n;
    stage_n <= hold_n;
  end

  // TEST BYPASS
  assign reset = scan_mode ? !rst_n : !stage_n;

endmodule
