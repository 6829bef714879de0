// Ring slot count of the line-rate runs
module line_rate_tb;
  import mee_bench_pkg::*;

  kintampo_mee_tb u_bench ();

  localparam int SLOTS_PER_LINE = 12;

  // Lines of partly done ring work that may differ between the two ends of a window
  localparam int PARTIAL_LINES = 4;

  // Ring entry of stage 0 and completions at the mesh port
  wire slot_busy = u_bench.dut.u_ring.u_stage0.in_valid;
  wire completion = u_bench.mesh_rsp_valid && u_bench.mesh_rsp_ready;

  string phase = "";
  longint phase_busy = 0;
  longint phase_lines = 0;
  longint window_cycles = 0;
  longint window_empty = 0;
  longint window_completions = 0;
  int drop_completions = 0;
  int request_gap_pct = 0;

  // Take the bad-input switches, which only make a run fail
  initial begin
    if ($value$plusargs("drop_completions=%d", drop_completions)) begin
      $display("line_rate: dropping %0d completions from each count", drop_completions);
    end
    if ($value$plusargs("request_gap_pct=%d", request_gap_pct)) begin
      $display("line_rate: holding back the mesh request in %0d%% of cycles", request_gap_pct);
      u_bench.bench.request_gap_pct = request_gap_pct;
    end
  end

  // Judge one phase from its counts
  function automatic void report_phase();
    real slot_interval;
    real completion_interval;
    real window_error;
    longint lines = phase_lines - drop_completions;
    longint counted = window_completions - drop_completions;
    u_bench.bench.note($sformatf("%s line rate: %0d busy ring slots over the phase for %0d lines", phase, phase_busy, lines));
    if (phase_busy != SLOTS_PER_LINE * lines) begin
      u_bench.bench.fail($sformatf("%s line rate: %0d busy ring slots for %0d lines over the phase, expected %0d", phase, phase_busy, lines, SLOTS_PER_LINE * lines));
    end
    if (window_cycles == 0 || window_empty == window_cycles || counted <= 0) begin
      u_bench.bench.fail($sformatf("%s line rate: no steady window (%0d cycles, %0d completions)", phase, window_cycles, counted));
      return;
    end

    // Compare the slot figure with the completion count of the same window
    slot_interval = real'(SLOTS_PER_LINE * window_cycles) / real'(window_cycles - window_empty);
    completion_interval = real'(window_cycles) / real'(counted);
    window_error = slot_interval * real'(PARTIAL_LINES) / real'(counted);
    u_bench.bench.note($sformatf("%s line rate: %0.3f cycles a line from ring slots, %0d of %0d window cycles empty", phase, slot_interval, window_empty, window_cycles));
    u_bench.bench.note($sformatf("%s line rate: %0.3f cycles a line from %0d completions in the window, window error %0.3f", phase, completion_interval, counted, window_error));
    if (completion_interval > slot_interval + window_error || completion_interval < slot_interval - window_error) begin
      u_bench.bench.fail($sformatf("%s line rate: completions give %0.3f cycles a line and ring slots %0.3f, more than %0.3f apart", phase, completion_interval, slot_interval, window_error));
    end
    if (slot_interval > LINE_INTERVAL_LIMIT) begin
      u_bench.bench.fail($sformatf("%s line rate: %0.3f cycles a line from ring slots, over the limit of %0.1f", phase, slot_interval, LINE_INTERVAL_LIMIT));
    end
  endfunction

  // Count slots and completions at every rising edge
  always @(posedge u_bench.clk) begin
    if (u_bench.rate_phase != phase) begin
      if (phase != "") report_phase();
      phase = u_bench.rate_phase;
      phase_busy = 0;
      phase_lines = 0;
      window_cycles = 0;
      window_empty = 0;
      window_completions = 0;
    end
    if (phase != "") begin
      phase_busy += longint'(slot_busy);
      phase_lines += longint'(completion);
    end
    if (u_bench.steady) begin
      window_cycles++;
      window_empty += longint'(!slot_busy);
      window_completions += longint'(completion);
    end
  end

endmodule
