// Input FIFO of the ring port, with one gated register bank per entry.
module rau_ring_fifo
  import rau_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [3:0]   push_type,
  input  logic [255:0] push_data,
  input  logic         pop,
  output logic         empty,
  output logic [3:0]   head_type,
  output logic [255:0] head_data,
  output logic [$clog2(FIFO_DEPTH+1)-1:0] count
);

  localparam int INDEX_W = $clog2(FIFO_DEPTH);

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [259:0] entry_flit [FIFO_DEPTH];

  assign empty = count == '0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(FIFO_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(FIFO_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    rau_clock_gate u_gate (
      .clk(clk),
      .enable((push && write_index == INDEX_W'(entry)) || reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [259:0] flit;

    always_ff @(posedge entry_clk[entry]) begin
      flit <= {push_type, push_data};
    end

    assign entry_flit[entry] = flit;
  end

  // HEAD
  always_comb begin
    {head_type, head_data} = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (read_index == INDEX_W'(entry)) begin
        {head_type, head_data} = {head_type, head_data} | entry_flit[entry];
      end
    end
  end

endmodule
