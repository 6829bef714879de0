// Tweak generator and line-buffer SRAM unit test
module parts_tb;

  logic clk = 1'b0;
  logic [39:0] address;
  logic [127:0] tweak_input;
  logic [127:0] entry_tweak;
  logic [1:0] entry_block;
  logic [127:0] entry_mask;
  logic [127:0] exit_tweak;
  logic [1:0] exit_block;
  logic [127:0] exit_mask;
  logic scan_mode;
  logic scan_en;
  logic enable;
  logic write;
  logic [5:0] sram_address;
  logic [255:0] write_data;
  logic [255:0] read_data;
  int checks = 0;
  int errors = 0;

  mee_tweak u_tweak (
    .address(address),
    .tweak_input(tweak_input),
    .entry_tweak(entry_tweak),
    .entry_block(entry_block),
    .entry_mask(entry_mask),
    .exit_tweak(exit_tweak),
    .exit_block(exit_block),
    .exit_mask(exit_mask)
  );

  mee_sram #(.WORDS(64), .BITS(256)) u_sram (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .enable(enable),
    .write(write),
    .address(sram_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  always #5 clk = ~clk;

  task automatic expect_equal(input string what, input logic [255:0] seen, input logic [255:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("parts: %s gave %h, expected %h", what, seen, wanted);
      end
    end
  endtask

  // Multiply by alpha once per block, as IEEE 1619 does byte by byte
  function automatic logic [127:0] reference_mask(input logic [127:0] tweak, input logic [1:0] block);
    logic [7:0] bytes [16];
    logic carry;
    logic next_carry;
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      bytes[k] = tweak[8 * k +: 8];
    end
    for (int j = 0; j < int'(block); j++) begin
      carry = 1'b0;
      for (int k = 0; k < 16; k++) begin
        next_carry = bytes[k][7];
        bytes[k] = {bytes[k][6:0], carry};
        carry = next_carry;
      end
      if (carry) begin
        bytes[0] = bytes[0] ^ 8'h87;
      end
    end
    for (int k = 0; k < 16; k++) begin
      result[8 * k +: 8] = bytes[k];
    end
    return result;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = $urandom();
    end
    return word;
  endfunction

  initial begin
    logic [255:0] words [64];

    $display("parts: tweak generator");
    address = 40'h12_3456_789a;
    #1;
    expect_equal("tweak input", 256'(tweak_input), 256'(128'h12_3456_789a));
    entry_tweak = 128'h8000_0000_0000_0000_0000_0000_0000_0000;
    entry_block = 2'd1;
    #1;
    expect_equal("alpha times x^127", 256'(entry_mask), 256'(128'h87));
    for (int n = 0; n < 2000; n++) begin
      entry_tweak = {$urandom(), $urandom(), $urandom(), $urandom()};
      exit_tweak = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (n % 3 == 0) begin
        entry_tweak[127:124] = 4'hf;
        exit_tweak[127:125] = 3'b111;
      end
      entry_block = 2'($urandom());
      exit_block = 2'($urandom());
      #1;
      expect_equal("entry mask", 256'(entry_mask), 256'(reference_mask(entry_tweak, entry_block)));
      expect_equal("exit mask", 256'(exit_mask), 256'(reference_mask(exit_tweak, exit_block)));
    end

    $display("parts: SRAM wrapper and model");
    scan_mode = 1'b0;
    scan_en = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    sram_address = '0;
    write_data = '0;

    // Fill every word
    for (int a = 0; a < 64; a++) begin
      words[a] = random_word();
      @(negedge clk);
      enable = 1'b1;
      write = 1'b1;
      sram_address = 6'(a);
      write_data = words[a];
    end

    // Overwrite one word and read the old content in the same cycle
    @(negedge clk);
    sram_address = 6'd9;
    write_data = ~words[9];
    @(negedge clk);
    expect_equal("read during write", read_data, words[9]);
    words[9] = ~words[9];
    write = 1'b0;

    // Read every word back
    for (int a = 0; a < 64; a++) begin
      sram_address = 6'(a);
      @(negedge clk);
      expect_equal($sformatf("word %0d", a), read_data, words[a]);
    end

    // Hold the read data while the macro is idle
    enable = 1'b0;
    sram_address = 6'd3;
    repeat (3) @(negedge clk);
    expect_equal("held read data", read_data, words[63]);

    // Block writes and hide data in test
    scan_mode = 1'b1;
    enable = 1'b1;
    write = 1'b1;
    sram_address = 6'd5;
    write_data = '0;
    @(negedge clk);
    expect_equal("read data in scan mode", read_data, '0);
    scan_mode = 1'b0;
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    write = 1'b0;
    @(negedge clk);
    expect_equal("word 5 after writes in test", read_data, words[5]);

    $display("parts: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "parts: FAIL");
    end
    $display("parts: PASS");
    $finish;
  end

endmodule
