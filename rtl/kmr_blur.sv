// Edge-aware recursive blur along the line, closing form of the recursion.
// The weight stage forms 256 - w and w*x + 128, so that the state stage only
// evaluates ((256 - w)*s + w*x + 128) >> 8 with its clamp. The product is a
// radix-4 Booth array on s with the precomputed term as one more row, reduced
// by two levels of 4:2 compressors and a parallel-prefix adder in its own module.
module kmr_blur (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic en_in,
  input  logic [kmr_pkg::FLAG_WIDTH-1:0] flags_in,
  input  logic [9:0] x,
  input  logic [8:0] w_base,
  input  logic [7:0] w_gain,
  output logic en_out,
  output logic [kmr_pkg::FLAG_WIDTH-1:0] flags_out,
  output logic [9:0] state,
  output logic en_next,
  output logic [kmr_pkg::FLAG_WIDTH-1:0] flags_next
);

  import kmr_pkg::*;

  localparam int SUM_WIDTH = 19;

  // The four signed Booth rows are stored with their sign bit inverted, which
  // leaves a constant of -2048 * (1 + 4 + 16 + 64) in the sum. That constant
  // and the rounding 128 are folded into the precomputed row, modulo 2^19.
  localparam logic [SUM_WIDTH-1:0] OFFSET_BIAS = SUM_WIDTH'(128 + 524288 - 174080);

  // enable wave
  logic [2:0] enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= {enable_q[1:0], en_in};
    end
  end

  assign en_next = enable_q[1];
  assign en_out = enable_q[2];

  // Every group also opens during reset, so that its synchronous reset acts
  // while the pixel enable is low.
  logic gradient_clk;
  logic weight_clk;
  logic state_clk;

  kmr_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (en_in | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  kmr_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (enable_q[0] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  kmr_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (enable_q[1] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // gradient stage
  logic [9:0] sample_q;
  logic [13:0] step_q;
  logic [FLAG_WIDTH-1:0] flags_gradient_q;
  logic [9:0] gradient;
  logic [13:0] step;

  assign gradient = (x >= sample_q) ? x - sample_q : sample_q - x;
  assign step = 14'(({8'b0, gradient} * {10'b0, w_gain}) >> 4);

  always_ff @(posedge gradient_clk) begin
    if (!rst_n) begin
      sample_q <= '0;
      step_q <= '0;
      flags_gradient_q <= '0;
    end else begin
      sample_q <= x;
      step_q <= step;
      flags_gradient_q <= flags_in;
    end
  end

  // weight stage
  logic [14:0] weight_sum;
  logic [8:0] weight;
  logic [8:0] retain_q;
  logic [SUM_WIDTH-1:0] offset_q;
  logic [FLAG_WIDTH-1:0] flags_weight_q;

  assign weight_sum = {6'b0, w_base} + {1'b0, step_q};

  always_comb begin
    if (flags_gradient_q[FLAG_SOL] || weight_sum > 15'd256) begin
      weight = 9'd256;
    end else begin
      weight = weight_sum[8:0];
    end
  end

  always_ff @(posedge weight_clk) begin
    if (!rst_n) begin
      retain_q <= 9'd256;
      offset_q <= OFFSET_BIAS;
      flags_weight_q <= '0;
    end else begin
      retain_q <= 9'd256 - weight;
      offset_q <= weight * sample_q + OFFSET_BIAS;
      flags_weight_q <= flags_gradient_q;
    end
  end

  assign flags_next = flags_weight_q;

  // Booth digits of 256 - w
  logic [9:0] retain_bits;
  logic [4:0] digit_one;
  logic [4:0] digit_two;
  logic [4:0] digit_negative;

  assign retain_bits = {1'b0, retain_q};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic low;
      logic middle;
      logic high;
      low = (j == 0) ? 1'b0 : retain_bits[2*j-1];
      middle = retain_bits[2*j];
      high = retain_bits[2*j+1];
      digit_one[j] = middle ^ low;
      digit_two[j] = (high & !middle & !low) | (!high & middle & low);
      digit_negative[j] = high;
    end
  end

  // partial product rows
  logic [9:0] state_q;
  logic [11:0] row [0:3];
  logic [10:0] top_row;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [10:0] multiple;
      multiple = ({11{digit_one[j]}} & {1'b0, state_q}) | ({11{digit_two[j]}} & {state_q, 1'b0});
      row[j] = {!digit_negative[j], multiple ^ {11{digit_negative[j]}}};
    end
  end

  // the top digit is never negative, since bit 9 of 256 - w is zero
  assign top_row = ({11{digit_one[4]}} & {1'b0, state_q}) | ({11{digit_two[4]}} & {state_q, 1'b0});

  logic [SUM_WIDTH-1:0] term [0:5];

  assign term[0] = {7'b0, row[0]};
  assign term[1] = {5'b0, row[1], 1'b0, digit_negative[0]};
  assign term[2] = {3'b0, row[2], 1'b0, digit_negative[1], 2'b0};
  assign term[3] = {1'b0, row[3], 1'b0, digit_negative[2], 4'b0};
  assign term[4] = {top_row, 1'b0, digit_negative[3], 6'b0};
  assign term[5] = offset_q;

  // 4:2 compressors
  function automatic logic [2*SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c,
    input logic [SUM_WIDTH-1:0] d
  );
    logic [SUM_WIDTH-1:0] parity;
    logic [SUM_WIDTH-2:0] carry_out;
    logic [SUM_WIDTH-1:0] carry_in;
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-2:0] carry;
    parity = (a ^ b) ^ (c ^ d);
    carry_out = (a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0])
        | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0])
        | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]);
    carry_in = {carry_out, 1'b0};
    sum = parity ^ carry_in;
    carry = (parity[SUM_WIDTH-2:0] & carry_in[SUM_WIDTH-2:0])
        | (~parity[SUM_WIDTH-2:0] & d[SUM_WIDTH-2:0]);
    return {carry, 1'b0, sum};
  endfunction

  logic [SUM_WIDTH-1:0] first_sum;
  logic [SUM_WIDTH-1:0] first_carry;
  logic [SUM_WIDTH-1:0] loop_sum;
  logic [SUM_WIDTH-1:0] loop_carry;

  assign {first_carry, first_sum} = compress(term[0], term[1], term[2], term[3]);
  assign {loop_carry, loop_sum} = compress(term[4], term[5], first_sum, first_carry);

  // Final adder and clamp stay modules of their own through synthesis, so that
  // the carry-save sum and the clamp's select keep nets that a later change
  // to the loop can be connected to in the routed netlist.
  logic [SUM_WIDTH-1:0] total;
  logic [9:0] state_d;
  logic [FLAG_WIDTH-1:0] flags_state_q;

  kmr_blur_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_adder (
    .sum   (loop_sum),
    .carry (loop_carry),
    .total (total)
  );

  kmr_blur_clamp u_clamp (
    .overflow (total[SUM_WIDTH-1]),
    .value    (total[17:8]),
    .state    (state_d)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state_q <= '0;
      flags_state_q <= '0;
    end else begin
      state_q <= state_d;
      flags_state_q <= flags_weight_q;
    end
  end

  assign state = state_q;
  assign flags_out = flags_state_q;

endmodule
