// S-box unit test
module sbox_tb;

  logic clk = 1'b0;
  logic decrypt = 1'b0;
  logic [7:0] data_in = 8'h00;
  logic [7:0] data_out;
  logic [7:0] forward_table [256];
  logic [7:0] inverse_table [256];
  int checks = 0;
  int errors = 0;

  mee_sbox u_sbox (
    .clk(clk),
    .decrypt(decrypt),
    .forward_byte(data_in),
    .inverse_byte(data_in),
    .data_out(data_out)
  );

  always #5 clk = ~clk;

  task automatic expect_byte(input string what, input logic [7:0] seen, input logic [7:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors < 10) begin
        $display("sbox: %s gave %02x, expected %02x", what, seen, wanted);
      end
    end
  endtask

  initial begin
    $display("sbox: reading reference tables");
    for (int x = 0; x < 256; x++) begin
      forward_table[x] = mee_reference_pkg::SBOX[x];
      inverse_table[x] = mee_reference_pkg::INV_SBOX[x];
    end

    // Check the reference against FIPS 197 figure 7 entries
    expect_byte("reference S(00)", forward_table[8'h00], 8'h63);
    expect_byte("reference S(53)", forward_table[8'h53], 8'hed);
    expect_byte("reference S(ff)", forward_table[8'hff], 8'h16);
    expect_byte("reference InvS(00)", inverse_table[8'h00], 8'h52);

    // Check that a zero byte to encrypt clears the inner register, as the ring relies on in reset
    repeat (2) @(posedge clk);
    #1;
    expect_byte("register after a zero byte", {u_sbox.decrypt_q, 3'b000, u_sbox.high_q}, 8'h00);
    expect_byte("sum and norm inverse after a zero byte", {u_sbox.sum_q, u_sbox.norm_inverse_q}, 8'h00);
    expect_byte("output after a zero byte", data_out, 8'h63);

    // Stream every byte in both directions, one a cycle
    $display("sbox: streaming 512 inputs");
    for (int n = 0; n < 513; n++) begin
      @(negedge clk);
      if (n > 0) begin
        if (((n - 1) >> 8) == 0) begin
          expect_byte($sformatf("S(%02x)", (n - 1) & 255), data_out, forward_table[(n - 1) & 255]);
        end else begin
          expect_byte($sformatf("InvS(%02x)", (n - 1) & 255), data_out, inverse_table[(n - 1) & 255]);
        end
      end
      decrypt = (n >> 8) != 0;
      data_in = 8'(n);
      @(posedge clk);
    end

    $display("sbox: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "sbox: FAIL");
    end
    $display("sbox: PASS");
    $finish;
  end

endmodule
