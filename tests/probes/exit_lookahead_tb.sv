// Ring exit lookahead probe
module exit_lookahead_tb;
  import mee_pkg::*;

  kintampo_mee_tb u_bench ();

  // Exit and the registered look-up
  wire clk = u_bench.clk;
  wire exit_valid = u_bench.dut.exit_valid;
  ring_meta_t exit_meta;
  assign exit_meta = u_bench.dut.exit_meta;
  wire [127:0] mask_q = u_bench.dut.u_tag_check.exit_mask_q;
  wire [31:0] tag_q = u_bench.dut.u_tag_check.exit_tag_q;
  wire [4:0] key_q = u_bench.dut.u_tag_check.exit_key_q;
  wire write_q = u_bench.dut.u_tag_check.exit_write_q;
  wire collected_q = u_bench.dut.u_tag_check.exit_collected_q;
  wire checked_q = u_bench.dut.u_tag_check.exit_checked_q;
  wire matched_q = u_bench.dut.u_tag_check.exit_matched_q;

  longint data_exits = 0;
  longint tag_exits = 0;
  longint tag_after_last = 0;
  longint last_after_tag = 0;
  longint mismatches = 0;
  longint tweak_exits = 0;
  longint taken_before_exit = 0;
  longint stale_tweak_entries = 0;
  longint stale_tweak_taken = 0;
  longint stale_tweak_copies = 0;
  string failures [$];

  // Match against the table alone, for the bad-input switch
  logic [11:0] table_hit;

  always_comb begin
    for (int e = 0; e < 12; e++) table_hit[e] = u_bench.dut.u_active.valid_q[e] && u_bench.dut.u_active.line_q[e] == u_bench.dut.u_active.lookahead_line;
  end

  // Bad-input switches, which only make a run fail
  initial begin
    if ($test$plusargs("probe_no_bypass")) begin
      $display("probe: the lookahead ignores an update by the exit before it");
      force u_bench.dut.u_tag_check.same_entry = 1'b0;
    end
    if ($test$plusargs("probe_no_arrival_match")) begin
      $display("probe: the tweak's line match ignores a read that takes its entry in the look-up cycle");
      force u_bench.dut.u_active.line_next_hit = table_hit;
    end
    if ($test$plusargs("probe_late_tweak")) begin
      $display("probe: the tweak is selected from the look-up cycle's decode, a cycle late");
      force u_bench.dut.u_active.early_read = u_bench.dut.u_active.lookahead_read;
    end
    if ($test$plusargs("probe_high_select_off")) begin
      $display("probe: the upper half's write select never names the exit");
      force u_bench.dut.u_line_buffer.exit_last_next = 1'b0;
    end
    if ($test$plusargs("probe_tweak_tagged")) begin
      $display("probe: a write's tag done is decoded from the registered write bit alone, for any pass");
      force u_bench.dut.u_tag_check.tagged_valid = u_bench.dut.exit_valid && u_bench.dut.u_tag_check.exit_write_q;
    end
  end

  // Multiply by alpha in GF(2^128)
  function automatic logic [127:0] times_alpha(input logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  function automatic void fail(string message);
    if (failures.size() < 10) $display("probe: ERROR %s", message);
    failures.push_back(message);
  endfunction

  // Compare every data and tag exit with the table as it stands in the exit cycle
  bit previous_valid = 1'b0;
  pass_t previous_pass;
  logic [1:0] previous_block;
  logic [3:0] previous_entry;
  logic [11:0] previous_entries_valid = '0;
  longint cycle = 0;
  longint high_selects = 0;
  longint high_select_exits = 0;

  always @(negedge clk) begin
    cycle++;

    // Compare the upper half's registered write select with the exit
    // They may differ only in reset, when the end rank is cleared behind the prediction and the clear owns the port.
    if (u_bench.dut.reset_q && !u_bench.dut.clear_valid) begin
      high_selects++;
      if (u_bench.dut.u_line_buffer.high_exit_select !== {4{u_bench.dut.u_tag_check.last_block}}) begin
        fail($sformatf("cycle %0d: upper write select %b with block 3 leaving %b", cycle,
          u_bench.dut.u_line_buffer.high_exit_select, u_bench.dut.u_tag_check.last_block));
      end
      if (u_bench.dut.u_tag_check.last_block) high_select_exits++;
    end

    // Compare a leaving tweak's line match with the table
    if (u_bench.dut.tweak_valid) begin
      logic [11:0] hit;
      for (int e = 0; e < 12; e++) hit[e] = u_bench.dut.u_active.valid_q[e] && u_bench.dut.u_active.line_q[e] == exit_meta.line;
      tweak_exits++;
      if (u_bench.dut.u_active.line_hit_q !== hit || u_bench.dut.tweak_hit !== |hit) begin
        mismatches++;
        fail($sformatf("cycle %0d: tweak of line %0d matches entries %b, table gives %b", cycle, exit_meta.line, u_bench.dut.u_active.line_hit_q, hit));
      end

      // Keep the registered fields off a tweak's exit
      // A read's tweak names the entry of the block formed before it, which can be taken or freed at the edge
      // before the exit, so the registered copy is then stale and no output of this exit may use it.
      if (u_bench.dut.u_tag_check.answer_valid !== 1'b0 || u_bench.dut.u_tag_check.plain_read !== 1'b0
          || u_bench.dut.u_tag_check.collector_request !== 1'b0 || u_bench.dut.u_tag_check.tagged_valid !== 1'b0) begin
        mismatches++;
        fail($sformatf("cycle %0d: tweak exit of line %0d drives answer %b plain read %b collector %b tagged %b", cycle,
          exit_meta.line, u_bench.dut.u_tag_check.answer_valid, u_bench.dut.u_tag_check.plain_read,
          u_bench.dut.u_tag_check.collector_request, u_bench.dut.u_tag_check.tagged_valid));
      end

      // Count tweaks that name an entry taken or freed in the look-up cycle
      if (previous_entries_valid[exit_meta.active] != u_bench.dut.u_active.valid_q[exit_meta.active]) begin
        int entry;
        entry = int'(exit_meta.active);
        stale_tweak_entries++;
        if (u_bench.dut.u_active.valid_q[entry]) stale_tweak_taken++;
        if (mask_q !== u_bench.dut.u_active.tweak_q[entry] || tag_q !== u_bench.dut.u_active.tag_q[entry]
            || key_q !== u_bench.dut.u_active.key_q[entry]
            || write_q !== u_bench.dut.u_active.write_q[entry] || collected_q !== u_bench.dut.u_active.collected_q[entry]
            || checked_q !== u_bench.dut.u_active.checked_q[entry] || matched_q !== u_bench.dut.u_active.matched_q[entry]) begin
          stale_tweak_copies++;
        end
      end
    end else if (u_bench.dut.u_active.line_hit_q !== '0) begin
      mismatches++;
      fail($sformatf("cycle %0d: entries %b matched with no tweak leaving", cycle, u_bench.dut.u_active.line_hit_q));
    end
    if (u_bench.dut.u_active.lookahead_tweak_pass && u_bench.dut.u_active.arrival_alloc && u_bench.dut.u_active.arrival_line == u_bench.dut.u_active.lookahead_line) begin
      taken_before_exit++;
    end
    if (exit_valid && exit_meta.pass != PASS_TWEAK && u_bench.dut.u_active.valid_q[exit_meta.active]) begin
      int entry;
      logic [127:0] mask;
      entry = int'(exit_meta.active);
      mask = u_bench.dut.u_active.tweak_q[entry];
      for (int j = 0; j < int'(exit_meta.block); j++) mask = times_alpha(mask);
      if (exit_meta.pass == PASS_DATA) begin
        data_exits++;
        if (mask_q !== mask) begin
          mismatches++;
          fail($sformatf("cycle %0d: entry %0d block %0d mask %h, table gives %h", cycle, entry, exit_meta.block, mask_q, mask));
        end
      end else begin
        tag_exits++;
      end
      if (tag_q !== u_bench.dut.u_active.tag_q[entry] || key_q !== u_bench.dut.u_active.key_q[entry]
          || write_q !== u_bench.dut.u_active.write_q[entry] || collected_q !== u_bench.dut.u_active.collected_q[entry]
          || checked_q !== u_bench.dut.u_active.checked_q[entry] || matched_q !== u_bench.dut.u_active.matched_q[entry]) begin
        mismatches++;
        fail($sformatf("cycle %0d: entry %0d pass %0d fields tag %h key %0d flags %b%b%b%b, table gives %h %0d %b%b%b%b", cycle, entry,
          exit_meta.pass, tag_q, key_q, write_q, collected_q, checked_q, matched_q, u_bench.dut.u_active.tag_q[entry],
          u_bench.dut.u_active.key_q[entry], u_bench.dut.u_active.write_q[entry], u_bench.dut.u_active.collected_q[entry],
          u_bench.dut.u_active.checked_q[entry], u_bench.dut.u_active.matched_q[entry]));
      end

      // Count the adjacent exits of one line
      if (previous_valid && previous_entry == exit_meta.active) begin
        if (previous_pass == PASS_DATA && previous_block == 2'd3 && exit_meta.pass == PASS_TAG) tag_after_last++;
        if (previous_pass == PASS_TAG && exit_meta.pass == PASS_DATA && exit_meta.block == 2'd3) last_after_tag++;
      end
    end
    previous_valid = exit_valid && exit_meta.pass != PASS_TWEAK;
    previous_pass = exit_meta.pass;
    previous_block = exit_meta.block;
    previous_entry = exit_meta.active;
    previous_entries_valid = u_bench.dut.u_active.valid_q;
  end

  // Report at the end of the run
  final begin
    $display("probe: %0d data exits and %0d tag exits compared, %0d mismatches", data_exits, tag_exits, mismatches);
    $display("probe: a line's tag right after its block 3 %0d times, block 3 right after the tag %0d times", tag_after_last, last_after_tag);
    $display("probe: %0d tweak exits matched, %0d of them to a read that took its entry in the look-up cycle", tweak_exits, taken_before_exit);
    $display("probe: %0d tweak exits named an entry taken (%0d) or freed in the look-up cycle, %0d of them with a stale registered copy",
      stale_tweak_entries, stale_tweak_taken, stale_tweak_copies);
    $display("probe: upper write select compared in %0d cycles, %0d of them with block 3 leaving", high_selects, high_select_exits);
    if (data_exits == 0) fail("no data block left the ring");
    if (high_select_exits == 0) fail("no block 3 left the ring out of reset");
    if (failures.size() == 0) $display("PROBE PASS");
    else $display("PROBE FAIL: %0d errors", failures.size());
  end

endmodule
