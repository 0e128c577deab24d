// Twiddle ROM of the FFT, W[m] as 10-bit signed {wi, wr}, combinational (specification, FFT).
module rim_fft_twiddle
  import rim_pkg::*;
(
  input  logic [5:0]  idx,
  output logic [19:0] tw    // {wi, wr}
);

  // ROM, printed by tests/unit/fft/gen_roms.py
  // wr = round(511 cos(2 pi m / 128)), wi = -round(511 sin(2 pi m / 128)), half away from zero
  always_comb begin
    tw = 20'd0;
    case (idx)
      6'd0: tw = {10'sd0, 10'sd511};
      6'd1: tw = {-10'sd25, 10'sd510};
      6'd2: tw = {-10'sd50, 10'sd509};
      6'd3: tw = {-10'sd75, 10'sd505};
      6'd4: tw = {-10'sd100, 10'sd501};
      6'd5: tw = {-10'sd124, 10'sd496};
      6'd6: tw = {-10'sd148, 10'sd489};
      6'd7: tw = {-10'sd172, 10'sd481};
      6'd8: tw = {-10'sd196, 10'sd472};
      6'd9: tw = {-10'sd218, 10'sd462};
      6'd10: tw = {-10'sd241, 10'sd451};
      6'd11: tw = {-10'sd263, 10'sd438};
      6'd12: tw = {-10'sd284, 10'sd425};
      6'd13: tw = {-10'sd304, 10'sd410};
      6'd14: tw = {-10'sd324, 10'sd395};
      6'd15: tw = {-10'sd343, 10'sd379};
      6'd16: tw = {-10'sd361, 10'sd361};
      6'd17: tw = {-10'sd379, 10'sd343};
      6'd18: tw = {-10'sd395, 10'sd324};
      6'd19: tw = {-10'sd410, 10'sd304};
      6'd20: tw = {-10'sd425, 10'sd284};
      6'd21: tw = {-10'sd438, 10'sd263};
      6'd22: tw = {-10'sd451, 10'sd241};
      6'd23: tw = {-10'sd462, 10'sd218};
      6'd24: tw = {-10'sd472, 10'sd196};
      6'd25: tw = {-10'sd481, 10'sd172};
      6'd26: tw = {-10'sd489, 10'sd148};
      6'd27: tw = {-10'sd496, 10'sd124};
      6'd28: tw = {-10'sd501, 10'sd100};
      6'd29: tw = {-10'sd505, 10'sd75};
      6'd30: tw = {-10'sd509, 10'sd50};
      6'd31: tw = {-10'sd510, 10'sd25};
      6'd32: tw = {-10'sd511, 10'sd0};
      6'd33: tw = {-10'sd510, -10'sd25};
      6'd34: tw = {-10'sd509, -10'sd50};
      6'd35: tw = {-10'sd505, -10'sd75};
      6'd36: tw = {-10'sd501, -10'sd100};
      6'd37: tw = {-10'sd496, -10'sd124};
      6'd38: tw = {-10'sd489, -10'sd148};
      6'd39: tw = {-10'sd481, -10'sd172};
      6'd40: tw = {-10'sd472, -10'sd196};
      6'd41: tw = {-10'sd462, -10'sd218};
      6'd42: tw = {-10'sd451, -10'sd241};
      6'd43: tw = {-10'sd438, -10'sd263};
      6'd44: tw = {-10'sd425, -10'sd284};
      6'd45: tw = {-10'sd410, -10'sd304};
      6'd46: tw = {-10'sd395, -10'sd324};
      6'd47: tw = {-10'sd379, -10'sd343};
      6'd48: tw = {-10'sd361, -10'sd361};
      6'd49: tw = {-10'sd343, -10'sd379};
      6'd50: tw = {-10'sd324, -10'sd395};
      6'd51: tw = {-10'sd304, -10'sd410};
      6'd52: tw = {-10'sd284, -10'sd425};
      6'd53: tw = {-10'sd263, -10'sd438};
      6'd54: tw = {-10'sd241, -10'sd451};
      6'd55: tw = {-10'sd218, -10'sd462};
      6'd56: tw = {-10'sd196, -10'sd472};
      6'd57: tw = {-10'sd172, -10'sd481};
      6'd58: tw = {-10'sd148, -10'sd489};
      6'd59: tw = {-10'sd124, -10'sd496};
      6'd60: tw = {-10'sd100, -10'sd501};
      6'd61: tw = {-10'sd75, -10'sd505};
      6'd62: tw = {-10'sd50, -10'sd509};
      6'd63: tw = {-10'sd25, -10'sd510};
    endcase
  end

endmodule
