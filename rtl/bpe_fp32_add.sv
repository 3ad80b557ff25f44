// ============================================================================
// bpe_fp32_add.sv
// Two-cycle FP32 adder with flush to zero
// ============================================================================

module bpe_fp32_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);

  // ==========================================================================
  // Cycle 1: order, align and add
  // ==========================================================================

  // operand classes
  logic        x_zero;
  logic        y_zero;
  logic        x_all_ones;
  logic        y_all_ones;
  logic        x_nan;
  logic        y_nan;
  logic        x_infinite;
  logic        y_infinite;

  assign x_zero     = (x[30:23] == 8'd0);
  assign y_zero     = (y[30:23] == 8'd0);
  assign x_all_ones = (x[30:23] == 8'hFF);
  assign y_all_ones = (y[30:23] == 8'hFF);
  assign x_nan      = x_all_ones & (x[22:0] != 23'd0);
  assign y_nan      = y_all_ones & (y[22:0] != 23'd0);
  assign x_infinite = x_all_ones & (x[22:0] == 23'd0);
  assign y_infinite = y_all_ones & (y[22:0] == 23'd0);

  // special results
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign special_nan      = x_nan | y_nan | (x_infinite & y_infinite & (x[31] ^ y[31]));
  assign special_infinite = x_infinite | y_infinite;
  assign special_sign     = x_infinite ? x[31] : y[31];

  // larger magnitude first
  logic [30:0] x_magnitude;
  logic [30:0] y_magnitude;
  logic [23:0] x_mantissa;
  logic [23:0] y_mantissa;
  logic        x_larger;

  assign x_magnitude = x_zero ? 31'd0 : x[30:0];
  assign y_magnitude = y_zero ? 31'd0 : y[30:0];
  assign x_mantissa  = x_zero ? 24'd0 : {1'b1, x[22:0]};
  assign y_mantissa  = y_zero ? 24'd0 : {1'b1, y[22:0]};
  assign x_larger    = (x_magnitude >= y_magnitude);

  logic [7:0]  large_exponent;
  logic [7:0]  small_exponent;
  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;
  logic        large_sign;
  logic        subtract;

  assign large_exponent = x_larger ? x[30:23] : y[30:23];
  assign small_exponent = x_larger ? y[30:23] : x[30:23];
  assign large_mantissa = x_larger ? x_mantissa : y_mantissa;
  assign small_mantissa = x_larger ? y_mantissa : x_mantissa;
  assign large_sign     = x_larger ? x[31] : y[31];
  assign subtract       = x[31] ^ y[31];

  // alignment with guard, round and sticky bits
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [50:0] shifted;
  logic [26:0] aligned;

  assign distance = large_exponent - small_exponent;
  assign shift    = (distance > 8'd26) ? 5'd27 : distance[4:0];
  assign shifted  = {small_mantissa, 27'd0} >> shift;
  assign aligned  = {shifted[50:25], |shifted[24:0]};

  // magnitude sum, never negative
  logic [27:0] total;

  assign total = subtract ? {1'b0, large_mantissa, 3'd0} - {1'b0, aligned}
                          : {1'b0, large_mantissa, 3'd0} + {1'b0, aligned};

  // ==========================================================================
  // Pipeline register
  // ==========================================================================

  logic        gated_clk;

  bpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [27:0] total_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        nan_q;
  logic        infinite_q;
  logic        infinite_sign_q;

  always_ff @(posedge gated_clk) begin
    total_q         <= total;
    exponent_q      <= large_exponent;
    sign_q          <= large_sign;
    nan_q           <= special_nan;
    infinite_q      <= special_infinite;
    infinite_sign_q <= special_sign;
  end

  // ==========================================================================
  // Cycle 2: normalize, round and pack
  // ==========================================================================

  // The sum leaves without a register, because the caller's register (an
  // accumulator or the row sum) ends the second cycle.

  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  endfunction

  // normalization without the hidden bit
  logic [4:0]  leading;
  logic [26:0] normalized;

  assign leading    = leading_zeros(total_q);
  assign normalized = total_q[26:0] << leading;

  // A carry out of the rounded fraction leaves it zero and raises the exponent.
  logic        round_up;
  logic [23:0] rounded;

  assign round_up = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  assign rounded  = {1'b0, normalized[26:4]} + {23'd0, round_up};

  // exponent, flush and overflow
  logic [9:0] exponent;
  logic       flush;
  logic       overflow;

  assign exponent = {2'b00, exponent_q} + 10'd1 + {9'd0, rounded[23]} - {5'd0, leading};
  assign flush    = (total_q == 28'd0) | exponent[9] | (exponent == 10'd0);
  assign overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);

  // result
  always_comb begin
    if (nan_q) begin
      sum = 32'h7FC0_0000;
    end else if (infinite_q) begin
      sum = {infinite_sign_q, 8'hFF, 23'd0};
    end else if (flush) begin
      sum = 32'd0;
    end else if (overflow) begin
      sum = {sign_q, 8'hFF, 23'd0};
    end else begin
      sum = {sign_q, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
