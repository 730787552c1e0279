// Sklansky prefix adder that closes the blur loop's carry-save sum
module kmr_blur_adder #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] sum,
  input  logic [WIDTH-1:0] carry,
  output logic [WIDTH-1:0] total
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level [0:LEVELS];
  logic [WIDTH-1:0] propagate_level [0:LEVELS];

  assign generate_level[0] = sum & carry;
  assign propagate_level[0] = sum ^ carry;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int SOURCE = ((bit_index >> level) << level) - 1;
      if (((bit_index >> level) & 1) == 1) begin : g_merge
        assign generate_level[level+1][bit_index] = generate_level[level][bit_index]
            | (propagate_level[level][bit_index] & generate_level[level][SOURCE]);
        assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index]
            & propagate_level[level][SOURCE];
      end else begin : g_pass
        assign generate_level[level+1][bit_index] = generate_level[level][bit_index];
        assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
      end
    end
  end

  assign total = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
