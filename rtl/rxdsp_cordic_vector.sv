// Vectoring CORDIC datapath, one iteration a cycle. load takes a 24-bit complex
// value, folds it into the right half-plane and scales it by four, and each
// later cycle runs the iteration that the controller names, so the angle is
// valid only in the cycle after iteration 15. The engine has no hold, which
// saves a mux on each of its 76 registers, and the stage's clock gate stops it
// when the stage idles.
module rxdsp_cordic_vector (
  input  logic               clk,
  input  logic               load,
  input  logic signed [23:0] x,
  input  logic signed [23:0] y,
  input  logic [3:0]         iteration,
  output logic [15:0]        angle
);

  logic signed [27:0] vector_x;
  logic signed [27:0] vector_y;
  logic [19:0]        vector_z;

  // fold into the right half-plane
  logic               fold;
  logic signed [24:0] folded_x;
  logic signed [24:0] folded_y;

  assign fold = x[23];
  assign folded_x = fold ? -25'(x) : 25'(x);
  assign folded_y = fold ? -25'(y) : 25'(y);

  // one iteration
  logic [19:0]        step;
  logic signed [27:0] shifted_x;
  logic signed [27:0] shifted_y;

  rxdsp_cordic_angle u_angle (
    .iteration(iteration),
    .step(step)
  );

  assign shifted_x = vector_x >>> iteration;
  assign shifted_y = vector_y >>> iteration;

  always_ff @(posedge clk) begin
    if (load) begin
      vector_x <= {folded_x[24], folded_x, 2'b00};
      vector_y <= {folded_y[24], folded_y, 2'b00};
      vector_z <= {fold, 19'd0};
    end else if (!vector_y[27]) begin
      vector_x <= vector_x + shifted_y;
      vector_y <= vector_y - shifted_x;
      vector_z <= vector_z + step;
    end else begin
      vector_x <= vector_x - shifted_y;
      vector_y <= vector_y + shifted_x;
      vector_z <= vector_z - step;
    end
  end

  // round to 16 bits
  logic [19:0] rounded_z;

  assign rounded_z = vector_z + 20'd8;
  assign angle = rounded_z[19:4];

endmodule
