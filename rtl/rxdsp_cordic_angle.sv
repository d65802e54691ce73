// CORDIC step angles atan(2^-i), 2^20 to a turn
module rxdsp_cordic_angle (
  input  logic [3:0]  iteration,
  output logic [19:0] step
);

  always_comb begin
    case (iteration)
      4'd0: step = 20'd131072;
      4'd1: step = 20'd77376;
      4'd2: step = 20'd40884;
      4'd3: step = 20'd20753;
      4'd4: step = 20'd10417;
      4'd5: step = 20'd5213;
      4'd6: step = 20'd2607;
      4'd7: step = 20'd1304;
      4'd8: step = 20'd652;
      4'd9: step = 20'd326;
      4'd10: step = 20'd163;
      4'd11: step = 20'd81;
      4'd12: step = 20'd41;
      4'd13: step = 20'd20;
      4'd14: step = 20'd10;
      default: step = 20'd5;
    endcase
  end

endmodule
