module kpt_incrementer #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] sum,
  output logic             all_ones
);

  localparam int LEVELS = $clog2(WIDTH);

  // prefix and of the low bits, log depth
  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_join
        assign prefix[level + 1][bit_index] = prefix[level][bit_index] & prefix[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign prefix[level + 1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  assign sum[0] = ~value[0];

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_sum
    assign sum[bit_index] = value[bit_index] ^ prefix[LEVELS][bit_index - 1];
  end

  assign all_ones = prefix[LEVELS][WIDTH-1];

endmodule
