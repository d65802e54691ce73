// Phase reference, unwrap and rotation of each harmonic. The vectoring engine
// measures the comb from D, and at k = 1 also a1c, and the rotor turns by t =
// psi_w - k phi1. The four corrected waves then pass one a cycle through the
// complex multiplier and leave as tagged results, and a job's vectoring
// overlaps the rotation of the one before it.
module rxdsp_phase_stage
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        ready_job,
  input  logic [23:0] bank_i [2][CHANNELS],
  input  logic [23:0] bank_q [2][CHANNELS],
  input  logic        corrected_valid,
  input  logic        corrected_job,
  input  logic [23:0] corrected_i [4],
  input  logic [23:0] corrected_q [4],
  input  job_t        desc [2],
  input  logic [31:0] cal [2],
  output logic        result_valid,
  output logic [39:0] result_data,
  output logic        point_done,
  output logic        psi_valid,
  output logic [2:0]  psi_harmonic_m1,
  output logic [19:0] psi_value,
  output logic        busy
);

  // job waiting for the vectoring engine
  logic queued;
  logic queued_job;

  // vectoring engine
  logic       vector_run;
  logic [3:0] vector_iteration;
  logic       vector_a1c;
  logic       vector_job;
  logic       vector_done;
  logic       comb_done;
  logic       a1c_done;
  logic       load_a1c;
  logic       load_comb;
  logic       comb_job;

  assign comb_done = vector_done && !vector_a1c;
  assign a1c_done = vector_done && vector_a1c;
  assign load_a1c = comb_done && desc[vector_job].harmonic_m1 == 3'd0;
  assign load_comb = !vector_run && !load_a1c && (queued || ready);
  assign comb_job = queued ? queued_job : ready_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      queued_job <= 1'b0;
    end else if (ready && (queued || !load_comb)) begin
      queued <= 1'b1;
      queued_job <= ready_job;
    end else if (load_comb) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_run <= 1'b0;
      vector_iteration <= 4'd0;
      vector_a1c <= 1'b0;
      vector_job <= 1'b0;
      vector_done <= 1'b0;
    end else begin
      vector_done <= vector_run && vector_iteration == 4'd15;
      if (load_a1c || load_comb) begin
        vector_run <= 1'b1;
        vector_iteration <= 4'd0;
        vector_a1c <= load_a1c;
        if (load_comb) begin
          vector_job <= comb_job;
        end
      end else if (vector_run) begin
        vector_iteration <= vector_iteration + 4'd1;
        if (vector_iteration == 4'd15) begin
          vector_run <= 1'b0;
        end
      end
    end
  end

  // unwrap step, the cycle after the comb's angle
  logic unwrap_step;
  logic unwrap_job;
  logic unwrap_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_step <= 1'b0;
      unwrap_job <= 1'b0;
    end else begin
      unwrap_step <= comb_done;
      if (comb_done) begin
        unwrap_job <= vector_job;
      end
    end
  end

  assign unwrap_first = desc[unwrap_job].harmonic_m1 == 3'd0;

  // rotor
  logic       rotor_load;
  logic       rotor_run;
  logic [3:0] rotor_iteration;
  logic       rotor_job;
  logic       rotor_done;

  assign rotor_load = (unwrap_step && !unwrap_first) || a1c_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotor_run <= 1'b0;
      rotor_iteration <= 4'd0;
      rotor_job <= 1'b0;
      rotor_done <= 1'b0;
    end else begin
      rotor_done <= rotor_run && rotor_iteration == 4'd15;
      if (rotor_load) begin
        rotor_run <= 1'b1;
        rotor_iteration <= 4'd0;
        rotor_job <= a1c_done ? vector_job : unwrap_job;
      end else if (rotor_run) begin
        rotor_iteration <= rotor_iteration + 4'd1;
        if (rotor_iteration == 4'd15) begin
          rotor_run <= 1'b0;
        end
      end
    end
  end

  // rotation, one wave a cycle, and its pipeline
  logic       multiply_run;
  logic [1:0] multiply_wave;
  logic       multiply_job;
  logic [2:0] stage_valid;
  logic [1:0] stage_wave [3];
  logic       stage_job [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_run <= 1'b0;
      multiply_wave <= 2'd0;
      multiply_job <= 1'b0;
      stage_valid <= '0;
      stage_wave <= '{default: '0};
      stage_job <= '{default: '0};
    end else begin
      if (rotor_done) begin
        multiply_run <= 1'b1;
        multiply_wave <= 2'd0;
        multiply_job <= rotor_job;
      end else if (multiply_run) begin
        multiply_wave <= multiply_wave + 2'd1;
        if (multiply_wave == 2'd3) begin
          multiply_run <= 1'b0;
        end
      end
      stage_valid <= {stage_valid[1:0], multiply_run};
      stage_wave <= '{multiply_wave, stage_wave[0], stage_wave[1]};
      stage_job <= '{multiply_job, stage_job[0], stage_job[1]};
    end
  end

  // corrected waves
  // We keep the waves of one job. A second job's waves stay in the error
  // stage's outputs, which hold them until the next job, far behind.
  logic saved_valid;
  logic saved_job;
  logic save;
  logic release_saved;

  assign save = corrected_valid && !saved_valid;
  assign release_saved = multiply_run && multiply_wave == 2'd3 && saved_job == multiply_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_valid <= 1'b0;
      saved_job <= 1'b0;
    end else if (save) begin
      saved_valid <= 1'b1;
      saved_job <= corrected_job;
    end else if (release_saved) begin
      saved_valid <= 1'b0;
    end
  end

  // status and clock gate
  logic working;
  logic gated_clock;

  assign working = queued | vector_run | vector_done | unwrap_step | rotor_run | rotor_done
                 | multiply_run | (|stage_valid);
  assign busy = working | result_valid;

  // Open during the core reset too, so the registers behind the gate see the
  // reset's clock edges even where a simulation starts them at random.
  rxdsp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(working | ready | corrected_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  logic [23:0] saved_i [4];
  logic [23:0] saved_q [4];

  always_ff @(posedge gated_clock) begin
    if (save) begin
      saved_i <= corrected_i;
      saved_q <= corrected_q;
    end
  end

  // vectoring datapath: the comb, or a1c at k = 1
  logic        a1c_saved;
  logic [23:0] vector_x;
  logic [23:0] vector_y;
  logic [15:0] vector_angle;

  assign a1c_saved = saved_valid && saved_job == vector_job;
  assign vector_x = !load_a1c ? bank_i[comb_job][CH_COMB] : a1c_saved ? saved_i[0] : corrected_i[0];
  assign vector_y = !load_a1c ? bank_q[comb_job][CH_COMB] : a1c_saved ? saved_q[0] : corrected_q[0];

  rxdsp_cordic_vector u_vector (
    .clk(gated_clock),
    .load(load_a1c || load_comb),
    .x(vector_x),
    .y(vector_y),
    .iteration(vector_iteration),
    .angle(vector_angle)
  );

  // phases
  logic [15:0] psi_wrapped;
  logic [15:0] phi1;
  logic [19:0] psi_unwrapped;
  logic [15:0] difference;
  logic [15:0] harmonic_phi1;
  logic [15:0] rotation_angle;
  logic [2:0]  unwrap_harmonic_m1;

  assign unwrap_harmonic_m1 = desc[unwrap_job].harmonic_m1;
  assign difference = psi_wrapped - psi_unwrapped[15:0];
  assign harmonic_phi1 = phi1 * (16'(unwrap_harmonic_m1) + 16'd1);
  assign rotation_angle = a1c_done ? 16'(-vector_angle) : psi_wrapped - harmonic_phi1;

  always_ff @(posedge gated_clock) begin
    if (comb_done) begin
      psi_wrapped <= vector_angle - cal[vector_job][15:0];
    end
    if (a1c_done) begin
      phi1 <= vector_angle + psi_wrapped;
    end
    if (unwrap_step) begin
      if (unwrap_first) begin
        psi_unwrapped <= {{4{psi_wrapped[15]}}, psi_wrapped};
      end else begin
        psi_unwrapped <= psi_unwrapped + {{4{difference[15]}}, difference};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psi_valid <= 1'b0;
      psi_harmonic_m1 <= 3'd0;
    end else begin
      psi_valid <= unwrap_step;
      if (unwrap_step) begin
        psi_harmonic_m1 <= unwrap_harmonic_m1;
      end
    end
  end

  assign psi_value = psi_unwrapped;

  // rotor datapath
  logic signed [17:0] rotor_i;
  logic signed [17:0] rotor_q;
  logic signed [17:0] held_rotor_i;
  logic signed [17:0] held_rotor_q;

  rxdsp_cordic_rotor u_rotor (
    .clk(gated_clock),
    .gain_load(comb_done),
    .gain(cal[vector_job][31:16]),
    .load(rotor_load),
    .angle(rotation_angle),
    .iteration(rotor_iteration),
    .rotor_i(rotor_i),
    .rotor_q(rotor_q)
  );

  // The rotor engine may take the next job while the waves still pass.
  always_ff @(posedge gated_clock) begin
    if (rotor_done) begin
      held_rotor_i <= rotor_i;
      held_rotor_q <= rotor_q;
    end
  end

  // rotation datapath
  localparam int SUM_BITS = 43;

  logic               wave_saved;
  logic signed [23:0] wave_i;
  logic signed [23:0] wave_q;
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;

  assign wave_saved = saved_valid && saved_job == multiply_job;
  assign wave_i = wave_saved ? saved_i[multiply_wave] : corrected_i[multiply_wave];
  assign wave_q = wave_saved ? saved_q[multiply_wave] : corrected_q[multiply_wave];

  rxdsp_complex_multiplier #(
    .WAVE_BITS(24),
    .COEFFICIENT_BITS(18),
    .SUM_BITS(SUM_BITS)
  ) u_multiplier (
    .clk(gated_clock),
    .wave_i(wave_i),
    .wave_q(wave_q),
    .coefficient_i(held_rotor_i),
    .coefficient_q(held_rotor_q),
    .addend_i(SUM_BITS'(1 << 20)),
    .addend_q(SUM_BITS'(1 << 20)),
    .sum_i(sum_i),
    .sum_q(sum_q)
  );

  // results
  function automatic logic [15:0] saturate(input logic signed [SUM_BITS-1:0] sum);
    if (sum[SUM_BITS-1:36] == '0 || sum[SUM_BITS-1:36] == '1) begin
      return sum[36:21];
    end
    return sum[SUM_BITS-1] ? 16'h8000 : 16'h7FFF;
  endfunction

  job_t result_desc;

  assign result_desc = desc[stage_job[2]];

  always_ff @(posedge gated_clock) begin
    result_data <= {result_desc.point, stage_wave[2], result_desc.harmonic_m1, saturate(sum_q),
                    saturate(sum_i)};
  end

  logic result_job;
  logic result_wave_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      point_done <= 1'b0;
      result_job <= 1'b0;
      result_wave_last <= 1'b0;
    end else begin
      result_valid <= stage_valid[2];
      point_done <= stage_valid[2] && stage_wave[2] == 2'd3 && result_desc.last;
      result_job <= stage_job[2];
      result_wave_last <= stage_wave[2] == 2'd3;
    end
  end

  // Each ready must see its last result by D+64.
  logic       outstanding [2];
  logic [6:0] age [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '{default: 1'b0};
      age <= '{default: '0};
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (ready && ready_job == index[0]) begin
          outstanding[index] <= 1'b1;
          age[index] <= 7'd1;
        end else if (result_valid && result_wave_last && result_job == index[0]) begin
          outstanding[index] <= 1'b0;
        end else if (outstanding[index]) begin
          age[index] <= age[index] + 7'd1;
        end
        assert (!(outstanding[index] && age[index] > 7'd64))
          else $error("rxdsp_phase_stage: job %0d results later than D+64", index);
      end
      assert (!(ready && queued && !load_comb))
        else $error("rxdsp_phase_stage: a third job arrived");
      assert (!(rotor_load && rotor_run))
        else $error("rxdsp_phase_stage: rotor taken while running");
      assert (!(load_a1c && !a1c_saved && corrected_job != vector_job))
        else $error("rxdsp_phase_stage: a1c of job %0d is gone", vector_job);
      assert (!(multiply_run && !wave_saved && corrected_job != multiply_job))
        else $error("rxdsp_phase_stage: waves of job %0d are gone", multiply_job);
    end
  end

endmodule
