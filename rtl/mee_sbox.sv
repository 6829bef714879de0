// Composite-field S-box
module mee_sbox (
  input  logic clk,
  input  logic decrypt,
  input  logic [7:0] forward_byte,
  input  logic [7:0] inverse_byte,
  output logic [7:0] data_out
);

  logic [7:0] forward_in;
  logic [7:0] inverse_in;
  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] square;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic decrypt_q;
  logic [3:0] high_q;
  logic [3:0] sum_q;
  logic [3:0] norm_inverse_q;
  logic [7:0] product;
  logic [7:0] forward_out;
  logic [7:0] inverse_out;

  // Multiply in GF(2^4) modulo z^4 + z + 1
  function automatic logic [3:0] multiply(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] result;
    result[0] = ((a[0] & b[0]) ^ (a[3] & b[1])) ^ ((a[2] & b[2]) ^ (a[1] & b[3]));
    result[1] = ((a[1] & b[0]) ^ (a[0] & b[1])) ^ ((a[3] & b[1]) ^ (a[2] & b[2])) ^ ((a[1] & b[3]) ^ ((a[3] & b[2]) ^ (a[2] & b[3])));
    result[2] = ((a[2] & b[0]) ^ (a[1] & b[1])) ^ ((a[0] & b[2]) ^ (a[3] & b[2])) ^ ((a[2] & b[3]) ^ (a[3] & b[3]));
    result[3] = ((a[3] & b[0]) ^ (a[2] & b[1])) ^ ((a[1] & b[2]) ^ (a[0] & b[3])) ^ (a[3] & b[3]);
    return result;
  endfunction

  // Map into GF((2^4)^2), after the inverse affine when decrypting
  // The two inputs are the ShiftRows and InvShiftRows sources, so the direction mux also shifts the row.
  assign forward_in[0] = forward_byte[0] ^ forward_byte[5];
  assign forward_in[1] = forward_byte[2] ^ forward_byte[3] ^ forward_byte[5];
  assign forward_in[2] = forward_byte[1] ^ forward_byte[6] ^ forward_byte[7];
  assign forward_in[3] = (forward_byte[1] ^ forward_byte[3]) ^ (forward_byte[6] ^ forward_byte[7]);
  assign forward_in[4] = (forward_byte[2] ^ forward_byte[3]) ^ (forward_byte[4] ^ forward_byte[6]) ^ forward_byte[7];
  assign forward_in[5] = (forward_byte[2] ^ forward_byte[3]) ^ (forward_byte[5] ^ forward_byte[7]);
  assign forward_in[6] = (forward_byte[1] ^ forward_byte[4]) ^ (forward_byte[5] ^ forward_byte[6]);
  assign forward_in[7] = forward_byte[5] ^ forward_byte[7];

  assign inverse_in[0] = ~inverse_byte[4] ^ inverse_byte[5];
  assign inverse_in[1] = ~inverse_byte[0] ^ inverse_byte[1] ^ inverse_byte[5];
  assign inverse_in[2] = inverse_byte[1] ^ inverse_byte[4] ^ inverse_byte[5];
  assign inverse_in[3] = (inverse_byte[0] ^ inverse_byte[1]) ^ (inverse_byte[2] ^ inverse_byte[4]);
  assign inverse_in[4] = ~inverse_byte[1] ^ inverse_byte[2] ^ inverse_byte[7];
  assign inverse_in[5] = (~inverse_byte[0] ^ inverse_byte[4]) ^ (inverse_byte[5] ^ inverse_byte[6]);
  assign inverse_in[6] = (inverse_byte[1] ^ inverse_byte[2]) ^ (inverse_byte[3] ^ inverse_byte[4]) ^ (inverse_byte[5] ^ inverse_byte[7]);
  assign inverse_in[7] = (inverse_byte[1] ^ inverse_byte[2]) ^ (inverse_byte[6] ^ inverse_byte[7]);

  assign mapped = decrypt ? inverse_in : forward_in;
  assign high = mapped[7:4];
  assign low = mapped[3:0];

  // Form the norm lambda*high^2 + high*low + low^2 with lambda = z^3 + z
  assign square[0] = (high[2] ^ high[3]) ^ (low[0] ^ low[2]);
  assign square[1] = high[0] ^ high[1] ^ low[2];
  assign square[2] = (high[1] ^ high[2]) ^ (low[1] ^ low[3]);
  assign square[3] = (high[0] ^ high[1]) ^ (high[2] ^ low[3]);
  assign norm = multiply(high, low) ^ square;

  // Invert the norm in GF(2^4)
  always_comb begin
    case (norm)
      4'h0: norm_inverse = 4'h0;
      4'h1: norm_inverse = 4'h1;
      4'h2: norm_inverse = 4'h9;
      4'h3: norm_inverse = 4'he;
      4'h4: norm_inverse = 4'hd;
      4'h5: norm_inverse = 4'hb;
      4'h6: norm_inverse = 4'h7;
      4'h7: norm_inverse = 4'h6;
      4'h8: norm_inverse = 4'hf;
      4'h9: norm_inverse = 4'h2;
      4'ha: norm_inverse = 4'hc;
      4'hb: norm_inverse = 4'h5;
      4'hc: norm_inverse = 4'ha;
      4'hd: norm_inverse = 4'h4;
      4'he: norm_inverse = 4'h3;
      default: norm_inverse = 4'h8;
    endcase
  end

  // Register the inversion output
  // These registers have no reset. In reset the stage feeds zero bytes as encryption, which clear them.
  always_ff @(posedge clk) begin
    decrypt_q <= decrypt;
    high_q <= high;
    sum_q <= high ^ low;
    norm_inverse_q <= norm_inverse;
  end

  // Finish the GF(2^8) inverse
  assign product[7:4] = multiply(high_q, norm_inverse_q);
  assign product[3:0] = multiply(sum_q, norm_inverse_q);

  // Map back, with the affine transform when encrypting
  assign forward_out[0] = (~product[0] ^ product[4]) ^ (product[5] ^ product[7]);
  assign forward_out[1] = ~product[0] ^ product[2];
  assign forward_out[2] = product[0] ^ product[1] ^ product[3];
  assign forward_out[3] = product[0] ^ product[4] ^ product[6];
  assign forward_out[4] = (product[0] ^ product[1]) ^ (product[2] ^ product[4]) ^ (product[5] ^ product[7]);
  assign forward_out[5] = (~product[1] ^ product[2]) ^ (product[4] ^ product[5]) ^ product[7];
  assign forward_out[6] = ~product[4] ^ product[7];
  assign forward_out[7] = (product[1] ^ product[2]) ^ (product[3] ^ product[4]);

  assign inverse_out[0] = (product[0] ^ product[1]) ^ (product[5] ^ product[7]);
  assign inverse_out[1] = product[4] ^ product[5] ^ product[6];
  assign inverse_out[2] = (product[2] ^ product[3]) ^ (product[5] ^ product[7]);
  assign inverse_out[3] = product[2] ^ product[3];
  assign inverse_out[4] = product[2] ^ product[6] ^ product[7];
  assign inverse_out[5] = product[1] ^ product[5] ^ product[7];
  assign inverse_out[6] = (product[1] ^ product[2]) ^ (product[4] ^ product[6]);
  assign inverse_out[7] = product[1] ^ product[5];

  assign data_out = decrypt_q ? inverse_out : forward_out;

endmodule
