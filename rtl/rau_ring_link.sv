// Credit loops of both ring links and their resynchronization after reset.
module rau_ring_link
  import rau_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // RECEIVING LINK
  input  logic                  input_valid,    // flit in the input register
  input  logic                  input_resync,
  input  logic [3:0]            input_snapshot,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0] fifo_count,
  input  logic                  limit_active,
  input  logic [8:0]            limit_count,
  output logic                  link_ready,     // upstream count is known, flits are taken
  output logic                  ring_in_credit,

  // SENDING LINK
  input  logic                  ring_out_credit,
  input  logic                  launch,         // a flit takes a credit
  output logic                  credit_available,
  output logic                  resync_due,     // launch a RESYNC if no flit goes
  output logic [3:0]            snapshot,
  input  logic                  resync_sent
);

  // Cycles from a credit grant here to the sender's counter, plus cycles from
  // the sender's snapshot to the RESYNC in the input register. Grants in
  // this window are missing from the snapshot.
  localparam int WINDOW = 7;

  // Gap between RESYNC flits. The first one also waits this long after reset,
  // because pulses cleared from the credit registers by the reset lie inside
  // the receiver's window for two cycles.
  localparam int RESYNC_GAP = 8;

  // RECEIVING LINK
  logic [3:0]        upstream;                  // credits upstream, in flight and the input flit
  logic [WINDOW-1:0] grant_history;
  logic [2:0]        guard;                     // RESYNC ignored while nonzero
  logic [3:0]        granted_late;
  logic              grant;
  logic              fits;
  logic              allowed;
  logic              resync_taken;

  always_comb begin
    granted_late = '0;
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      granted_late = granted_late + {3'b000, grant_history[cycle]};
    end
  end

  assign fits = {1'b0, upstream} + 5'(fifo_count) < 5'(FIFO_DEPTH);
  assign allowed = !limit_active || {5'b00000, upstream} < limit_count;
  assign grant = link_ready && fits && allowed;
  assign resync_taken = input_resync && guard == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ready <= 1'b0;
      upstream <= '0;
      grant_history <= '0;
      guard <= 3'(WINDOW);
      ring_in_credit <= 1'b0;
    end else begin
      grant_history <= {grant_history[WINDOW-2:0], grant};
      ring_in_credit <= grant;
      if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end
      if (resync_taken) begin
        link_ready <= 1'b1;
        upstream <= input_snapshot + granted_late + {3'b000, grant};
      end else begin
        upstream <= upstream - {3'b000, input_valid && !input_resync && link_ready} + {3'b000, grant};
      end
    end
  end

  // SENDING LINK
  logic       credit_east;
  logic       credit_middle;
  logic [3:0] credits;
  logic [3:0] resync_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_east <= 1'b0;
      credit_middle <= 1'b0;
      credits <= '0;
      resync_wait <= 4'(RESYNC_GAP - 1);
    end else begin
      credit_east <= ring_out_credit;
      credit_middle <= credit_east;
      credits <= credits - {3'b000, launch} + {3'b000, credit_middle};
      if (resync_sent) begin
        resync_wait <= 4'(RESYNC_GAP - 1);
      end else if (resync_wait != 4'd0) begin
        resync_wait <= resync_wait - 4'd1;
      end
    end
  end

  assign credit_available = credits != 4'd0;
  assign resync_due = resync_wait == 4'd0;
  assign snapshot = credits;

endmodule
