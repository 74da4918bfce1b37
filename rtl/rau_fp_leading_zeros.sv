// Leading zero count of a vector, WIDTH for an all-zero value.
module rau_fp_leading_zeros #(
  parameter int WIDTH = 28,
  parameter int COUNT_W = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]   value,
  output logic [COUNT_W-1:0] count
);

  always_comb begin
    count = COUNT_W'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        count = COUNT_W'(WIDTH - 1 - i);
      end
    end
  end

endmodule
