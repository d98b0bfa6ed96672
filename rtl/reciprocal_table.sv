// Reciprocal of (weight + 1) in units of 1/4096, rounded to nearest
module reciprocal_table (
  input  logic [5:0]  weight,
  output logic [12:0] reciprocal
);

  always_comb begin
    case (weight)
      6'd0: reciprocal = 13'd4096;
      6'd1: reciprocal = 13'd2048;
      6'd2: reciprocal = 13'd1365;
      6'd3: reciprocal = 13'd1024;
      6'd4: reciprocal = 13'd819;
      6'd5: reciprocal = 13'd683;
      6'd6: reciprocal = 13'd585;
      6'd7: reciprocal = 13'd512;
      6'd8: reciprocal = 13'd455;
      6'd9: reciprocal = 13'd410;
      6'd10: reciprocal = 13'd372;
      6'd11: reciprocal = 13'd341;
      6'd12: reciprocal = 13'd315;
      6'd13: reciprocal = 13'd293;
      6'd14: reciprocal = 13'd273;
      6'd15: reciprocal = 13'd256;
      6'd16: reciprocal = 13'd241;
      6'd17: reciprocal = 13'd228;
      6'd18: reciprocal = 13'd216;
      6'd19: reciprocal = 13'd205;
      6'd20: reciprocal = 13'd195;
      6'd21: reciprocal = 13'd186;
      6'd22: reciprocal = 13'd178;
      6'd23: reciprocal = 13'd171;
      6'd24: reciprocal = 13'd164;
      6'd25: reciprocal = 13'd158;
      6'd26: reciprocal = 13'd152;
      6'd27: reciprocal = 13'd146;
      6'd28: reciprocal = 13'd141;
      6'd29: reciprocal = 13'd137;
      6'd30: reciprocal = 13'd132;
      6'd31: reciprocal = 13'd128;
      6'd32: reciprocal = 13'd124;
      6'd33: reciprocal = 13'd120;
      6'd34: reciprocal = 13'd117;
      6'd35: reciprocal = 13'd114;
      6'd36: reciprocal = 13'd111;
      6'd37: reciprocal = 13'd108;
      6'd38: reciprocal = 13'd105;
      6'd39: reciprocal = 13'd102;
      6'd40: reciprocal = 13'd100;
      6'd41: reciprocal = 13'd98;
      6'd42: reciprocal = 13'd95;
      6'd43: reciprocal = 13'd93;
      6'd44: reciprocal = 13'd91;
      6'd45: reciprocal = 13'd89;
      6'd46: reciprocal = 13'd87;
      6'd47: reciprocal = 13'd85;
      6'd48: reciprocal = 13'd84;
      6'd49: reciprocal = 13'd82;
      6'd50: reciprocal = 13'd80;
      6'd51: reciprocal = 13'd79;
      6'd52: reciprocal = 13'd77;
      6'd53: reciprocal = 13'd76;
      6'd54: reciprocal = 13'd74;
      6'd55: reciprocal = 13'd73;
      6'd56: reciprocal = 13'd72;
      6'd57: reciprocal = 13'd71;
      6'd58: reciprocal = 13'd69;
      6'd59: reciprocal = 13'd68;
      6'd60: reciprocal = 13'd67;
      6'd61: reciprocal = 13'd66;
      6'd62: reciprocal = 13'd65;
      6'd63: reciprocal = 13'd64;
    endcase
  end

endmodule
