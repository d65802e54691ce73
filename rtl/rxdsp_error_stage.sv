// Error-term correction of the four waves of a harmonic. Each port has one
// complex multiplier that forms e00 am, e01 bm, e10 am and e11 bm in four
// consecutive cycles and adds each odd product to the even one before it, with
// the rounding constant in the even one. a is saturated and held until b is
// ready, so both ports' waves leave together at D+8. A ready that arrives while
// a job runs waits and starts right behind it.
module rxdsp_error_stage
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        ready_job,
  input  logic [23:0] bank_i [2][CHANNELS],
  input  logic [23:0] bank_q [2][CHANNELS],
  input  logic [31:0] terms [2][2][4],
  output logic        corrected_valid,
  output logic        corrected_job,
  output logic [23:0] corrected_i [4],
  output logic [23:0] corrected_q [4]
);

  localparam int SUM_BITS = 42;

  // job sequence
  logic       active;
  logic [1:0] step;
  logic       job;
  logic       queued;
  logic       queued_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 2'd0;
      job <= 1'b0;
      queued <= 1'b0;
      queued_job <= 1'b0;
    end else if (active) begin
      step <= step + 2'd1;
      if (step == 2'd3) begin
        if (queued) begin
          job <= queued_job;
          queued <= ready;
          queued_job <= ready_job;
        end else if (ready) begin
          job <= ready_job;
        end else begin
          active <= 1'b0;
        end
      end else if (ready) begin
        queued <= 1'b1;
        queued_job <= ready_job;
      end
    end else if (ready) begin
      active <= 1'b1;
      job <= ready_job;
    end
  end

  // pipeline positions: multiplier stage 1, stage 2, sum valid
  logic [2:0] stage_valid;
  logic [1:0] stage_step [3];
  logic       stage_job [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_step <= '{default: '0};
      stage_job <= '{default: '0};
    end else begin
      stage_valid <= {stage_valid[1:0], active};
      stage_step <= '{step, stage_step[0], stage_step[1]};
      stage_job <= '{job, stage_job[0], stage_job[1]};
    end
  end

  // clock gate
  logic gated_clock;

  // Open during the core reset too, so the registers behind the gate see the
  // reset's clock edges even where a simulation starts them at random.
  rxdsp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(active | (|stage_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // The sum already holds the rounding constant, so scaling is a plain shift.
  function automatic logic [23:0] saturate(input logic signed [SUM_BITS-1:0] sum);
    if (sum[SUM_BITS-1:36] == '0 || sum[SUM_BITS-1:36] == '1) begin
      return sum[36:13];
    end
    return sum[SUM_BITS-1] ? 24'h800000 : 24'h7FFFFF;
  endfunction

  // one multiplier per port
  logic        finish;
  logic [23:0] staged_i [2];
  logic [23:0] staged_q [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    // operands: am for even steps, bm for odd ones
    logic signed [23:0]         wave_i;
    logic signed [23:0]         wave_q;
    logic [31:0]                term;
    logic signed [SUM_BITS-1:0] addend_i;
    logic signed [SUM_BITS-1:0] addend_q;
    logic signed [SUM_BITS-1:0] sum_i;
    logic signed [SUM_BITS-1:0] sum_q;

    assign wave_i = bank_i[job][2 * port + int'(step[0])];
    assign wave_q = bank_q[job][2 * port + int'(step[0])];
    assign term = terms[job][port][step];

    // An odd product adds to the even one, which the sum register still holds.
    assign addend_i = stage_step[1][0] ? sum_i : SUM_BITS'(1 << 12);
    assign addend_q = stage_step[1][0] ? sum_q : SUM_BITS'(1 << 12);

    rxdsp_complex_multiplier #(
      .WAVE_BITS(24),
      .COEFFICIENT_BITS(16),
      .SUM_BITS(SUM_BITS)
    ) u_multiplier (
      .clk(gated_clock),
      .wave_i(wave_i),
      .wave_q(wave_q),
      .coefficient_i(term[15:0]),
      .coefficient_q(term[31:16]),
      .addend_i(addend_i),
      .addend_q(addend_q),
      .sum_i(sum_i),
      .sum_q(sum_q)
    );

    // scale by 2^-13 and saturate to 24 bits
    logic [23:0] saturated_i;
    logic [23:0] saturated_q;

    assign saturated_i = saturate(sum_i);
    assign saturated_q = saturate(sum_q);

    always_ff @(posedge gated_clock) begin
      if (stage_valid[2] && stage_step[2] == 2'd1) begin
        staged_i[port] <= saturated_i;
        staged_q[port] <= saturated_q;
      end
      if (finish) begin
        corrected_i[2 * port] <= staged_i[port];
        corrected_q[2 * port] <= staged_q[port];
        corrected_i[2 * port + 1] <= saturated_i;
        corrected_q[2 * port + 1] <= saturated_q;
      end
    end
  end

  // results
  assign finish = stage_valid[2] && stage_step[2] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
      corrected_job <= 1'b0;
    end else begin
      corrected_valid <= finish;
      if (finish) begin
        corrected_job <= stage_job[2];
      end
    end
  end

  // Each ready must see its corrected_valid by D+16.
  logic       outstanding [2];
  logic [4:0] age [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '{default: 1'b0};
      age <= '{default: '0};
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (ready && ready_job == index[0]) begin
          outstanding[index] <= 1'b1;
          age[index] <= 5'd1;
        end else if (corrected_valid && corrected_job == index[0]) begin
          outstanding[index] <= 1'b0;
        end else if (outstanding[index]) begin
          age[index] <= age[index] + 5'd1;
        end
        assert (!(outstanding[index] && age[index] > 5'd16))
          else $error("rxdsp_error_stage: job %0d corrected later than D+16", index);
      end
    end
  end

endmodule
