// Decode-side length codes
package sce_slice_pkg;

  // Map a literal length code to its baseline and extra bits
  function automatic logic [16:0] literal_base(logic [5:0] code);
    logic [16:0] base;
    if (code < 6'd16) begin
      base = 17'(code);
    end else begin
      case (code)
        6'd16: base = 17'd16;
        6'd17: base = 17'd18;
        6'd18: base = 17'd20;
        6'd19: base = 17'd22;
        6'd20: base = 17'd24;
        6'd21: base = 17'd28;
        6'd22: base = 17'd32;
        6'd23: base = 17'd40;
        6'd24: base = 17'd48;
        6'd25: base = 17'd64;
        default: base = 17'd1 << (code - 6'd19);
      endcase
    end
    return base;
  endfunction

  function automatic logic [4:0] literal_extra(logic [5:0] code);
    logic [4:0] bits;
    if (code < 6'd16) begin
      bits = 5'd0;
    end else begin
      case (code)
        6'd16, 6'd17, 6'd18, 6'd19: bits = 5'd1;
        6'd20, 6'd21: bits = 5'd2;
        6'd22, 6'd23: bits = 5'd3;
        6'd24: bits = 5'd4;
        default: bits = 5'(code - 6'd19);
      endcase
    end
    return bits;
  endfunction

  // Map a match length code to its baseline and extra bits
  function automatic logic [16:0] match_base(logic [5:0] code);
    logic [16:0] base;
    if (code < 6'd32) begin
      base = 17'(code) + 17'd3;
    end else begin
      case (code)
        6'd32: base = 17'd35;
        6'd33: base = 17'd37;
        6'd34: base = 17'd39;
        6'd35: base = 17'd41;
        6'd36: base = 17'd43;
        6'd37: base = 17'd47;
        6'd38: base = 17'd51;
        6'd39: base = 17'd59;
        6'd40: base = 17'd67;
        6'd41: base = 17'd83;
        6'd42: base = 17'd99;
        default: base = (17'd1 << (code - 6'd36)) + 17'd3;
      endcase
    end
    return base;
  endfunction

  function automatic logic [4:0] match_extra(logic [5:0] code);
    logic [4:0] bits;
    if (code < 6'd32) begin
      bits = 5'd0;
    end else begin
      case (code)
        6'd32, 6'd33, 6'd34, 6'd35: bits = 5'd1;
        6'd36, 6'd37: bits = 5'd2;
        6'd38, 6'd39: bits = 5'd3;
        6'd40, 6'd41: bits = 5'd4;
        6'd42: bits = 5'd5;
        default: bits = 5'(code - 6'd36);
      endcase
    end
    return bits;
  endfunction

  // Look up the predefined literal length table by state
  function automatic logic [15:0] predefined_literal_length(logic [5:0] state);
    logic [15:0] entry;
    entry = '0;
    case (state)
      6'd0: entry = 16'h0100;
      6'd1: entry = 16'h0140;
      6'd2: entry = 16'h00c1;
      6'd3: entry = 16'h0083;
      6'd4: entry = 16'h0084;
      6'd5: entry = 16'h0086;
      6'd6: entry = 16'h0087;
      6'd7: entry = 16'h0089;
      6'd8: entry = 16'h008a;
      6'd9: entry = 16'h008c;
      6'd10: entry = 16'h004e;
      6'd11: entry = 16'h0090;
      6'd12: entry = 16'h0092;
      6'd13: entry = 16'h0093;
      6'd14: entry = 16'h0095;
      6'd15: entry = 16'h0096;
      6'd16: entry = 16'h0098;
      6'd17: entry = 16'h00d9;
      6'd18: entry = 16'h009a;
      6'd19: entry = 16'h005b;
      6'd20: entry = 16'h005d;
      6'd21: entry = 16'h005f;
      6'd22: entry = 16'h0180;
      6'd23: entry = 16'h0101;
      6'd24: entry = 16'h0082;
      6'd25: entry = 16'h00c4;
      6'd26: entry = 16'h0085;
      6'd27: entry = 16'h00c7;
      6'd28: entry = 16'h0088;
      6'd29: entry = 16'h00ca;
      6'd30: entry = 16'h008b;
      6'd31: entry = 16'h004d;
      6'd32: entry = 16'h00d0;
      6'd33: entry = 16'h0091;
      6'd34: entry = 16'h00d3;
      6'd35: entry = 16'h0094;
      6'd36: entry = 16'h00d6;
      6'd37: entry = 16'h0097;
      6'd38: entry = 16'h0119;
      6'd39: entry = 16'h0159;
      6'd40: entry = 16'h00da;
      6'd41: entry = 16'h005c;
      6'd42: entry = 16'h005e;
      6'd43: entry = 16'h01c0;
      6'd44: entry = 16'h0141;
      6'd45: entry = 16'h00c2;
      6'd46: entry = 16'h00c3;
      6'd47: entry = 16'h00c5;
      6'd48: entry = 16'h00c6;
      6'd49: entry = 16'h00c8;
      6'd50: entry = 16'h00c9;
      6'd51: entry = 16'h00cb;
      6'd52: entry = 16'h00cc;
      6'd53: entry = 16'h004f;
      6'd54: entry = 16'h00d1;
      6'd55: entry = 16'h00d2;
      6'd56: entry = 16'h00d4;
      6'd57: entry = 16'h00d5;
      6'd58: entry = 16'h00d7;
      6'd59: entry = 16'h00d8;
      6'd60: entry = 16'h0063;
      6'd61: entry = 16'h0062;
      6'd62: entry = 16'h0061;
      6'd63: entry = 16'h0060;
    endcase
    return entry;
  endfunction

  // Look up the predefined offset table by state
  function automatic logic [15:0] predefined_offset(logic [4:0] state);
    logic [15:0] entry;
    entry = '0;
    case (state)
      5'd0: entry = 16'h0040;
      5'd1: entry = 16'h0086;
      5'd2: entry = 16'h0049;
      5'd3: entry = 16'h004f;
      5'd4: entry = 16'h0055;
      5'd5: entry = 16'h0043;
      5'd6: entry = 16'h0087;
      5'd7: entry = 16'h004c;
      5'd8: entry = 16'h0052;
      5'd9: entry = 16'h0057;
      5'd10: entry = 16'h0045;
      5'd11: entry = 16'h0088;
      5'd12: entry = 16'h004e;
      5'd13: entry = 16'h0054;
      5'd14: entry = 16'h0042;
      5'd15: entry = 16'h00c7;
      5'd16: entry = 16'h004b;
      5'd17: entry = 16'h0051;
      5'd18: entry = 16'h0056;
      5'd19: entry = 16'h0044;
      5'd20: entry = 16'h00c8;
      5'd21: entry = 16'h004d;
      5'd22: entry = 16'h0053;
      5'd23: entry = 16'h0041;
      5'd24: entry = 16'h00c6;
      5'd25: entry = 16'h004a;
      5'd26: entry = 16'h0050;
      5'd27: entry = 16'h005c;
      5'd28: entry = 16'h005b;
      5'd29: entry = 16'h005a;
      5'd30: entry = 16'h0059;
      5'd31: entry = 16'h0058;
    endcase
    return entry;
  endfunction

  // Look up the predefined match length table by state
  function automatic logic [15:0] predefined_match_length(logic [5:0] state);
    logic [15:0] entry;
    entry = '0;
    case (state)
      6'd0: entry = 16'h0040;
      6'd1: entry = 16'h0101;
      6'd2: entry = 16'h00c2;
      6'd3: entry = 16'h0083;
      6'd4: entry = 16'h0085;
      6'd5: entry = 16'h0086;
      6'd6: entry = 16'h0088;
      6'd7: entry = 16'h004a;
      6'd8: entry = 16'h004d;
      6'd9: entry = 16'h0050;
      6'd10: entry = 16'h0053;
      6'd11: entry = 16'h0056;
      6'd12: entry = 16'h0059;
      6'd13: entry = 16'h005c;
      6'd14: entry = 16'h005f;
      6'd15: entry = 16'h0061;
      6'd16: entry = 16'h0063;
      6'd17: entry = 16'h0065;
      6'd18: entry = 16'h0067;
      6'd19: entry = 16'h0069;
      6'd20: entry = 16'h006b;
      6'd21: entry = 16'h006d;
      6'd22: entry = 16'h0141;
      6'd23: entry = 16'h0102;
      6'd24: entry = 16'h00c3;
      6'd25: entry = 16'h0084;
      6'd26: entry = 16'h00c6;
      6'd27: entry = 16'h0087;
      6'd28: entry = 16'h0049;
      6'd29: entry = 16'h004c;
      6'd30: entry = 16'h004f;
      6'd31: entry = 16'h0052;
      6'd32: entry = 16'h0055;
      6'd33: entry = 16'h0058;
      6'd34: entry = 16'h005b;
      6'd35: entry = 16'h005e;
      6'd36: entry = 16'h0060;
      6'd37: entry = 16'h0062;
      6'd38: entry = 16'h0064;
      6'd39: entry = 16'h0066;
      6'd40: entry = 16'h0068;
      6'd41: entry = 16'h006a;
      6'd42: entry = 16'h006c;
      6'd43: entry = 16'h0181;
      6'd44: entry = 16'h01c1;
      6'd45: entry = 16'h0142;
      6'd46: entry = 16'h00c4;
      6'd47: entry = 16'h00c5;
      6'd48: entry = 16'h00c7;
      6'd49: entry = 16'h00c8;
      6'd50: entry = 16'h004b;
      6'd51: entry = 16'h004e;
      6'd52: entry = 16'h0051;
      6'd53: entry = 16'h0054;
      6'd54: entry = 16'h0057;
      6'd55: entry = 16'h005a;
      6'd56: entry = 16'h005d;
      6'd57: entry = 16'h0074;
      6'd58: entry = 16'h0073;
      6'd59: entry = 16'h0072;
      6'd60: entry = 16'h0071;
      6'd61: entry = 16'h0070;
      6'd62: entry = 16'h006f;
      6'd63: entry = 16'h006e;
    endcase
    return entry;
  endfunction

endpackage
