// Pipelined complex multiply-add with three real multiplications, c_I (w_I +
// w_Q), w_I (c_Q - c_I) and w_Q (c_I + c_Q), which is exact in integers and
// saves a quarter of the partial products. The pre-additions go into the
// operand registers, the first stage multiplies by each half of the coefficient
// operand, and the second adds the halves and the addend. sum is valid three
// cycles after the operands are presented, and the addend is presented in the
// cycle before that.
module rxdsp_complex_multiplier #(
  parameter int WAVE_BITS = 24,
  parameter int COEFFICIENT_BITS = 16,
  parameter int SUM_BITS = 42
) (
  input  logic                               clk,
  input  logic signed [WAVE_BITS-1:0]        wave_i,
  input  logic signed [WAVE_BITS-1:0]        wave_q,
  input  logic signed [COEFFICIENT_BITS-1:0] coefficient_i,
  input  logic signed [COEFFICIENT_BITS-1:0] coefficient_q,
  input  logic signed [SUM_BITS-1:0]         addend_i,
  input  logic signed [SUM_BITS-1:0]         addend_q,
  output logic signed [SUM_BITS-1:0]         sum_i,
  output logic signed [SUM_BITS-1:0]         sum_q
);

  localparam int LOW_BITS = COEFFICIENT_BITS / 2;

  // operands and pre-additions
  logic signed [WAVE_BITS-1:0]        operand_wave_i;
  logic signed [WAVE_BITS-1:0]        operand_wave_q;
  logic signed [WAVE_BITS:0]          operand_wave_sum;
  logic signed [COEFFICIENT_BITS-1:0] operand_coefficient_i;
  logic signed [COEFFICIENT_BITS:0]   operand_coefficient_difference;
  logic signed [COEFFICIENT_BITS:0]   operand_coefficient_sum;

  always_ff @(posedge clk) begin
    operand_wave_i <= wave_i;
    operand_wave_q <= wave_q;
    operand_wave_sum <= wave_i + wave_q;
    operand_coefficient_i <= coefficient_i;
    operand_coefficient_difference <= coefficient_q - coefficient_i;
    operand_coefficient_sum <= coefficient_i + coefficient_q;
  end

  // stage 1: each product against the low and high part of its coefficient
  logic signed [WAVE_BITS+LOW_BITS+1:0]                  shared_low;
  logic signed [WAVE_BITS+COEFFICIENT_BITS-LOW_BITS:0]   shared_high;
  logic signed [WAVE_BITS+LOW_BITS:0]                    quadrature_low;
  logic signed [WAVE_BITS+COEFFICIENT_BITS-LOW_BITS:0]   quadrature_high;
  logic signed [WAVE_BITS+LOW_BITS:0]                    in_phase_low;
  logic signed [WAVE_BITS+COEFFICIENT_BITS-LOW_BITS:0]   in_phase_high;

  always_ff @(posedge clk) begin
    shared_low <= operand_wave_sum * $signed({1'b0, operand_coefficient_i[LOW_BITS-1:0]});
    shared_high <= operand_wave_sum * $signed(operand_coefficient_i[COEFFICIENT_BITS-1:LOW_BITS]);
    quadrature_low <= operand_wave_i * $signed({1'b0, operand_coefficient_difference[LOW_BITS-1:0]});
    quadrature_high <= operand_wave_i * $signed(operand_coefficient_difference[COEFFICIENT_BITS:LOW_BITS]);
    in_phase_low <= operand_wave_q * $signed({1'b0, operand_coefficient_sum[LOW_BITS-1:0]});
    in_phase_high <= operand_wave_q * $signed(operand_coefficient_sum[COEFFICIENT_BITS:LOW_BITS]);
  end

  // stage 2: halves, products and addend
  always_ff @(posedge clk) begin
    sum_i <= addend_i + ((SUM_BITS'(shared_high) - SUM_BITS'(in_phase_high)) <<< LOW_BITS)
           + SUM_BITS'(shared_low) - SUM_BITS'(in_phase_low);
    sum_q <= addend_q + ((SUM_BITS'(shared_high) + SUM_BITS'(quadrature_high)) <<< LOW_BITS)
           + SUM_BITS'(shared_low) + SUM_BITS'(quadrature_low);
  end

endmodule
