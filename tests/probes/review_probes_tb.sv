// Tweak exit and parked-tweak probes
module review_probes_tb;
  import mee_bench_pkg::*;

  kintampo_mee_tb u_bench ();

  localparam int OFFSET_REACH = 3;
  localparam int OFFSET_SPAN = 8;
  localparam int GROUP_GAP = 100;

  // Ports and the signals under watch
  wire clk = u_bench.clk;
  wire read_sent = u_bench.mem_req_valid && u_bench.mem_req_ready && !u_bench.mem_req_write;
  wire response_taken = u_bench.mem_rsp_valid && u_bench.mem_rsp_ready;
  wire tweak_exit = u_bench.dut.tweak_valid;
  wire [5:0] tweak_line = u_bench.dut.exit_meta.line;
  wire park = u_bench.dut.park_valid;
  wire [5:0] park_line = u_bench.dut.park_index;
  wire take = u_bench.dut.arrival_take;
  wire [5:0] take_line = u_bench.dut.arrival_index;
  wire [3:0] take_entry = u_bench.dut.arrival_entry;
  wire buffer_grant = u_bench.dut.u_line_buffer.arrival_grant;
  wire buffer_write = u_bench.dut.u_line_buffer.arrival_write;
  wire [5:0] buffer_line = u_bench.dut.u_line_buffer.arrival_address;
  wire parked_read = buffer_grant && !buffer_write;
  wire ciphertext_write = buffer_grant && buffer_write;
  wire parked_refused = u_bench.dut.u_line_buffer.arrival_request && !buffer_write && !buffer_grant && u_bench.dut.u_line_buffer.tweak_held;
  wire parked_tweak = u_bench.dut.u_active.arrival_tweak_valid;
  wire ring_tweak = u_bench.dut.u_active.exit_tweak_load;
  wire holding = u_bench.dut.u_active.held_valid_q;

  longint cycle = 0;
  string failures [$];

  // Bad-input switches, which only make a run fail
  int response_delay = 0;

  initial begin
    if ($value$plusargs("probe_response_delay=%d", response_delay)) begin
      $display("probe: answering every tweak_race read %0d cycles later", response_delay);
    end
    if ($test$plusargs("probe_ignore_full")) begin
      $display("probe: the line buffer ignores the full holding register");
      force u_bench.dut.tweak_held = 1'b0;
    end
  end

  // Case windows
  // tweak_race is the only case that lowers the answer bound, and parked_tweaks_behind_writes the only case of
  // read_burst that holds memory responses, so each window follows the bench's own state. The race's last reads
  // may still be at memory when the bound is raised again, so a race read is marked when it is sent.
  bit race_window = 1'b0;
  bit parked_window = 1'b0;
  bit race_seen = 1'b0;
  bit delayed [int];

  always @(negedge clk) begin
    race_window = u_bench.bench.test_name == "read_latency" && u_bench.bench.answer_bound == TWEAK_RACE_ANSWER_LIMIT;
    if (u_bench.bench.test_name == "read_burst" && u_bench.bench.mem_hold) parked_window = 1'b1;

    // Slow the race's memory answers for the bad-input run
    if (race_window && response_delay > 0) begin
      foreach (u_bench.bench.replies[i]) begin
        if (u_bench.bench.replies[i].seq >= 0 && !delayed.exists(u_bench.bench.replies[i].seq)) begin
          delayed[u_bench.bench.replies[i].seq] = 1'b1;
          u_bench.bench.replies[i].due += response_delay;
        end
      end
    end
  end

  // Tweak exit offsets around the memory response
  longint sent_at [64];
  bit sent_generation [64];
  longint exit_at [64];
  longint response_at [64];
  longint park_at [64];
  longint read_back_at [64];
  bit waiting_exit [64];
  bit racing [64];
  bit counted [64];
  int offsets [-OFFSET_SPAN:OFFSET_SPAN];
  int outside = 0;
  int race_reads = 0;
  int parked_reads = 0;
  bit [63:0] race_lines = '0;
  bit [15:0] race_entries = '0;

  function automatic void record_offset(int offset);
    if (offset < -OFFSET_SPAN || offset > OFFSET_SPAN) outside++;
    else offsets[offset]++;
  endfunction

  function automatic void fail(string message);
    failures.push_back(message);
    $display("[%0d] probe: ERROR %s", cycle, message);
  endfunction

  // Parked tweaks on the shared tweak bus
  int parked_tweaks = 0;
  int meetings = 0;
  int full_arrivals = 0;
  int refusals = 0;
  int hold = 0;
  int longest_hold = 0;
  int hold_lengths [$];
  longint last_parked_read = 0;
  int closest_reads = 0;
  int farthest_reads = 0;
  int read_gaps = 0;
  int closest_count = 0;

  always @(posedge clk) begin
    cycle++;

    // Note each read sent to memory, and whether the race sent it
    if (read_sent) begin
      int line;
      line = u_bench.mem_req_id[5:0];
      sent_at[line] = cycle;
      sent_generation[line] = u_bench.mem_req_id[6];
      racing[line] = race_window;
      counted[line] = 1'b0;
    end

    // Resolve a response that came before its tweak left
    if (tweak_exit) begin
      exit_at[tweak_line] = cycle;
      if (waiting_exit[tweak_line]) begin
        record_offset(int'(cycle - response_at[tweak_line]));
        waiting_exit[tweak_line] = 1'b0;
      end
    end

    // Take the offset of every race read at its memory response
    if (response_taken) begin
      int line;
      line = u_bench.mem_rsp_id[5:0];
      if (racing[line] && sent_generation[line] == u_bench.mem_rsp_id[6]) begin
        racing[line] = 1'b0;
        race_reads++;
        race_lines[line] = 1'b1;
        counted[line] = 1'b1;
        response_at[line] = cycle;
        if (exit_at[line] > sent_at[line]) record_offset(int'(exit_at[line] - cycle));
        else waiting_exit[line] = 1'b1;
      end
    end
    if (take && counted[take_line]) race_entries[take_entry] = 1'b1;

    // Check the order of park, read-back and ciphertext on one word
    if (park) park_at[park_line] = cycle;
    if (parked_read) read_back_at[buffer_line] = cycle;
    if (ciphertext_write && counted[buffer_line]) begin
      int line;
      line = buffer_line;
      if (park_at[line] > sent_at[line]) begin
        parked_reads++;
        if (!(park_at[line] < read_back_at[line] && read_back_at[line] < cycle)) begin
          fail($sformatf("line %0d: park at %0d, read-back at %0d and ciphertext at %0d are out of order", line, park_at[line], read_back_at[line], cycle));
        end
      end else if (read_back_at[line] > sent_at[line]) begin
        fail($sformatf("line %0d: read back at %0d with no tweak parked since its request", line, read_back_at[line]));
      end
      counted[line] = 1'b0;
    end
    if (race_window) race_seen = 1'b1;

    // Parked tweaks on the shared tweak bus
    if (parked_window) begin
      if (parked_tweak) parked_tweaks++;
      if (parked_tweak && ring_tweak) meetings++;
      if (parked_refused) refusals++;

      // Flag a parked tweak that reaches a full register
      if (parked_tweak && holding) begin
        full_arrivals++;
        fail($sformatf("a parked tweak for entry %0d reached the bus while the holding register was full", u_bench.dut.u_active.arrival_tweak_entry));
      end

      // Time each hold until the held tweak loads its entry
      if (holding) hold++;
      if (holding && !ring_tweak) begin
        hold_lengths.push_back(hold);
        if (hold > longest_hold) longest_hold = hold;
        hold = 0;
      end

      // Space the parked-tweak reads of one release group
      if (parked_read) begin
        if (last_parked_read > 0 && cycle - last_parked_read < GROUP_GAP) begin
          int gap;
          gap = int'(cycle - last_parked_read);
          read_gaps++;
          if (closest_reads == 0 || gap < closest_reads) begin
            closest_reads = gap;
            closest_count = 0;
          end
          if (gap == closest_reads) closest_count++;
          if (gap > farthest_reads) farthest_reads = gap;
          if (gap < 2) fail($sformatf("parked-tweak reads %0d cycle apart", gap));
        end
        last_parked_read = cycle;
      end
    end
  end

  // Report and judge each case at the end of the run
  final begin
    string test = u_bench.bench.test_name;
    if (test == "read_latency") begin
      string counts = "";
      for (int k = -OFFSET_SPAN; k <= OFFSET_SPAN; k++) counts = {counts, $sformatf(" %0d:%0d", k, offsets[k])};
      $display("probe: tweak_race: %0d reads, %0d of them parked, each with its park, read-back and ciphertext write in that order", race_reads, parked_reads);
      $display("probe: tweak_race: tweak exit minus memory response, cycles:count%s, %0d further out", counts, outside);
      $display("probe: tweak_race: pending-line indices %s, active-line entries %s", ranges(race_lines), ranges(64'(race_entries)));
      if (!race_seen || race_reads == 0) fail("tweak_race was never seen");
      for (int k = -OFFSET_REACH; k <= OFFSET_REACH; k++) begin
        if (offsets[k] == 0) fail($sformatf("tweak_race never puts the tweak exit %0d cycles from the memory response", k));
      end
      foreach (waiting_exit[line]) if (waiting_exit[line]) fail($sformatf("line %0d: its tweak never left the ring after its memory response", line));
    end else if (test == "read_burst") begin
      string lengths = "";
      foreach (hold_lengths[i]) lengths = {lengths, $sformatf(" %0d", hold_lengths[i])};
      $display("probe: parked_tweaks_behind_writes: %0d parked tweaks, %0d met a ring tweak, %0d reached a full holding register", parked_tweaks, meetings, full_arrivals);
      $display("probe: parked_tweaks_behind_writes: holds of%s cycles, longest %0d", lengths, longest_hold);
      $display("probe: parked_tweaks_behind_writes: parked-tweak reads of one release %0d to %0d cycles apart, %0d of %0d gaps at %0d", closest_reads, farthest_reads, closest_count, read_gaps, closest_reads);
      $display("probe: parked_tweaks_behind_writes: %0d cycles of a parked-tweak read refused while the register was full", refusals);
      if (!parked_window || parked_tweaks == 0) fail("parked_tweaks_behind_writes was never seen");
      if (meetings == 0) fail("no parked tweak met a ring tweak");
    end else begin
      fail($sformatf("no probe for test=%s", test));
    end
    if (failures.size() == 0) $display("PROBE PASS");
    else $display("PROBE FAIL: %0d errors", failures.size());
  end

  // Show a set of small numbers as ranges
  function automatic string ranges(bit [63:0] set);
    string text = "";
    int first = -1;
    for (int k = 0; k <= 64; k++) begin
      if (k < 64 && set[k]) begin
        if (first < 0) first = k;
      end else if (first >= 0) begin
        text = {text, (text == "") ? "" : ", ", (first == k - 1) ? $sformatf("%0d", first) : $sformatf("%0d to %0d", first, k - 1)};
        first = -1;
      end
    end
    return (text == "") ? "none" : text;
  endfunction

endmodule
