// Line hash over GF(2^64)
module mee_hash (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic select_valid,
  input  logic [2:0] select_index,
  input  logic [4:0] select_key,
  input  logic [63:0] word,
  input  logic [63:0] address_term,
  output logic out_valid,
  output logic [63:0] out_hash,
  input  logic key_write,
  input  logic [7:0] key_address,
  input  logic [63:0] key_data
);

  logic [7:0] power_address;
  logic [63:0] power;
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic product_clk;
  logic [62:0] product_low;
  logic [62:0] product_middle;
  logic [62:0] product_high;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic [126:0] product;
  logic [66:0] folded;
  logic [63:0] reduced;
  logic sum_clk;

  // Carry-less product of 16-bit operands, each bit an XOR tree
  function automatic logic [30:0] multiply_16(input logic [15:0] a, input logic [15:0] b);
    logic [30:0] result;
    logic [15:0] terms;
    for (int k = 0; k < 31; k++) begin
      terms = '0;
      for (int i = 0; i < 16; i++) begin
        if (k - i >= 0 && k - i < 16) begin
          terms[i] = a[i] & b[k - i];
        end
      end
      result[k] = ^terms;
    end
    return result;
  endfunction

  // Carry-less product of 32-bit operands by Karatsuba
  function automatic logic [62:0] multiply_32(input logic [31:0] a, input logic [31:0] b);
    logic [30:0] low;
    logic [30:0] high;
    logic [30:0] middle;
    low = multiply_16(a[15:0], b[15:0]);
    high = multiply_16(a[31:16], b[31:16]);
    middle = multiply_16(a[15:0] ^ a[31:16], b[15:0] ^ b[31:16]) ^ (low ^ high);
    return {32'b0, low} ^ {16'b0, middle, 16'b0} ^ {high, 32'b0};
  endfunction

  // Read the word's power
  // Word 0 takes h^8 and word 7 takes h^1, read in the cycle that the feed selects the word.
  assign power_address = {select_key, 3'd7 - select_index};

  mee_sram #(.WORDS(256), .BITS(64)) u_hash_key (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .enable(select_valid | key_write),
    .write(key_write),
    .address(key_write ? key_address : power_address),
    .write_data(key_data),
    .read_data(power)
  );

  // Track the word through the multiplier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      operand_first <= select_valid & (select_index == 3'd0);
      operand_last <= select_valid & (select_index == 3'd7);
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  // Form three half-width products
  mee_clock_gate u_product_gate (
    .clk(clk),
    .enable(operand_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      product_low <= '0;
      product_middle <= '0;
      product_high <= '0;
    end else begin
      product_low <= multiply_32(word[31:0], power[31:0]);
      product_middle <= multiply_32(word[31:0] ^ word[63:32], power[31:0] ^ power[63:32]);
      product_high <= multiply_32(word[63:32], power[63:32]);
    end
  end

  // Combine the products
  assign product = {64'b0, product_low} ^ {32'b0, product_middle ^ product_low ^ product_high, 32'b0} ^ {product_high, 64'b0};

  // Reduce modulo x^64 + x^4 + x^3 + x + 1, folding the top bits twice
  assign folded = ({4'b0, product[126:64]} ^ {3'b0, product[126:64], 1'b0}) ^ ({1'b0, product[126:64], 3'b0} ^ {product[126:64], 4'b0});
  assign reduced = (product[63:0] ^ folded[63:0]) ^ ({61'b0, folded[66:64]} ^ {60'b0, folded[66:64], 1'b0} ^ {58'b0, folded[66:64], 3'b0} ^ {57'b0, folded[66:64], 4'b0});

  // Accumulate, starting from the address term
  mee_clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      out_hash <= '0;
    end else begin
      out_hash <= (product_first ? address_term : out_hash) ^ reduced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_last;
    end
  end

endmodule
