// AES S-box, composite field
module aes_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  // The inversion is done in GF((2^4)^2) with GF(2^4) = GF(2)[x]/(x^4 + x + 1)
  // and Y^2 + Y + LAMBDA. Row i of a map gives the input bits that are XORed
  // into output bit i. FROM_COMPOSITE also holds the affine matrix.
  localparam logic [3:0] LAMBDA = 4'hc;

  localparam logic [7:0] TO_COMPOSITE [0:7] = '{
    8'b1001_0001, 8'b1011_1100, 8'b0100_1010, 8'b1100_0100,
    8'b1010_1110, 8'b0111_0010, 8'b0000_1100, 8'b1010_0000
  };

  localparam logic [7:0] FROM_COMPOSITE [0:7] = '{
    8'b0011_0011, 8'b0010_0001, 8'b1000_0111, 8'b0101_0011,
    8'b0000_1101, 8'b0100_1110, 8'b1011_0000, 8'b1001_0110
  };

  localparam logic [7:0] AFFINE_CONSTANT = 8'h63;

  function automatic logic [3:0] gf16_multiply(logic [3:0] a, logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++)
      if (b[i]) product ^= 7'(a) << i;
    for (int i = 6; i >= 4; i--)
      if (product[i]) product ^= 7'b001_0011 << (i - 4);
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf16_inverse(logic [3:0] a);
    case (a)
      4'h0: return 4'h0;  4'h1: return 4'h1;  4'h2: return 4'h9;  4'h3: return 4'he;
      4'h4: return 4'hd;  4'h5: return 4'hb;  4'h6: return 4'h7;  4'h7: return 4'h6;
      4'h8: return 4'hf;  4'h9: return 4'h2;  4'ha: return 4'hc;  4'hb: return 4'h5;
      4'hc: return 4'ha;  4'hd: return 4'h4;  4'he: return 4'h3;  default: return 4'h8;
    endcase
  endfunction

  logic [7:0] mapped;
  logic [3:0] high, low;
  logic [3:0] norm, norm_inverse;
  logic [7:0] inverse;

  // Map into the composite field
  always_comb
    for (int i = 0; i < 8; i++)
      mapped[i] = ^(in_byte & TO_COMPOSITE[i]);

  assign high = mapped[7:4];
  assign low  = mapped[3:0];

  // Invert
  assign norm = gf16_multiply(gf16_multiply(high, high), LAMBDA)
              ^ gf16_multiply(high, low)
              ^ gf16_multiply(low, low);
  assign norm_inverse = gf16_inverse(norm);
  assign inverse = {gf16_multiply(high, norm_inverse),
                    gf16_multiply(high ^ low, norm_inverse)};

  // Map back and apply the affine step
  always_comb
    for (int i = 0; i < 8; i++)
      out_byte[i] = ^(inverse & FROM_COMPOSITE[i]) ^ AFFINE_CONSTANT[i];

endmodule
