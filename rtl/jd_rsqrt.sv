// Reciprocal square root seed

module jd_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [14:0] dd,
  output logic        out_valid,
  output logic [15:0] root,
  output logic [2:0]  exponent
);

  // Normalise with an even shift
  logic [2:0]  shift;
  logic [15:0] normalised;
  logic [5:0]  index;

  always_comb begin
    shift = 3'd7;
    for (int pair = 0; pair < 7; pair++) begin
      if (dd[2 * pair +: 2] != 2'b00) begin
        shift = 3'(7 - pair);
      end
    end
    if (dd[14]) begin
      shift = 3'd0;
    end
  end

  assign normalised = 16'(dd) << (2 * shift);
  assign index = normalised[15:10] - 6'd16;

  // Look up the slope for every even shift beside the shift search, and keep the one that matches
  // The slope feeds the multiplier, so it is ready at the register, while the base is looked up a cycle later.
  // Entries are A(i) - A(i + 1), with A(i) as in the base table below.
  function automatic logic [8:0] slope_of(input logic [5:0] segment);
    logic [8:0] slope;
    case (segment)
      6'd0: slope = 9'd489;
      6'd1: slope = 9'd448;
      6'd2: slope = 9'd412;
      6'd3: slope = 9'd381;
      6'd4: slope = 9'd353;
      6'd5: slope = 9'd329;
      6'd6: slope = 9'd307;
      6'd7: slope = 9'd288;
      6'd8: slope = 9'd270;
      6'd9: slope = 9'd254;
      6'd10: slope = 9'd241;
      6'd11: slope = 9'd227;
      6'd12: slope = 9'd215;
      6'd13: slope = 9'd205;
      6'd14: slope = 9'd194;
      6'd15: slope = 9'd186;
      6'd16: slope = 9'd177;
      6'd17: slope = 9'd169;
      6'd18: slope = 9'd161;
      6'd19: slope = 9'd155;
      6'd20: slope = 9'd149;
      6'd21: slope = 9'd143;
      6'd22: slope = 9'd137;
      6'd23: slope = 9'd132;
      6'd24: slope = 9'd127;
      6'd25: slope = 9'd123;
      6'd26: slope = 9'd118;
      6'd27: slope = 9'd114;
      6'd28: slope = 9'd110;
      6'd29: slope = 9'd107;
      6'd30: slope = 9'd104;
      6'd31: slope = 9'd100;
      6'd32: slope = 9'd97;
      6'd33: slope = 9'd94;
      6'd34: slope = 9'd91;
      6'd35: slope = 9'd89;
      6'd36: slope = 9'd86;
      6'd37: slope = 9'd84;
      6'd38: slope = 9'd81;
      6'd39: slope = 9'd79;
      6'd40: slope = 9'd78;
      6'd41: slope = 9'd75;
      6'd42: slope = 9'd73;
      6'd43: slope = 9'd71;
      6'd44: slope = 9'd70;
      6'd45: slope = 9'd68;
      6'd46: slope = 9'd66;
      6'd47: slope = 9'd65;
      default: slope = 9'd0;
    endcase
    return slope;
  endfunction

  logic [8:0] slope;

  always_comb begin
    logic [15:0] candidate;
    slope = '0;
    for (int even = 0; even < 8; even++) begin
      candidate = 16'(dd) << (2 * even);
      if (shift == 3'(even)) begin
        slope = slope_of(candidate[15:10] - 6'd16);
      end
    end
  end

  // Register the normalised value
  logic        segment_valid;
  logic [5:0]  segment_index;
  logic [8:0]  segment_slope;
  logic [9:0]  segment_fraction;
  logic [2:0]  segment_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_index <= '0;
      segment_slope <= '0;
      segment_fraction <= '0;
      segment_shift <= '0;
    end else begin
      segment_valid <= in_valid;
      segment_index <= index;
      segment_slope <= slope;
      segment_fraction <= normalised[9:0];
      segment_shift <= shift;
    end
  end

  // Look up the segment base
  // Entries are A(i) = round(2^21 / sqrt((i + 16) * 1024)), computed by that formula.
  logic [14:0] base;

  always_comb begin
    case (segment_index)
      6'd0: base = 15'd16384;
      6'd1: base = 15'd15895;
      6'd2: base = 15'd15447;
      6'd3: base = 15'd15035;
      6'd4: base = 15'd14654;
      6'd5: base = 15'd14301;
      6'd6: base = 15'd13972;
      6'd7: base = 15'd13665;
      6'd8: base = 15'd13377;
      6'd9: base = 15'd13107;
      6'd10: base = 15'd12853;
      6'd11: base = 15'd12612;
      6'd12: base = 15'd12385;
      6'd13: base = 15'd12170;
      6'd14: base = 15'd11965;
      6'd15: base = 15'd11771;
      6'd16: base = 15'd11585;
      6'd17: base = 15'd11408;
      6'd18: base = 15'd11239;
      6'd19: base = 15'd11078;
      6'd20: base = 15'd10923;
      6'd21: base = 15'd10774;
      6'd22: base = 15'd10631;
      6'd23: base = 15'd10494;
      6'd24: base = 15'd10362;
      6'd25: base = 15'd10235;
      6'd26: base = 15'd10112;
      6'd27: base = 15'd9994;
      6'd28: base = 15'd9880;
      6'd29: base = 15'd9770;
      6'd30: base = 15'd9663;
      6'd31: base = 15'd9559;
      6'd32: base = 15'd9459;
      6'd33: base = 15'd9362;
      6'd34: base = 15'd9268;
      6'd35: base = 15'd9177;
      6'd36: base = 15'd9088;
      6'd37: base = 15'd9002;
      6'd38: base = 15'd8918;
      6'd39: base = 15'd8837;
      6'd40: base = 15'd8758;
      6'd41: base = 15'd8680;
      6'd42: base = 15'd8605;
      6'd43: base = 15'd8532;
      6'd44: base = 15'd8461;
      6'd45: base = 15'd8391;
      6'd46: base = 15'd8323;
      6'd47: base = 15'd8257;
      default: base = 15'd8192;
    endcase
  end

  // Interpolate as one multiply-add, using A - ((D * f + 512) >> 10) = (1024 * A + 511 - D * f) >> 10
  // Leave the result unregistered, because the Cholesky engine sends it straight to the lane input registers.
  logic [25:0] step;

  assign step = {base, 10'd511} - 26'(segment_slope) * 26'(segment_fraction);
  assign out_valid = segment_valid;
  assign root = step[25:10];
  assign exponent = segment_shift;

endmodule
