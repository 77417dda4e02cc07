// Fourth-power unit vector of a kept sample from a quarter-wave sine table.
module cpr_unit_vector (
  input  logic              clk,
  input  logic        [7:0] psi,
  input  logic              keep,
  output logic signed [6:0] cos_value,
  output logic signed [6:0] sin_value
);

  // round(63 sin(2 pi n / 256)) and round(63 cos(2 pi n / 256)) for n = 0..63
  function automatic logic [11:0] quarter_wave(input logic [5:0] n);
    case (n)
      6'd0 : quarter_wave = {6'd0 , 6'd63};
      6'd1 : quarter_wave = {6'd2 , 6'd63};
      6'd2 : quarter_wave = {6'd3 , 6'd63};
      6'd3 : quarter_wave = {6'd5 , 6'd63};
      6'd4 : quarter_wave = {6'd6 , 6'd63};
      6'd5 : quarter_wave = {6'd8 , 6'd63};
      6'd6 : quarter_wave = {6'd9 , 6'd62};
      6'd7 : quarter_wave = {6'd11, 6'd62};
      6'd8 : quarter_wave = {6'd12, 6'd62};
      6'd9 : quarter_wave = {6'd14, 6'd61};
      6'd10: quarter_wave = {6'd15, 6'd61};
      6'd11: quarter_wave = {6'd17, 6'd61};
      6'd12: quarter_wave = {6'd18, 6'd60};
      6'd13: quarter_wave = {6'd20, 6'd60};
      6'd14: quarter_wave = {6'd21, 6'd59};
      6'd15: quarter_wave = {6'd23, 6'd59};
      6'd16: quarter_wave = {6'd24, 6'd58};
      6'd17: quarter_wave = {6'd26, 6'd58};
      6'd18: quarter_wave = {6'd27, 6'd57};
      6'd19: quarter_wave = {6'd28, 6'd56};
      6'd20: quarter_wave = {6'd30, 6'd56};
      6'd21: quarter_wave = {6'd31, 6'd55};
      6'd22: quarter_wave = {6'd32, 6'd54};
      6'd23: quarter_wave = {6'd34, 6'd53};
      6'd24: quarter_wave = {6'd35, 6'd52};
      6'd25: quarter_wave = {6'd36, 6'd52};
      6'd26: quarter_wave = {6'd38, 6'd51};
      6'd27: quarter_wave = {6'd39, 6'd50};
      6'd28: quarter_wave = {6'd40, 6'd49};
      6'd29: quarter_wave = {6'd41, 6'd48};
      6'd30: quarter_wave = {6'd42, 6'd47};
      6'd31: quarter_wave = {6'd43, 6'd46};
      6'd32: quarter_wave = {6'd45, 6'd45};
      6'd33: quarter_wave = {6'd46, 6'd43};
      6'd34: quarter_wave = {6'd47, 6'd42};
      6'd35: quarter_wave = {6'd48, 6'd41};
      6'd36: quarter_wave = {6'd49, 6'd40};
      6'd37: quarter_wave = {6'd50, 6'd39};
      6'd38: quarter_wave = {6'd51, 6'd38};
      6'd39: quarter_wave = {6'd52, 6'd36};
      6'd40: quarter_wave = {6'd52, 6'd35};
      6'd41: quarter_wave = {6'd53, 6'd34};
      6'd42: quarter_wave = {6'd54, 6'd32};
      6'd43: quarter_wave = {6'd55, 6'd31};
      6'd44: quarter_wave = {6'd56, 6'd30};
      6'd45: quarter_wave = {6'd56, 6'd28};
      6'd46: quarter_wave = {6'd57, 6'd27};
      6'd47: quarter_wave = {6'd58, 6'd26};
      6'd48: quarter_wave = {6'd58, 6'd24};
      6'd49: quarter_wave = {6'd59, 6'd23};
      6'd50: quarter_wave = {6'd59, 6'd21};
      6'd51: quarter_wave = {6'd60, 6'd20};
      6'd52: quarter_wave = {6'd60, 6'd18};
      6'd53: quarter_wave = {6'd61, 6'd17};
      6'd54: quarter_wave = {6'd61, 6'd15};
      6'd55: quarter_wave = {6'd61, 6'd14};
      6'd56: quarter_wave = {6'd62, 6'd12};
      6'd57: quarter_wave = {6'd62, 6'd11};
      6'd58: quarter_wave = {6'd62, 6'd9 };
      6'd59: quarter_wave = {6'd63, 6'd8 };
      6'd60: quarter_wave = {6'd63, 6'd6 };
      6'd61: quarter_wave = {6'd63, 6'd5 };
      6'd62: quarter_wave = {6'd63, 6'd3 };
      6'd63: quarter_wave = {6'd63, 6'd2 };
    endcase
  endfunction

  logic [5:0] sine;
  logic [5:0] cosine;
  logic [5:0] sin_magnitude;
  logic [5:0] cos_magnitude;
  logic       sin_negative;
  logic       cos_negative;

  assign {sine, cosine} = quarter_wave(psi[5:0]);

  // QUADRANT
  assign sin_magnitude = psi[6] ? cosine : sine;
  assign cos_magnitude = psi[6] ? sine : cosine;
  assign sin_negative = psi[7];
  assign cos_negative = psi[7] ^ psi[6];

  always_ff @(posedge clk) begin
    sin_value <= keep ? (sin_negative ? -7'(sin_magnitude) : 7'(sin_magnitude)) : 7'd0;
    cos_value <= keep ? (cos_negative ? -7'(cos_magnitude) : 7'(cos_magnitude)) : 7'd0;
  end

endmodule
