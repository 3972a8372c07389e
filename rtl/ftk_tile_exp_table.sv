// Fraction table of the soft-argmax exponent, entry k = round(128 * 2^(k/16)).
module ftk_tile_exp_table (
  input  logic [3:0] k,
  output logic [7:0] fraction
);

  // The table is a module of its own so that synthesis keeps it as logic. Inside the
  // soft-argmax it became a ROM that absorbed and renamed the exponent register.
  always_comb begin
    case (k)
      4'd0: fraction = 8'd128;
      4'd1: fraction = 8'd134;
      4'd2: fraction = 8'd140;
      4'd3: fraction = 8'd146;
      4'd4: fraction = 8'd152;
      4'd5: fraction = 8'd159;
      4'd6: fraction = 8'd166;
      4'd7: fraction = 8'd173;
      4'd8: fraction = 8'd181;
      4'd9: fraction = 8'd189;
      4'd10: fraction = 8'd197;
      4'd11: fraction = 8'd206;
      4'd12: fraction = 8'd215;
      4'd13: fraction = 8'd225;
      4'd14: fraction = 8'd235;
      default: fraction = 8'd245;
    endcase
  end

endmodule
