// Rotation CORDIC datapath, one iteration a cycle. gain_load divides the
// calibrated gain by the CORDIC growth into a register of its own, which keeps
// the constant multiplication out of the load path, and load folds the angle
// into the right half-plane and starts from that gain on the real axis. Each
// cycle without load runs the iteration that the controller names, so the rotor
// is valid only in the cycle after iteration 15.
module rxdsp_cordic_rotor (
  input  logic               clk,
  input  logic               gain_load,
  input  logic [15:0]        gain,
  input  logic               load,
  input  logic [15:0]        angle,
  input  logic [3:0]         iteration,
  output logic signed [17:0] rotor_i,
  output logic signed [17:0] rotor_q
);

  // gain over the CORDIC growth
  logic [31:0] scaled_gain;
  logic [15:0] start;

  assign scaled_gain = gain * 32'd39797;

  always_ff @(posedge clk) begin
    if (gain_load) begin
      start <= scaled_gain[31:16];
    end
  end

  // fold into the right half-plane
  logic               fold;
  logic signed [19:0] start_x;

  assign fold = angle[15] ^ angle[14];
  assign start_x = fold ? -20'({start, 2'b00}) : 20'({start, 2'b00});

  // one iteration
  logic signed [19:0] rotor_x;
  logic signed [19:0] rotor_y;
  logic [19:0]        rotor_z;
  logic [19:0]        step;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;

  rxdsp_cordic_angle u_angle (
    .iteration(iteration),
    .step(step)
  );

  assign shifted_x = rotor_x >>> iteration;
  assign shifted_y = rotor_y >>> iteration;

  always_ff @(posedge clk) begin
    if (load) begin
      rotor_x <= start_x;
      rotor_y <= '0;
      rotor_z <= {angle[15] ^ fold, angle[14:0], 4'd0};
    end else if (!rotor_z[19]) begin
      rotor_x <= rotor_x - shifted_y;
      rotor_y <= rotor_y + shifted_x;
      rotor_z <= rotor_z - step;
    end else begin
      rotor_x <= rotor_x + shifted_y;
      rotor_y <= rotor_y - shifted_x;
      rotor_z <= rotor_z + step;
    end
  end

  // round to 18 bits
  logic signed [19:0] rounded_x;
  logic signed [19:0] rounded_y;

  assign rounded_x = rotor_x + 20'sd2;
  assign rounded_y = rotor_y + 20'sd2;
  assign rotor_i = rounded_x[19:2];
  assign rotor_q = rounded_y[19:2];

endmodule
