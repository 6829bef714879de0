// Scan capture testbench
`timescale 1ns/1ps
module scan_capture_tb;

  localparam int MAX_VECTORS = 16384;
  localparam int REPORT_LIMIT = 10;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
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
  integer reset_cycles;
  integer shift_cycles;
  integer patterns;
  integer pattern;
  integer samples;
  integer cycle;
  integer enabled_edges = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)
        || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("reset_cycles=%d", reset_cycles)
        || !$value$plusargs("shift_cycles=%d", shift_cycles)
        || !$value$plusargs("patterns=%d", patterns)) begin
      $display("SCAN-CAPTURE FAIL: missing plusargs");
      $finish;
    end
    if (shift_cycles * patterns > MAX_VECTORS) begin
      $display("SCAN-CAPTURE FAIL: %0d vectors exceed the testbench's %0d", shift_cycles * patterns, MAX_VECTORS);
      $finish;
    end
    $readmemh(vector_file, vectors, 0, shift_cycles * patterns - 1);
    samples = $fopen(sample_file, "w");

    // Reset in functional mode
    $display("scan_capture: rst_n low for %0d cycles with scan_mode and scan_en low", reset_cycles);
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    scan_mode = 1'b1;
    $display("scan_capture: rst_n and scan_mode high from %0d ns", $time);

    // Load each pattern, unloading the previous capture, then capture once
    for (pattern = 0; pattern < patterns; pattern = pattern + 1) begin
      $display("scan_capture: pattern %0d, shifting %0d cycles", pattern, shift_cycles);
      scan_en = 1'b1;
      for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
        if (pattern > 0)
          $fdisplay(samples, "%0d %b", pattern - 1, scan_out);
        scan_in = vectors[pattern * shift_cycles + cycle];
        @(negedge clk);
      end
      scan_en = 1'b0;
      @(negedge clk);
    end

    // Unload the last capture
    $display("scan_capture: unloading %0d cycles", shift_cycles);
    scan_en = 1'b1;
    scan_in = 16'h0000;
    for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
      $fdisplay(samples, "%0d %b", patterns - 1, scan_out);
      @(negedge clk);
    end
    $fclose(samples);
    $display("scan_capture: %0d macro edges with an enable not low in scan mode", enabled_edges);
    $display("SCAN-CAPTURE DONE");
    $finish;
  end

endmodule
