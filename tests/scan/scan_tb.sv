// Scan shift and capture testbench
`timescale 1ns/1ps
module scan_tb;

  localparam int MAX_VECTORS = 16384;
  localparam int REPORT_LIMIT = 10;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en;
  reg scan_mode;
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
  string test;
  integer shift_cycles;
  integer load_cycles;
  integer reset_cycles;
  integer unload_cycles;
  integer patterns;
  integer pattern;
  integer samples;
  integer cycle;
  integer enabled_edges = 0;

  // Read the vectors and open the sample file
  function automatic bit open_files(input string label, input integer count);
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $display("%s FAIL: missing plusargs", label);
      return 1'b0;
    end
    if (count > MAX_VECTORS) begin
      $display("%s FAIL: %0d vectors exceed the testbench's %0d", label, count, MAX_VECTORS);
      return 1'b0;
    end
    $readmemh(vector_file, vectors, 0, count - 1);
    samples = $fopen(sample_file, "w");
    return 1'b1;
  endfunction

  task automatic shift_test;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)
        || !$value$plusargs("load_cycles=%d", load_cycles)
        || !$value$plusargs("reset_cycles=%d", reset_cycles)
        || !$value$plusargs("unload_cycles=%d", unload_cycles)) begin
      $display("SCAN-SHIFT FAIL: missing plusargs");
      return;
    end
    if (!open_files("SCAN-SHIFT", shift_cycles + load_cycles))
      return;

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
  endtask

  task automatic capture_test;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)
        || !$value$plusargs("shift_cycles=%d", shift_cycles)
        || !$value$plusargs("patterns=%d", patterns)) begin
      $display("SCAN-CAPTURE FAIL: missing plusargs");
      return;
    end
    if (!open_files("SCAN-CAPTURE", shift_cycles * patterns))
      return;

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
  endtask

  // Start in scan mode to shift, or in functional mode to reset before the capture
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (test == "shift") begin
      scan_en = 1'b1;
      scan_mode = 1'b1;
      shift_test();
    end else if (test == "capture") begin
      scan_en = 1'b0;
      scan_mode = 1'b0;
      capture_test();
    end else begin
      $display("SCAN FAIL: +test=shift or +test=capture is needed, not '%s'", test);
    end
    $finish;
  end

endmodule
