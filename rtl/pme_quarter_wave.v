// Cosine and sine of a 1/64-turn angle from a 17-entry quarter-wave table.
module pme_quarter_wave (
  input  wire [5:0]  angle,
  output wire [17:0] cosine,
  output wire [17:0] sine
);

  // TABLE
  // Entry k is round(65536 * cos(2 pi k / 64)).
  function [16:0] quarter;
    input [4:0] index;
    begin
      case (index)
        5'd0:    quarter = 17'd65536;
        5'd1:    quarter = 17'd65220;
        5'd2:    quarter = 17'd64277;
        5'd3:    quarter = 17'd62714;
        5'd4:    quarter = 17'd60547;
        5'd5:    quarter = 17'd57798;
        5'd6:    quarter = 17'd54491;
        5'd7:    quarter = 17'd50660;
        5'd8:    quarter = 17'd46341;
        5'd9:    quarter = 17'd41576;
        5'd10:   quarter = 17'd36410;
        5'd11:   quarter = 17'd30893;
        5'd12:   quarter = 17'd25080;
        5'd13:   quarter = 17'd19024;
        5'd14:   quarter = 17'd12785;
        5'd15:   quarter = 17'd6424;
        default: quarter = 17'd0;
      endcase
    end
  endfunction

  // QUADRANT FOLDING
  wire [1:0]  quadrant;
  wire [4:0]  near_index;
  wire [4:0]  far_index;
  wire [16:0] near_value;
  wire [16:0] far_value;
  wire [17:0] cosine_magnitude;
  wire [17:0] sine_magnitude;
  wire        cosine_negative;
  wire        sine_negative;

  assign quadrant = angle[5:4];
  assign near_index = {1'b0, angle[3:0]};
  assign far_index = 5'd16 - near_index;
  assign near_value = quarter(near_index);
  assign far_value = quarter(far_index);

  assign cosine_magnitude = {1'b0, quadrant[0] ? far_value : near_value};
  assign sine_magnitude = {1'b0, quadrant[0] ? near_value : far_value};
  assign cosine_negative = quadrant[0] ^ quadrant[1];
  assign sine_negative = quadrant[1];

  assign cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;
  assign sine = sine_negative ? -sine_magnitude : sine_magnitude;

endmodule
