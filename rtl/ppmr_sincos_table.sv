// round(127 * sin(2 * pi * (address + 0.5) / 256)) for the first quadrant
module ppmr_sincos_table (
  input  logic [5:0] address,
  output logic [6:0] magnitude
);

  always_comb begin
    case (address)
      6'd0: magnitude = 7'd2;
      6'd1: magnitude = 7'd5;
      6'd2: magnitude = 7'd8;
      6'd3: magnitude = 7'd11;
      6'd4: magnitude = 7'd14;
      6'd5: magnitude = 7'd17;
      6'd6: magnitude = 7'd20;
      6'd7: magnitude = 7'd23;
      6'd8: magnitude = 7'd26;
      6'd9: magnitude = 7'd29;
      6'd10: magnitude = 7'd32;
      6'd11: magnitude = 7'd35;
      6'd12: magnitude = 7'd38;
      6'd13: magnitude = 7'd41;
      6'd14: magnitude = 7'd44;
      6'd15: magnitude = 7'd47;
      6'd16: magnitude = 7'd50;
      6'd17: magnitude = 7'd53;
      6'd18: magnitude = 7'd56;
      6'd19: magnitude = 7'd58;
      6'd20: magnitude = 7'd61;
      6'd21: magnitude = 7'd64;
      6'd22: magnitude = 7'd67;
      6'd23: magnitude = 7'd69;
      6'd24: magnitude = 7'd72;
      6'd25: magnitude = 7'd74;
      6'd26: magnitude = 7'd77;
      6'd27: magnitude = 7'd79;
      6'd28: magnitude = 7'd82;
      6'd29: magnitude = 7'd84;
      6'd30: magnitude = 7'd86;
      6'd31: magnitude = 7'd89;
      6'd32: magnitude = 7'd91;
      6'd33: magnitude = 7'd93;
      6'd34: magnitude = 7'd95;
      6'd35: magnitude = 7'd97;
      6'd36: magnitude = 7'd99;
      6'd37: magnitude = 7'd101;
      6'd38: magnitude = 7'd103;
      6'd39: magnitude = 7'd105;
      6'd40: magnitude = 7'd106;
      6'd41: magnitude = 7'd108;
      6'd42: magnitude = 7'd110;
      6'd43: magnitude = 7'd111;
      6'd44: magnitude = 7'd113;
      6'd45: magnitude = 7'd114;
      6'd46: magnitude = 7'd115;
      6'd47: magnitude = 7'd117;
      6'd48: magnitude = 7'd118;
      6'd49: magnitude = 7'd119;
      6'd50: magnitude = 7'd120;
      6'd51: magnitude = 7'd121;
      6'd52: magnitude = 7'd122;
      6'd53: magnitude = 7'd123;
      6'd54: magnitude = 7'd124;
      6'd55: magnitude = 7'd124;
      6'd56: magnitude = 7'd125;
      6'd57: magnitude = 7'd125;
      6'd58: magnitude = 7'd126;
      6'd59: magnitude = 7'd126;
      6'd60: magnitude = 7'd127;
      6'd61: magnitude = 7'd127;
      6'd62: magnitude = 7'd127;
      6'd63: magnitude = 7'd127;
    endcase
  end

endmodule
