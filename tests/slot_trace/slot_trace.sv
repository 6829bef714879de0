// Ring entry slot trace
module slot_trace;

  longint cycle = 0;
  bit enabled;

  initial enabled = $test$plusargs("slot_trace");

  // Name the line-buffer users of the cycle
  function automatic string buffer_users();
    string users = "";
    if (kintampo_mee_tb.dut.u_line_buffer.clear_valid) users = {users, "clear,"};
    if (kintampo_mee_tb.dut.u_line_buffer.exit_valid) users = {users, "exit,"};
    if (kintampo_mee_tb.dut.u_line_buffer.mesh_valid) users = {users, "mesh,"};
    if (kintampo_mee_tb.dut.u_line_buffer.feed_request) users = {users, "feed,"};
    if (kintampo_mee_tb.dut.u_line_buffer.feed_early_request) users = {users, "early,"};
    if (kintampo_mee_tb.dut.u_line_buffer.reply_request) users = {users, "reply,"};
    if (kintampo_mee_tb.dut.u_line_buffer.hash_request) users = {users, "hash,"};
    if (kintampo_mee_tb.dut.u_line_buffer.arrival_active) users = {users, "arrival,"};
    if (kintampo_mee_tb.dut.u_line_buffer.send_request) users = {users, "send,"};
    if (kintampo_mee_tb.dut.u_scheduler.line_buffer_exit_now) users = {users, "predicted_exit,"};
    return (users == "") ? "none" : users.substr(0, users.len() - 2);
  endfunction

  // Give each active-line entry one letter: free, or the step it waits for (upper case for reads)
  function automatic string table_state();
    string state = "";
    for (int e = 0; e < $bits(kintampo_mee_tb.dut.u_active.valid_q); e++) begin
      string letter;
      if (!kintampo_mee_tb.dut.u_active.valid_q[e]) letter = ".";
      else if (!kintampo_mee_tb.dut.u_active.data_in_q[e]) letter = "a";
      else if (!kintampo_mee_tb.dut.u_active.write_q[e] && !kintampo_mee_tb.dut.u_active.hashed_q[e]) letter = "h";
      else if (!kintampo_mee_tb.dut.u_active.tweak_ready_q[e]) letter = "t";
      else if (!kintampo_mee_tb.dut.u_active.fed_q[e]) letter = "f";
      else if (!kintampo_mee_tb.dut.u_active.collected_q[e]) letter = "d";
      else if (!kintampo_mee_tb.dut.u_active.hashed_q[e]) letter = "h";
      else if (!kintampo_mee_tb.dut.u_active.checked_q[e]) letter = "g";
      else letter = "s";
      if (!kintampo_mee_tb.dut.u_active.write_q[e]) letter = letter.toupper();
      state = {state, letter};
    end
    return state;
  endfunction

  string previous_users = "none";

  always @(posedge kintampo_mee_tb.clk) begin
    cycle++;
    if (enabled) begin
      // Log line completions
      if (kintampo_mee_tb.mesh_rsp_valid && kintampo_mee_tb.mesh_rsp_ready && kintampo_mee_tb.mesh_rsp_op != 2'd2)
        $display("SLOT %0d completion", cycle);

      // Log hash reads refused by the line buffer
      if (kintampo_mee_tb.dut.u_line_buffer.hash_request && !kintampo_mee_tb.dut.u_line_buffer.hash_grant)
        $display("SLOT %0d hash_refused users=%s", cycle, buffer_users());

      // Log every open entry slot, taken or empty
      if (kintampo_mee_tb.dut.u_scheduler.slot_free) begin
        if (kintampo_mee_tb.dut.u_scheduler.pick_promoted || kintampo_mee_tb.dut.u_scheduler.pick_read || kintampo_mee_tb.dut.u_scheduler.pick_tag
            || kintampo_mee_tb.dut.u_scheduler.pick_data || kintampo_mee_tb.dut.u_scheduler.pick_write)
          $display("SLOT %0d taken", cycle);
        else
          $display("SLOT %0d empty line_ready=%0d blocks_left=%0d kept=%0d read_tweak=%0d tag=%0d write_tweak=%0d write_room=%0d users=%s previous_users=%s table=%s",
                   cycle,
                   kintampo_mee_tb.dut.u_scheduler.feed_valid,
                   kintampo_mee_tb.dut.u_scheduler.feed_left_q,
                   kintampo_mee_tb.dut.u_scheduler.last_pending_q,
                   kintampo_mee_tb.dut.u_scheduler.read_tweak_valid,
                   kintampo_mee_tb.dut.u_scheduler.tag_ready,
                   kintampo_mee_tb.dut.u_scheduler.write_tweak_valid,
                   kintampo_mee_tb.dut.u_scheduler.write_room,
                   buffer_users(), previous_users, table_state());
      end
      previous_users = buffer_users();
    end
  end

endmodule
