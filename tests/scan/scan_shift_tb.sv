// Scan shift and reset testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int MAX_VECTORS = 16384;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg scan_mode = 1'b1;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  scan_dut harness (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift-mode clock of 10 ns
  always #5 clk = ~clk;

  reg [15:0] vectors [0:MAX_VECTORS - 1];
  reg [8 * 512 - 1:0] vector_file;
  reg [8 * 512 - 1:0] sample_file;
  integer shift_cycles;
  integer load_cycles;
  integer reset_cycles;
  integer unload_cycles;
  integer samples;
  integer cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)
        || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("shift_cycles=%d", shift_cycles)
        || !$value$plusargs("load_cycles=%d", load_cycles)
        || !$value$plusargs("reset_cycles=%d", reset_cycles)
        || !$value$plusargs("unload_cycles=%d", unload_cycles)) begin
      $display("SCAN-SHIFT FAIL: missing plusargs");
      $finish;
    end
    if (shift_cycles + load_cycles > MAX_VECTORS) begin
      $display("SCAN-SHIFT FAIL: %0d vectors exceed the testbench's %0d", shift_cycles + load_cycles, MAX_VECTORS);
      $finish;
    end
    $readmemh(vector_file, vectors, 0, shift_cycles + load_cycles - 1);
    samples = $fopen(sample_file, "w");

    // Shift the test pattern through every chain
    $display("scan_shift: shifting %0d cycles with scan_mode high", shift_cycles);
    for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(samples, "shift %b", scan_out);
      scan_in = vectors[cycle];
    end

    // Load a one into every register
    $display("scan_shift: loading %0d cycles", load_cycles);
    for (cycle = 0; cycle < load_cycles; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = vectors[shift_cycles + cycle];
    end

    // Reset in functional mode
    @(negedge clk);
    scan_in = 16'h0000;
    if (reset_cycles > 0) begin
      $display("scan_shift: rst_n low for %0d cycles with scan_mode and scan_en low", reset_cycles);
      scan_en = 1'b0;
      scan_mode = 1'b0;
      rst_n = 1'b0;
      repeat (reset_cycles) @(negedge clk);
      scan_mode = 1'b1;
      scan_en = 1'b1;
    end else begin
      $display("scan_shift: no reset applied");
    end

    // Unload every chain, reset still low
    $display("scan_shift: unloading %0d cycles", unload_cycles);
    for (cycle = 0; cycle < unload_cycles; cycle = cycle + 1) begin
      #1;
      $fdisplay(samples, "unload %b", scan_out);
      @(negedge clk);
    end
    $fclose(samples);
    $display("SCAN-SHIFT DONE");
    $finish;
  end

endmodule
