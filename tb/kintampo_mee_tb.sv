// Kintampo-MEE top-level testbench
module kintampo_mee_tb;
  import mee_reference_pkg::*;
  import mee_bench_pkg::*;

  // Ports
  bit clk = 1'b0;
  bit rst_n = 1'b0;
  bit mesh_req_valid = 1'b0;
  logic mesh_req_ready;
  bit [1:0] mesh_req_op = 2'd0;
  bit [7:0] mesh_req_id = 8'd0;
  bit [39:0] mesh_req_addr = 40'd0;
  bit [4:0] mesh_req_key = 5'd0;
  bit [511:0] mesh_req_data = 512'd0;
  logic mesh_rsp_valid;
  bit mesh_rsp_ready = 1'b0;
  logic [1:0] mesh_rsp_op;
  logic [7:0] mesh_rsp_id;
  logic mesh_rsp_poison;
  logic [511:0] mesh_rsp_data;
  logic mem_req_valid;
  bit mem_req_ready = 1'b0;
  logic mem_req_write;
  logic [6:0] mem_req_id;
  logic [39:0] mem_req_addr;
  logic [4:0] mem_req_key;
  logic [511:0] mem_req_data;
  logic [31:0] mem_req_tag;
  bit mem_rsp_valid = 1'b0;
  logic mem_rsp_ready;
  bit [6:0] mem_rsp_id = 7'd0;
  bit [511:0] mem_rsp_data = 512'd0;
  bit [31:0] mem_rsp_tag = 32'd0;
  bit [31:0] idle_word;
  bit scan_en = 1'b0;
  bit scan_mode = 1'b0;
  bit [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  kintampo_mee dut (
    .clk (clk),
    .rst_n (rst_n),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_op (mesh_req_op),
    .mesh_req_id (mesh_req_id),
    .mesh_req_addr (mesh_req_addr),
    .mesh_req_key (mesh_req_key),
    .mesh_req_data (mesh_req_data),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (mesh_rsp_ready),
    .mesh_rsp_op (mesh_rsp_op),
    .mesh_rsp_id (mesh_rsp_id),
    .mesh_rsp_poison (mesh_rsp_poison),
    .mesh_rsp_data (mesh_rsp_data),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_id (mem_req_id),
    .mem_req_addr (mem_req_addr),
    .mem_req_key (mem_req_key),
    .mem_req_data (mem_req_data),
    .mem_req_tag (mem_req_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_id (mem_rsp_id),
    .mem_rsp_data (mem_rsp_data),
    .mem_rsp_tag (mem_rsp_tag),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Clock from the period plusarg
  real half_period_ns = 0.5;

  /* verilator lint_off ZERODLY */
  always #(half_period_ns * 1ns) clk = ~clk;
  /* verilator lint_on ZERODLY */

  // Requester, memory controller and checks
  mee_bench bench = new();

  // Line-rate phase and its steady window
  // tests/line_rate/line_rate_tb.sv reads these by name to count ring slots, which this bench cannot see.
  string rate_phase = "";
  bit steady = 1'b0;
  bit refused = 1'b0;

  // Sample the ports at each rising edge and drive the next cycle
  always @(posedge clk) begin
    port_sample_t sample;
    sample.rst_n = rst_n;
    sample.mesh_req_valid = mesh_req_valid;
    sample.mesh_req_ready = mesh_req_ready;
    sample.mesh_rsp_valid = mesh_rsp_valid;
    sample.mesh_rsp_ready = mesh_rsp_ready;
    sample.mesh_rsp_op = mesh_rsp_op;
    sample.mesh_rsp_id = mesh_rsp_id;
    sample.mesh_rsp_poison = mesh_rsp_poison;
    sample.mesh_rsp_data = mesh_rsp_data;
    sample.mem_req_valid = mem_req_valid;
    sample.mem_req_ready = mem_req_ready;
    sample.mem_req_write = mem_req_write;
    sample.mem_req_id = mem_req_id;
    sample.mem_req_addr = mem_req_addr;
    sample.mem_req_key = mem_req_key;
    sample.mem_req_data = mem_req_data;
    sample.mem_req_tag = mem_req_tag;
    sample.mem_rsp_valid = mem_rsp_valid;
    sample.mem_rsp_ready = mem_rsp_ready;
    bench.edge_step(sample);

    // Note a refusal with all 64 lines in flight
    if (rate_phase != "" && sample.mesh_req_valid && !sample.mesh_req_ready && bench.waiting.size() >= 64) refused = 1'b1;

    // Fail a steady window that the bench did not keep saturated
    if (steady && !(sample.mesh_req_valid && sample.mesh_rsp_ready && sample.mem_req_ready)) begin
      bench.fail($sformatf("%s line rate: steady window not saturated by the bench (mesh_req_valid %0b, mesh_rsp_ready %0b, mem_req_ready %0b)",
                           rate_phase, sample.mesh_req_valid, sample.mesh_rsp_ready, sample.mem_req_ready));
    end

    bench.drive_step();
    idle_word = 32'(bench.cycle) * 32'h9e3779b9;
    mesh_req_valid <= bench.presenting;
    mesh_req_op <= bench.presented.op;
    mesh_req_id <= bench.presented.id;
    mesh_req_addr <= bench.presented.address;
    mesh_req_key <= bench.presented.key;
    mesh_req_data <= bench.presented.data;
    mesh_rsp_ready <= bench.next_rsp_ready;
    mem_req_ready <= bench.next_mem_ready;
    mem_rsp_valid <= bench.replying;

    // Drive changing junk while no response is offered
    // The link leaves the payload free then, so a register that takes it by mistake must show a wrong value. The
    // junk comes from the cycle count, not the random stream, so every run keeps its stimulus.
    if (bench.replying) begin
      mem_rsp_id <= bench.reply_now.id;
      mem_rsp_data <= bench.reply_now.data;
      mem_rsp_tag <= bench.reply_now.tag;
    end else begin
      mem_rsp_id <= 7'(idle_word >> 9);
      mem_rsp_data <= {16{idle_word}};
      mem_rsp_tag <= ~idle_word;
    end
  end

  // Timed steps, taken at falling edges
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_quiet(int limit);
    longint start = bench.cycle;
    while (bench.send_queue.size() != 0 || bench.presenting || bench.waiting.size() != 0) begin
      @(negedge clk);
      if (bench.cycle - start > limit) begin
        bench.fail($sformatf("traffic did not finish within %0d cycles: %0d queued, %0d waiting, %0d not sent to memory", limit, bench.send_queue.size(), bench.waiting.size(), bench.unsent.size()));
        bench.describe_waiting();
        bench.end_run();
      end
    end
  endtask

  task automatic wait_old_replies(int limit);
    longint start = bench.cycle;
    while (bench.old_replies() > 0) begin
      @(negedge clk);
      if (bench.cycle - start > limit) begin
        bench.fail($sformatf("%0d memory responses from before the reset were not taken within %0d cycles", bench.old_replies(), limit));
        bench.end_run();
      end
    end
  endtask

  // Wait until every accepted line has reached memory and no request has been taken for a while
  task automatic wait_sent(int settle);
    int accepted = bench.next_seq;
    int idle = 0;
    while (idle < settle || bench.unsent.size() != 0) begin
      wait_cycles(1);
      idle = (bench.next_seq == accepted) ? idle + 1 : 0;
      accepted = bench.next_seq;
    end
  endtask

  task automatic apply_reset(int length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic progress(string phase);
    bench.note($sformatf("%s (%0d responses checked, %0d memory writes, %0d memory reads)", phase, bench.responses_checked, bench.memory_writes_checked, bench.memory_reads_checked));
  endtask

  // Known answers at the memory port
  task automatic test_known_answer();
    material_t kat = bench.make_material(from_listing(KAT_DATA_KEY), from_listing(KAT_TWEAK_KEY), from_listing(KAT_MAC_KEY), KAT_HASH_KEY);
    line_t vector4_cipher = bench.line_from_listing(128'h27a7479befa1d476489f308cd4cfa6e2, 128'ha96e4bbe3208ff25287dd3819616e89c,
                                              128'hc78cf7f5e543445f8333d8fa7f560000, 128'h05279fa5d8b5e4ad40e736ddb4d35412);
    line_t vector5_cipher = bench.line_from_listing(128'h264d3ca8512194fec312c8c9891f279f, 128'hefdd608d0c027b60483a3fa811d65ee5,
                                              128'h9d52d9e40ec5672d81532b38b6b089ce, 128'h951f0f9c35590b8b978d175213f329bb);
    line_t line_c_cipher = bench.line_from_listing(128'hd96f6bfc36d7b8e96d2cd13ae1bb397e, 128'hfd42a368c5c383de20eb340113924fb3,
                                             128'hd56aebf0e8c52612dcb2fe9b0c58ce92, 128'hc34653cce93f1495929324c41f28442b);
    bit [39:0] addresses [$];
    progress("loading key IDs 1 and 22 with the IEEE 1619 keys, 0, 9 and 31 with random keys");
    bench.load_key(5'd1, kat);
    bench.load_key(5'd22, kat);
    bench.load_key(5'd0, bench.random_material());
    bench.load_key(5'd9, bench.random_material());
    bench.load_key(5'd31, bench.random_material());
    wait_quiet(6000);

    // Write the IEEE 1619 data units
    bench.send_write(40'd0, 5'd1, bench.pattern_line(8'h00));
    wait_quiet(2000);
    bench.expect_stored(40'd0, vector4_cipher, 32'h49d54607, "IEEE 1619 vector 4 at line 0, key ID 1");
    bench.send_write(40'd1, 5'd1, vector4_cipher);
    wait_quiet(2000);
    bench.expect_stored(40'd1, vector5_cipher, 32'hadda8c5e, "IEEE 1619 vector 5 at line 1, key ID 1");
    bench.send_write(KAT_ADDRESS_C, 5'd1, bench.pattern_line(8'h40));
    wait_quiet(2000);
    bench.expect_stored(KAT_ADDRESS_C, line_c_cipher, 32'he87774a5, "line c384210f5a, key ID 1");
    bench.send_read(40'd0, 5'd1);
    bench.send_read(40'd1, 5'd1);
    bench.send_read(KAT_ADDRESS_C, 5'd1);
    wait_quiet(2000);
    progress("known lines read back");

    // Same keys under key ID 22 give another tag
    bench.send_write(40'd0, 5'd22, bench.pattern_line(8'h00));
    wait_quiet(2000);
    bench.expect_stored(40'd0, vector4_cipher, 32'h1ad6cb6f, "IEEE 1619 vector 4 at line 0, key ID 22");
    bench.send_read(40'd0, 5'd22);
    bench.send_read(40'd0, 5'd1);
    wait_quiet(2000);

    // Random lines under every key ID
    progress("random lines under key IDs 0, 1, 9, 31");
    for (int n = 0; n < 32; n++) begin
      bit [4:0] key = 5'(bench.loaded_keys[n % bench.loaded_keys.size()]);
      bit [39:0] address = (n == 5) ? 40'hffffffffff : bench.random_address();
      addresses.push_back(address);
      bench.send_write(address, key, bench.random_line());
    end
    foreach (addresses[i]) bench.send_read(addresses[i], bench.written_key[addresses[i]]);
    wait_quiet(6000);
  endtask

  // Start or end a line-rate phase
  task automatic set_phase(string phase);
    rate_phase = phase;
    refused = 1'b0;
  endtask

  // Hold the steady window from the given completion until the last request is accepted
  task automatic hold_steady(int warm);
    while (bench.completion_cycles.size() <= warm && (bench.send_queue.size() != 0 || bench.presenting)) begin
      wait_cycles(1);
      if (bench.cycle % 2000 == 0) progress($sformatf("%0d lines completed", bench.completion_cycles.size()));
    end
    if (rate_phase != "") begin
      if (!refused) bench.fail($sformatf("%s line rate: the engine never refused a request with 64 lines in flight before completion %0d, so it is not saturated", rate_phase, warm));
      steady = 1'b1;
    end
    while (bench.send_queue.size() != 0 || bench.presenting) begin
      wait_cycles(1);
      if (bench.cycle % 2000 == 0) progress($sformatf("%0d lines completed", bench.completion_cycles.size()));
    end
    steady = 1'b0;
  endtask

  // Sustained load and the line interval
  task automatic test_workload();
    int total = 1400;
    int warm = 200;
    int saturated;
    real interval;
    int lines;
    progress("loading 12 key IDs");
    for (int k = 0; k < 12; k++) bench.load_key(5'((k * 7 + 3) % 32), bench.random_material());
    wait_quiet(8000);
    bench.mem_latency_min = 55;
    bench.mem_latency_max = 65;
    bench.mem_out_of_order = 1'b1;
    bench.completion_cycles.delete();
    set_phase("mixed");
    progress("sending 1400 mixed reads and writes at full load");
    for (int n = 0; n < total; n++) begin
      if (n < 64 || bench.chance(50)) begin
        if (bench.written_lines.size() > 64 && bench.chance(15)) begin
          bit [39:0] address = bench.written_lines[bench.random_range(0, bench.written_lines.size() - 1)];
          bench.send_write(address, bench.written_key[address], bench.random_line());
        end else begin
          bench.send_write(bench.random_address(), 5'(bench.loaded_keys[bench.random_range(0, bench.loaded_keys.size() - 1)]), bench.random_line());
        end
      end else begin
        bit [39:0] address = bench.written_lines[bench.random_range(0, bench.written_lines.size() - 1)];
        bench.send_read(address, bench.written_key[address]);
      end
    end
    hold_steady(warm);
    saturated = bench.completion_cycles.size();
    wait_quiet(20000);
    set_phase("");
    if (saturated - warm < 200) begin
      bench.fail($sformatf("only %0d lines completed under full load; the line interval needs at least %0d", saturated, warm + 200));
    end else begin
      interval = real'(bench.completion_cycles[saturated - 1] - bench.completion_cycles[warm]) / real'(saturated - 1 - warm);
      bench.note($sformatf("line interval over completions %0d to %0d", warm, saturated - 1));
      $display("FIGURE line_interval_cycles %0.2f", interval);
    end

    // Measure the other ends of the mix
    progress("reads alone at full load");
    stream_interval(600, 100, "reads", interval, lines);
    $display("FIGURE read_line_interval_cycles %0.2f", interval);
    progress("writes alone at full load");
    stream_interval(600, 0, "writes", interval, lines);
    $display("FIGURE write_line_interval_cycles %0.2f", interval);

    writes_with_few_reads();
    writes_under_stalls();
  endtask

  // Writes with one read in ten over a long window
  // Writes then hold every general entry, so an entry slot that the feeder's load misses stays empty, as no tweak
  // can take it. The long window brings the error of four partly done lines down to about 0.017 cycles a line.
  task automatic writes_with_few_reads();
    real interval;
    int lines;
    real window_error;
    progress("writes_with_few_reads: 3000 requests at full load, one read in ten");
    stream_interval(3000, 10, "writes with few reads", interval, lines);
    window_error = LINE_INTERVAL_LIMIT * real'(WINDOW_PARTIAL_LINES) / real'(lines);
    bench.note($sformatf("writes_with_few_reads: line interval %0.3f cycles over %0d lines, window error %0.3f", interval, lines, window_error));
    if (interval > LINE_INTERVAL_LIMIT + window_error) begin
      bench.fail($sformatf("writes_with_few_reads: line interval %0.3f cycles over %0d lines, more than %0.1f plus the window error of %0.3f",
                           interval, lines, LINE_INTERVAL_LIMIT, window_error));
    end
  endtask

  // Writes alone while mem_req_ready is low for a fixed part of every period
  // Ten general entries at one line every 12 cycles cover a 120-cycle hold, and a write holds its entry for about
  // 104 cycles at full load, so stretches of 24 cycles must cost no line. Longer stretches are measured only.
  task automatic writes_under_stalls();
    int period [5] = '{24, 120, 240, 240, 240};
    int low [5] = '{12, 24, 24, 48, 96};
    real interval;
    int lines;
    foreach (period[p]) begin
      progress($sformatf("write_rate_under_stalls: writes alone, mem_req_ready low %0d of every %0d cycles", low[p], period[p]));
      bench.mem_ready_period = period[p];
      bench.mem_ready_low = low[p];
      stream_interval(400, 0, "", interval, lines);
      bench.note($sformatf("write line interval %0.2f cycles with mem_req_ready low %0d of every %0d cycles", interval, low[p], period[p]));
      if (low[p] <= STALL_FREE_LOW && interval > LINE_INTERVAL_LIMIT + LINE_INTERVAL_WINDOW) begin
        bench.fail($sformatf("writes lost the line rate (%0.2f cycles) with mem_req_ready low for only %0d cycles at a time", interval, low[p]));
      end
    end
    bench.mem_ready_period = 0;
  endtask

  // Line interval of one read share at full load, after the first 100 completions
  task automatic stream_interval(int total, int read_pct, string phase, output real interval, output int lines);
    int warm = 100;
    int saturated;
    bench.completion_cycles.delete();
    set_phase(phase);
    for (int n = 0; n < total; n++) begin
      if (bench.chance(read_pct)) begin
        bit [39:0] address = bench.written_lines[bench.random_range(0, bench.written_lines.size() - 1)];
        bench.send_read(address, bench.written_key[address]);
      end else begin
        bench.send_write(bench.random_address(), 5'(bench.loaded_keys[bench.random_range(0, bench.loaded_keys.size() - 1)]), bench.random_line());
      end
    end
    hold_steady(warm);
    saturated = bench.completion_cycles.size();
    wait_quiet(20000);
    set_phase("");
    lines = saturated - 1 - warm;
    interval = real'(bench.completion_cycles[saturated - 1] - bench.completion_cycles[warm]) / real'(lines);
    bench.note($sformatf("line interval %0.2f cycles over completions %0d to %0d", interval, warm, saturated - 1));
  endtask

  // Uncontended read release
  task automatic test_read_latency();
    bit [39:0] lines [$];
    int worst = 0;
    int gaps [3] = '{10, 9, 11};
    bench.load_key(5'd4, bench.random_material());
    wait_quiet(4000);
    for (int n = 0; n < 16; n++) begin
      lines.push_back(bench.random_address());
      bench.send_write(lines[n], 5'd4, bench.random_line());
    end
    wait_quiet(4000);
    bench.corrupt_line(lines[14], 520);
    bench.corrupt_line(lines[15], 77);
    lines.push_back(bench.random_address());
    bench.mem_latency_min = 45;
    bench.mem_latency_max = 45;
    progress("16 written lines, 2 corrupted and 1 unwritten, read one at a time");
    foreach (lines[i]) begin
      bench.release_cycles.delete();
      bench.send_read(lines[i], 5'd4);
      wait_quiet(1000);
      wait_cycles(20);
      if (bench.release_cycles.size() != 1) begin
        bench.fail($sformatf("read of %010x gave no release time", lines[i]));
      end else begin
        bench.note($sformatf("read of %010x released %0d cycles after its memory response", lines[i], bench.release_cycles[0]));
        if (bench.release_cycles[0] > worst) worst = bench.release_cycles[0];
        if (bench.release_cycles[0] > READ_RELEASE_LIMIT) bench.fail($sformatf("read of %010x released %0d cycles after its memory response, more than %0d", lines[i], bench.release_cycles[0], READ_RELEASE_LIMIT));
      end
    end
    $display("FIGURE read_release_cycles %0d", worst);

    response_at_tweak_exit(lines);

    progress("responses_ten_apart: two reads answered 10, 9 and 11 cycles apart");
    foreach (gaps[g]) begin
      int first;
      int second;
      bench.mem_hold = 1'b1;
      bench.mem_out_of_order = 1'b0;
      bench.send_read(lines[2 * g], 5'd4);
      bench.send_read(lines[2 * g + 1], 5'd4);
      wait_sent(60);
      first = bench.replies[0].seq;
      second = bench.replies[1].seq;
      bench.replies[0].due = bench.cycle;
      bench.replies[1].due = bench.cycle + gaps[g] + 1;
      bench.mem_hold = 1'b0;
      while (bench.requests.exists(second) && !bench.requests[second].memory_answered) wait_cycles(1);
      if (bench.requests.exists(first) && bench.requests.exists(second)) begin
        longint apart = bench.requests[second].memory_answer_cycle - bench.requests[first].memory_answer_cycle;
        if (apart != gaps[g]) bench.fail($sformatf("memory responses came %0d cycles apart instead of %0d; the case is not covered", apart, gaps[g]));
      end
      wait_quiet(1000);
      if (!bench.release_of.exists(first)) bench.fail("the first read of the pair gave no release time");
      else begin
        bench.note($sformatf("responses %0d cycles apart: released %0d and %0d cycles after their memory responses", gaps[g], bench.release_of[first], bench.release_of[second]));
        if (bench.release_of[first] > READ_RELEASE_LIMIT) bench.fail($sformatf("first read released %0d cycles after its memory response, more than %0d", bench.release_of[first], READ_RELEASE_LIMIT));
      end
    end

    tweak_race(lines);

    // Sweep the read's lead and latency so that its response lands while the write's data blocks enter
    progress("interleaved_data: a write, then a read a few cycles later");
    for (int lead = 1; lead <= 7; lead += 2) begin
      for (int latency = 4; latency <= 28; latency += 4) begin
        bench.mem_latency_min = latency;
        bench.mem_latency_max = latency;
        bench.send_write(lines[lead], 5'd4, bench.random_line());
        wait_cycles(lead);
        bench.send_read(lines[13 - lead], 5'd4);
        wait_quiet(1000);
      end
      bench.send_read(lines[lead], 5'd4);
      wait_quiet(1000);
    end
  endtask

  // Single reads at every memory latency from 2 to 30
  // A response with latency L is accepted L + 1 cycles after its memory request. Below READ_RELEASE_LATENCY the
  // read's tweak is still in the ring when the data arrives, so those reads are held to the model's results only.
  task automatic response_at_tweak_exit(bit [39:0] lines [$]);
    int bounded = 0;
    int early = 0;
    progress("response_at_tweak_exit: a good and a poisoned read alone at each memory latency from 2 to 30");
    for (int latency = 2; latency <= 30; latency++) begin
      bit [39:0] pair [2];
      int released [2];
      pair[0] = lines[latency % 14];
      pair[1] = lines[14 + latency % 3];
      bench.mem_latency_min = latency;
      bench.mem_latency_max = latency;

      // Send each read into an idle engine
      foreach (pair[p]) begin
        bench.release_cycles.delete();
        bench.send_read(pair[p], 5'd4);
        wait_quiet(1000);
        wait_cycles(20);
        released[p] = (bench.release_cycles.size() == 1) ? bench.release_cycles[0] : -1;
        if (released[p] < 0) bench.fail($sformatf("read of %010x at memory latency %0d gave no release time", pair[p], latency));
      end
      bench.note($sformatf("memory latency %0d: good read released %0d cycles after its memory response, poisoned read %0d", latency, released[0], released[1]));

      // Hold the release to its limit from READ_RELEASE_LATENCY on
      foreach (released[p]) begin
        if (latency < READ_RELEASE_LATENCY) begin
          if (released[p] > early) early = released[p];
        end else begin
          if (released[p] > bounded) bounded = released[p];
          if (released[p] > READ_RELEASE_LIMIT) bench.fail($sformatf("read of %010x at memory latency %0d released %0d cycles after its memory response, more than %0d", pair[p], latency, released[p], READ_RELEASE_LIMIT));
        end
      end
    end
    bench.note($sformatf("response_at_tweak_exit: release at most %0d cycles at memory latencies %0d to 30 (limit %0d), at most %0d at 2 to %0d (results only)",
                         bounded, READ_RELEASE_LATENCY, READ_RELEASE_LIMIT, early, READ_RELEASE_LATENCY - 1));
  endtask

  // Wait until no more than the given number of requests wait for a response
  task automatic wait_answered(int left, int limit);
    longint start = bench.cycle;
    while (bench.waiting.size() > left) begin
      wait_cycles(1);
      if (bench.cycle - start > limit) begin
        bench.fail($sformatf("%0d requests still waiting after %0d cycles", bench.waiting.size(), limit));
        bench.describe_waiting();
        bench.end_run();
      end
    end
  endtask

  // Memory responses around the cycle in which the read's tweak leaves the ring
  // In an idle engine a read's tweak leaves the ring 21 cycles after its memory request is transferred, and a
  // response with latency L is accepted L + 1 cycles after it, so latencies 14 to 26 put the exit from 6 cycles
  // after to 6 cycles before the response. Held reads take the low pending-line indices, so that each sweep
  // uses other line-buffer and active-line entries.
  task automatic tweak_race(bit [39:0] lines [$]);
    int spacing [3] = '{0, 3, 7};
    int held [3] = '{0, 9, 30};
    int reads = 0;
    int worst = 0;
    int earlier = bench.longest_answer;
    progress("tweak_race: groups of four reads, memory latency 14 to 26, 0, 9 and 30 reads held at memory");
    bench.mem_out_of_order = 1'b1;
    foreach (spacing[k]) begin
      bench.mem_latency_min = 100000;
      bench.mem_latency_max = 100000;
      for (int n = 0; n < held[k]; n++) bench.send_read(lines[n % 14], 5'd4);
      wait_sent(30);
      bench.answer_bound = TWEAK_RACE_ANSWER_LIMIT;
      bench.longest_answer = 0;
      for (int latency = 14; latency <= 26; latency++) begin
        bench.mem_latency_min = latency;
        bench.mem_latency_max = latency;
        for (int n = 0; n < 4; n++) begin
          bench.send_read(lines[(latency + 3 * n + k) % 17], 5'd4);
          reads++;
          wait_cycles(spacing[k]);
        end
        wait_answered(held[k], 1000);
        wait_cycles(40);
      end
      bench.answer_bound = ANSWER_LIMIT;
      if (bench.longest_answer > worst) worst = bench.longest_answer;

      // Release the held reads
      foreach (bench.replies[i]) bench.replies[i].due = bench.cycle;
      wait_quiet(2000);
      bench.note($sformatf("reads %0d apart over %0d held reads: every plaintext and tag verdict matches the model", spacing[k], held[k]));
    end
    bench.note($sformatf("tweak_race: %0d reads, each answered within %0d cycles of its memory response", reads, worst));
    if (earlier > bench.longest_answer) bench.longest_answer = earlier;
  endtask

  // Tag mismatch, unloaded keys, reserved op, bad group, revoke
  task automatic test_poison();
    bit [39:0] lines [$];
    progress("loading key IDs 1 and 2");
    bench.load_key(5'd1, bench.random_material());
    bench.load_key(5'd2, bench.random_material());
    wait_quiet(4000);
    for (int n = 0; n < 10; n++) begin
      lines.push_back(bench.random_address());
      bench.send_write(lines[n], 5'd1, bench.random_line());
    end
    wait_quiet(3000);
    bench.send_read(lines[0], 5'd1);
    wait_quiet(1000);

    progress("corrupted tags and ciphertext");
    bench.corrupt_line(lines[1], 512);
    bench.corrupt_line(lines[2], 543);
    bench.corrupt_line(lines[3], 0);
    bench.corrupt_line(lines[4], 200);
    bench.corrupt_line(lines[5], 511);
    bench.corrupt_line(lines[6], 64 * 3 + 17);
    for (int n = 1; n <= 6; n++) bench.send_read(lines[n], 5'd1);
    bench.send_read(bench.random_address(), 5'd1);
    bench.send_read(lines[7], 5'd2);
    wait_quiet(2000);

    progress("unloaded key ID 7");
    bench.send_read(lines[0], 5'd7);
    bench.send_write(lines[0], 5'd7, bench.random_line());
    bench.send_read(lines[0], 5'd1);
    wait_quiet(1000);

    progress("write_unloaded_key: write under key ID 13, never loaded, then a round-key packet for it");
    begin
      int writes_before = bench.memory_writes_checked;
      bench.send_write(lines[9], 5'd13, bench.random_line());
      bench.send_config(5'd13, {2'd0, 2'(KIND_DATA_ENC), 2'd0}, bench.random_line());
      bench.send_read(lines[9], 5'd13);
      wait_quiet(1000);
      if (bench.memory_writes_checked != writes_before) bench.fail("a write reached memory during the unloaded-key case");
      bench.send_read(lines[9], 5'd1);
      wait_quiet(1000);
    end

    progress("reserved op 3");
    bench.send(2'd3, lines[0], 5'd1, bench.random_line());
    bench.send(2'd3, lines[8], 5'd7, bench.random_line());
    bench.send_read(lines[0], 5'd1);
    wait_quiet(1000);

    progress("round-key packet with group 3");
    bench.send_config(5'd1, 6'b110000, bench.random_line());
    bench.send_config(5'd1, 6'b111100, bench.random_line());
    bench.send_read(lines[0], 5'd1);
    bench.send_config(5'd7, 6'b110100, bench.random_line());
    bench.send_read(lines[0], 5'd7);
    wait_quiet(1000);

    progress("revoke and commit");
    bench.send_revoke(5'd1);
    bench.send_read(lines[0], 5'd1);
    bench.send_write(lines[8], 5'd1, bench.random_line());
    bench.send_commit(5'd1);
    bench.send_read(lines[0], 5'd1);
    bench.send_read(lines[8], 5'd1);
    wait_quiet(1000);

    progress("hash-key packet alone unloads the key ID");
    bench.send_hash_key(5'd2, bench.material_of[2].powers);
    bench.send_read(lines[7], 5'd2);
    bench.send_commit(5'd2);
    bench.send_write(lines[7], 5'd2, bench.random_line());
    bench.send_read(lines[7], 5'd2);
    wait_quiet(1000);

    progress("rewritten lines read back");
    for (int n = 1; n <= 6; n++) bench.send_write(lines[n], 5'd1, bench.random_line());
    for (int n = 1; n <= 6; n++) bench.send_read(lines[n], 5'd1);
    wait_quiet(2000);
  endtask

  // Same-line and same-fold ordering
  task automatic test_ordering();
    bit [39:0] x = 40'h3c_5a5a_1234;
    bit [39:0] y = x ^ 40'h00_0001_0001;
    bit [39:0] z = x ^ 40'h01_0000_0001;
    bit [39:0] w = x ^ 40'h00_0000_0100;
    bit [39:0] pool [5];
    if (bench.fold(x) != bench.fold(y) || bench.fold(x) != bench.fold(z) || bench.fold(x) == bench.fold(w)) bench.fail("ordering addresses do not fold as intended");
    pool = '{x, y, z, w, x ^ 40'h80_8000_0000};
    bench.load_key(5'd3, bench.random_material());
    bench.load_key(5'd5, bench.random_material());
    wait_quiet(4000);
    bench.mem_latency_min = 30;
    bench.mem_latency_max = 90;
    bench.mem_out_of_order = 1'b1;

    progress("read after write, write after read, write after write");
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    wait_quiet(1000);
    bench.send_read(x, 5'd3);
    bench.send_write(x, 5'd3, bench.random_line());
    wait_quiet(1000);
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    wait_quiet(1000);
    bench.send_read(x, 5'd3);
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    wait_quiet(1500);

    progress("held read of x behind a write of y with the same fold, then a write of x");
    bench.send_write(y, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(y, 5'd3);
    wait_quiet(1500);
    bench.send_write(z, 5'd5, bench.random_line());
    bench.send_read(x, 5'd3);
    bench.send_read(y, 5'd3);
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_write(y, 5'd3, bench.random_line());
    bench.send_read(z, 5'd5);
    wait_quiet(1500);

    progress("the same cases with memory requests stalled");
    bench.mem_ready_pct = 0;
    bench.send_write(y, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(z, 5'd5);
    bench.send_write(z, 5'd5, bench.random_line());
    bench.send_read(y, 5'd3);
    bench.send_read(w, 5'd3);
    bench.send_write(w, 5'd3, bench.random_line());
    bench.send_read(w, 5'd3);
    wait_cycles(400);
    bench.mem_ready_pct = 100;
    wait_quiet(2000);
    bench.mem_ready_pct = 0;
    bench.send_read(x, 5'd3);
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    wait_cycles(300);
    bench.mem_ready_pct = 100;
    wait_quiet(2000);

    progress("read_after_unsent_write: write x and read x with mem_req_ready low for 100 cycles");
    bench.mem_ready_pct = 0;
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    wait_cycles(100);
    bench.mem_ready_pct = 100;
    wait_quiet(1000);

    // Eight writes of the fold of x fill the general active-line entries while memory takes nothing
    progress("write_entry_order: two writes of x wait for an entry behind eight writes of the same fold");
    bench.mem_ready_pct = 0;
    for (int n = 1; n <= 8; n++) bench.send_write(x ^ {8'h00, 8'h00, 8'(n), 8'h00, 8'(n)}, 5'd3, bench.random_line());
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_write(x, 5'd3, bench.random_line());
    wait_cycles(300);
    if (bench.unsent.size() != 10) bench.fail($sformatf("%0d of the ten writes wait unsent; the case is not covered", bench.unsent.size()));
    bench.mem_ready_pct = 100;
    wait_quiet(2000);
    bench.send_read(x, 5'd3);
    wait_quiet(1000);

    progress("random traffic on five lines, four with the same fold");
    bench.mem_ready_pct = 60;
    bench.rsp_ready_pct = 70;
    bench.mem_latency_min = 1;
    bench.mem_latency_max = 100;
    for (int n = 0; n < 500; n++) begin
      bit [39:0] address = pool[bench.random_range(0, 4)];
      bit [4:0] key = bench.chance(85) ? 5'd3 : 5'd5;
      if (bench.chance(50)) bench.send_read(address, key);
      else bench.send_write(address, key, bench.random_line());
    end
    wait_quiet(20000);
    bench.mem_ready_pct = 100;
    bench.rsp_ready_pct = 100;
    foreach (pool[i]) bench.send_read(pool[i], 5'd3);
    wait_quiet(1000);

    early_response_offered(x);
    early_response_behind_write(x);
  endtask

  // Wait for a request on the memory link that mem_req_ready holds
  task automatic wait_memory_offer(bit write, bit [39:0] address, int limit);
    longint start = bench.cycle;
    while (!(mem_req_valid && mem_req_write == write && mem_req_addr == address)) begin
      wait_cycles(1);
      if (bench.cycle - start > limit) begin
        bench.fail($sformatf("no memory %s of %010x offered within %0d cycles; the case is not covered", write ? "write" : "read", address, limit));
        bench.end_run();
      end
    end
  endtask

  // Offer a memory response with noise for its data and tag, and wait until it is taken
  task automatic offer_noise_response(bit [6:0] id);
    reply_t r;
    r.seq = -1;
    r.id = id;
    r.data = bench.random_line();
    r.tag = bench.random32();
    r.due = bench.cycle;
    r.epoch = bench.epoch;
    bench.replies.push_back(r);
  endtask

  task automatic wait_replies_taken(int limit);
    longint start = bench.cycle;
    while (bench.replies.size() != 0 || bench.replying) begin
      wait_cycles(1);
      if (bench.cycle - start > limit) begin
        bench.fail($sformatf("%0d memory responses not taken within %0d cycles while mem_req_ready was low", bench.replies.size() + int'(bench.replying), limit));
        bench.end_run();
      end
    end
  endtask

  // Hold a read that an early response named until its memory request is transferred and answered
  task automatic check_early_read(int seq, bit [39:0] address, string label, string named);
    bit answered_early;
    wait_cycles(80);
    answered_early = !(seq inside {bench.waiting});
    if (answered_early) bench.fail($sformatf("%s: read seq %0d of %010x was answered before its memory request was transferred, after a response naming %s", label, seq, address, named));
    bench.mem_ready_pct = 100;
    while (bench.unsent.size() != 0 || bench.replies.size() != 0 || bench.replying) wait_cycles(1);
    wait_quiet(1000);
    if (!answered_early && !bench.release_of.exists(seq)) bench.fail($sformatf("%s: read seq %0d of %010x was not answered from the response to its memory request", label, seq, address));
    else if (!answered_early) bench.note($sformatf("%s: early response dropped, read answered %0d cycles after its own memory response", label, bench.release_of[seq]));
  endtask

  // A response names a read that the engine offers on the memory link but mem_req_ready holds
  task automatic early_response_offered(bit [39:0] x);
    int seq;
    bit [6:0] id;
    progress("early_response_offered: a memory response names a read held by mem_req_ready");
    bench.mem_latency_min = 30;
    bench.mem_latency_max = 30;
    bench.mem_out_of_order = 1'b0;
    bench.send_write(x, 5'd3, bench.random_line());
    wait_quiet(1000);
    bench.mem_ready_pct = 0;
    wait_cycles(2);
    seq = bench.next_seq;
    bench.send_read(x, 5'd3);
    wait_memory_offer(1'b0, x, 200);
    id = mem_req_id;
    offer_noise_response(id);
    wait_replies_taken(300);
    check_early_read(seq, x, "early_response_offered", $sformatf("memory id %02x", id));
  endtask

  // Responses name every pending-line index while a read waits behind a write of its line
  // The read's index is not seen at the ports before its transfer, so every index of the generation is named.
  task automatic early_response_behind_write(bit [39:0] x);
    int seq;
    progress("early_response_behind_write: write x and read x with mem_req_ready low, responses for all 64 indices");
    bench.mem_ready_pct = 0;
    wait_cycles(2);
    seq = bench.next_seq + 1;
    bench.send_write(x, 5'd3, bench.random_line());
    bench.send_read(x, 5'd3);
    wait_memory_offer(1'b1, x, 200);
    wait_cycles(10);
    for (int i = 0; i < 64; i++) offer_noise_response({bench.current_generation, 6'(i)});
    wait_replies_taken(600);
    check_early_read(seq, x, "early_response_behind_write", $sformatf("every index of generation %0d", bench.current_generation));
  endtask

  // Configuration packets mixed into traffic
  task automatic test_config_traffic();
    progress("loading key IDs 1 to 4");
    for (int k = 1; k <= 4; k++) bench.load_key(5'(k), bench.random_material());
    wait_quiet(6000);
    bench.mem_latency_min = 20;
    bench.mem_latency_max = 80;
    bench.mem_out_of_order = 1'b1;
    bench.send_random_traffic(80, 40, 60);

    progress("key_load_under_traffic: read with mem_req_ready low, then a tweak-key packet for its key ID");
    begin
      bit [39:0] address = bench.written_lines[0];
      bit [4:0] key = bench.written_key[address];
      wait_quiet(8000);
      bench.mem_ready_pct = 0;
      bench.send_read(address, key);
      bench.send_config(key, {2'd0, 2'(KIND_TWEAK), 2'd0}, bench.random_line());
      wait_cycles(150);
      if (!bench.config_waiting || bench.unsent.size() != 1) bench.fail("the key packet is not waiting behind the unsent read; the case is not covered");
      bench.mem_ready_pct = 100;
      wait_quiet(2000);
      bench.load_key(key, bench.material_of[key]);
      bench.send_read(address, key);
      wait_quiet(2000);
    end

    progress("new keys for key ID 3 during traffic");
    bench.send_random_traffic(30, 50, 30);
    bench.load_key(5'd3, bench.random_material());
    bench.send_random_traffic(60, 50, 30);
    wait_quiet(8000);

    progress("new key IDs 10 and 11 during traffic");
    bench.send_random_traffic(30, 50, 30);
    bench.load_key(5'd10, bench.random_material());
    bench.send_random_traffic(30, 50, 50);
    bench.load_key(5'd11, bench.random_material());
    bench.send_random_traffic(60, 50, 50);
    wait_quiet(8000);

    progress("revoke key ID 2 during traffic");
    bench.send_random_traffic(30, 50, 30);
    bench.send_revoke(5'd2);
    bench.loaded_keys.delete(1);
    foreach (bench.written_lines[i]) begin
      if (bench.written_key[bench.written_lines[i]] == 5'd2 && i % 2 == 0) bench.send_read(bench.written_lines[i], 5'd2);
    end
    bench.send_write(bench.random_address(), 5'd2, bench.random_line());
    bench.send_random_traffic(60, 50, 40);
    wait_quiet(8000);

    progress("reads of lines written before the key change");
    foreach (bench.written_lines[i]) if (i % 3 == 0) bench.send_read(bench.written_lines[i], bench.written_key[bench.written_lines[i]]);
    bench.send_random_traffic(40, 50, 30);
    bench.send_commit(5'd2);
    bench.loaded_keys.push_back(2);
    bench.send_random_traffic(60, 50, 30);
    wait_quiet(8000);
    bench.note($sformatf("%0d configuration packets arrived with lines in flight", bench.configs_waited));
  endtask

  // Burst of reads answered faster than a tweak, and unmatched memory responses
  task automatic test_read_burst();
    bit [39:0] lines [$];
    bench.load_key(5'd6, bench.random_material());
    wait_quiet(4000);
    for (int n = 0; n < 64; n++) begin
      lines.push_back(bench.random_address());
      bench.send_write(lines[n], 5'd6, bench.random_line());
    end
    wait_quiet(4000);
    foreach (lines[i]) bench.send_write(lines[i], 5'd6, bench.random_line());
    wait_quiet(4000);

    progress("64 reads with 5-cycle memory latency, out of order, 8 with a wrong-generation response first");
    bench.mem_latency_min = 3;
    bench.mem_latency_max = 7;
    bench.mem_out_of_order = 1'b1;
    bench.wrong_generation_armed = 8;
    foreach (lines[i]) bench.send_read(lines[i], 5'd6);
    wait_quiet(4000);
    if (bench.wrong_generation_armed != 0) bench.fail("wrong-generation responses were not all sent");

    progress("responses with no waiting read while idle");
    wait_cycles(50);
    for (int n = 0; n < 4; n++) begin
      reply_t r;
      bit [543:0] content = bench.stored_content(lines[n]);
      r.seq = -1;
      r.id = {bench.current_generation, 6'(bench.random_range(0, 63))};
      r.data = content[511:0];
      r.tag = content[543:512];
      r.due = bench.cycle;
      r.epoch = bench.epoch;
      bench.replies.push_back(r);
    end
    foreach (bench.recent_replies[i]) begin
      reply_t r = bench.recent_replies[i];
      r.seq = -1;
      r.due = bench.cycle;
      bench.replies.push_back(r);
    end
    wait_cycles(200);
    if (bench.replies.size() != 0 || bench.replying) bench.fail($sformatf("%0d unmatched memory responses were not taken", bench.replies.size() + int'(bench.replying)));

    // Each ring class serves the oldest line first, so reads answered by memory in order leave in order
    progress("64 reads with memory answering in order at 6, 24 and 51 cycles");
    bench.mem_out_of_order = 1'b0;
    for (int latency = 6; latency <= 51; latency += latency < 24 ? 18 : 27) begin
      int passed = 0;
      bench.mem_latency_min = latency;
      bench.mem_latency_max = latency;
      bench.answered_lines.delete();
      foreach (lines[i]) bench.send_read(lines[i], 5'd6);
      wait_quiet(4000);
      for (int i = 1; i < bench.answered_lines.size(); i++) if (bench.answered_lines[i] < bench.answered_lines[i - 1]) passed++;
      if (passed != 0) bench.fail($sformatf("%0d of 64 reads were answered ahead of an older read at memory latency %0d", passed, latency));
    end
    bench.mem_out_of_order = 1'b1;

    progress("second burst with 1 to 12 cycles of latency and writes between");
    bench.mem_latency_min = 1;
    bench.mem_latency_max = 12;
    for (int n = 0; n < 64; n++) begin
      bench.send_read(lines[n], 5'd6);
      if (n % 8 == 7) bench.send_write(lines[bench.random_range(0, 63)], 5'd6, bench.random_line());
    end
    wait_quiet(5000);
    bench.note($sformatf("%0d memory responses matched no waiting read", bench.unmatched_replies));
    if (bench.unmatched_replies < 8 + 4 + bench.recent_replies.size()) bench.fail("fewer unmatched memory responses than sent");

    parked_tweaks_behind_writes(lines);
  endtask

  // Parked tweaks read back while write tweaks leave the ring in a row
  // Four reads park their tweaks while memory holds their responses. Ten writes into the idle engine then send
  // their tweaks through the ring in a row, and the held responses are released on consecutive cycles, starting
  // at each offset from the last write's acceptance, so that the parked tweaks meet the ring's tweaks on the
  // active-line table's shared bus.
  task automatic parked_tweaks_behind_writes(bit [39:0] lines [$]);
    progress("parked_tweaks_behind_writes: four parked reads released 0 to 40 cycles after ten writes");
    bench.mem_out_of_order = 1'b0;
    for (int offset = 0; offset <= 40; offset++) begin
      bench.mem_hold = 1'b1;
      for (int n = 0; n < 4; n++) bench.send_read(lines[(offset + 16 * n) % 64], 5'd6);
      wait_sent(40);
      for (int n = 0; n < 10; n++) bench.send_write(lines[(offset + 16 * n + 5) % 64], 5'd6, bench.random_line());
      while (bench.send_queue.size() != 0 || bench.presenting) wait_cycles(1);
      wait_cycles(offset);
      foreach (bench.replies[i]) bench.replies[i].due = bench.cycle + i;
      bench.mem_hold = 1'b0;
      wait_quiet(2000);
    end
    bench.note("parked_tweaks_behind_writes: every plaintext and tag verdict matches the model");
  endtask

  // Long stalls on every ready and the coupled controller
  task automatic test_backpressure();
    bench.load_key(5'd1, bench.random_material());
    bench.load_key(5'd2, bench.random_material());
    wait_quiet(4000);
    bench.send_random_traffic(100, 0, 100);
    wait_quiet(3000);
    bench.mem_latency_min = 30;
    bench.mem_latency_max = 90;
    bench.mem_out_of_order = 1'b1;

    progress("mesh_rsp_ready low for 3000 cycles");
    bench.rsp_ready_pct = 0;
    bench.send_random_traffic(160, 50, 50);
    wait_cycles(3000);
    bench.note($sformatf("%0d lines in flight at most", bench.max_open_lines));
    foreach (bench.unsent[i]) begin
      if (bench.requests[bench.unsent[i]].op == 2'd1) begin
        bench.fail($sformatf("write seq %0d not sent to memory while responses were stalled", bench.unsent[i]));
        break;
      end
    end
    bench.rsp_ready_pct = 100;
    wait_quiet(8000);

    progress("mem_req_ready low for 1500 cycles");
    bench.send_random_traffic(40, 100, 0);
    wait_cycles(40);
    bench.mem_ready_pct = 0;
    begin
      int earlier = bench.longest_offer_wait;
      int reads_before;
      int stalled;
      bench.longest_offer_wait = 0;
      bench.send_random_traffic(120, 50, 50);
      wait_cycles(1500);
      if (bench.replies.size() != 0 || bench.replying) bench.fail($sformatf("%0d memory responses not taken while mem_req_ready was low", bench.replies.size() + int'(bench.replying)));
      stalled = bench.longest_offer_wait;
      bench.mem_ready_pct = 100;
      wait_quiet(8000);
      reads_before = bench.memory_reads_checked;
      bench.longest_offer_wait = 0;

      // Stall memory requests just after six reads, with ten older writes still in the ring
      progress("stall_behind_writes: ten writes, six reads, then mem_req_ready low for 1000 cycles");
      bench.mem_latency_min = 20;
      bench.mem_latency_max = 40;
      for (int n = 0; n < 10; n++) bench.send_write(bench.random_address(), 5'd1, bench.random_line());
      for (int n = 0; n < 6; n++) bench.send_read(bench.written_lines[n], bench.written_key[bench.written_lines[n]]);
      while (bench.send_queue.size() != 0 || bench.presenting) wait_cycles(1);
      while (bench.memory_reads_checked < reads_before + 6) wait_cycles(1);
      bench.mem_ready_pct = 0;
      wait_cycles(1000);
      if (bench.replies.size() != 0 || bench.replying) bench.fail($sformatf("%0d memory responses not taken while mem_req_ready was low", bench.replies.size() + int'(bench.replying)));
      if (bench.longest_offer_wait > stalled) stalled = bench.longest_offer_wait;
      bench.note($sformatf("memory responses taken within %0d cycles of their offer while mem_req_ready was low", stalled));
      if (stalled > STALLED_OFFER_WAIT_LIMIT) bench.fail($sformatf("a memory response waited %0d cycles while mem_req_ready was low, more than %0d", stalled, STALLED_OFFER_WAIT_LIMIT));
      if (earlier > bench.longest_offer_wait) bench.longest_offer_wait = earlier;
    end
    bench.mem_ready_pct = 100;
    wait_quiet(8000);

    progress("both low for 1000 cycles");
    bench.send_random_traffic(120, 50, 50);
    wait_cycles(100);
    bench.mem_ready_pct = 0;
    bench.rsp_ready_pct = 0;
    wait_cycles(1000);
    bench.mem_ready_pct = 100;
    bench.rsp_ready_pct = 100;
    wait_quiet(8000);

    progress("coupled controller with a 4-entry return queue and bursts of mesh_rsp_ready");
    bench.mem_coupled = 1'b1;
    bench.mem_return_depth = 4;
    bench.send_random_traffic(400, 50, 40);
    while (bench.send_queue.size() > 0 || bench.presenting) begin
      bench.rsp_ready_pct = bench.chance(50) ? 0 : 30;
      bench.mem_ready_pct = bench.chance(70) ? 100 : 0;
      wait_cycles(bench.random_range(50, 400));
    end
    bench.rsp_ready_pct = 100;
    bench.mem_ready_pct = 100;
    wait_quiet(8000);
    bench.note($sformatf("controller stopped for %0d cycles; %0d writes accepted with reads outstanding", bench.coupled_stop_cycles, bench.writes_with_reads_out));
    if (bench.writes_with_reads_out < 8) bench.fail("fewer than eight writes reached memory with reads outstanding");

    responses_held_write();
    stall_near_promotion();
    stall_behind_promoted_writes(10, 16, 220, 20);
  endtask

  // Stall memory requests as writes near their promotion and a burst of read responses arrives
  // The held reads get a latency that never comes due, so that their responses can be released together while a
  // read stream at the normal latency keeps the ring busy and the writes wait for it.
  task automatic stall_near_promotion();
    int writes = 10;
    int delay = 150;
    int held = 14;
    int stream = 80;
    int stall = 800;
    int earlier = bench.longest_offer_wait;
    int last_write;
    progress($sformatf("stall_near_promotion: %0d reads held at memory, %0d writes, %0d reads, mem_req_ready low and the held responses offered %0d cycles after the last write",
                       held, writes, stream, delay));
    bench.mem_coupled = 1'b0;
    bench.mem_out_of_order = 1'b1;
    bench.rsp_ready_pct = 100;
    bench.mem_ready_pct = 100;
    bench.mem_latency_min = 100000;
    bench.mem_latency_max = 100000;
    for (int n = 0; n < held; n++) bench.send_read(bench.written_lines[n], bench.written_key[bench.written_lines[n]]);
    wait_sent(20);

    // Queue the writes and the read stream behind them
    bench.mem_latency_min = 20;
    bench.mem_latency_max = 40;
    bench.longest_offer_wait = 0;
    last_write = bench.next_seq + writes - 1;
    for (int n = 0; n < writes; n++) bench.send_write(bench.random_address(), 5'd1, bench.random_line());
    for (int n = 0; n < stream; n++) begin
      bit [39:0] address = bench.written_lines[bench.random_range(held, bench.written_lines.size() - 1)];
      bench.send_read(address, bench.written_key[address]);
    end
    while (bench.next_seq <= last_write) wait_cycles(1);
    wait_cycles(delay);

    // Stall memory requests and release the held responses
    bench.mem_ready_pct = 0;
    foreach (bench.replies[i]) if (bench.replies[i].due > bench.cycle + 1000) bench.replies[i].due = bench.cycle;
    wait_cycles(stall);
    bench.note($sformatf("stall_near_promotion: memory responses taken within %0d cycles of their offer while mem_req_ready was low", bench.longest_offer_wait));
    if (bench.longest_offer_wait > STALLED_OFFER_WAIT_LIMIT) bench.fail($sformatf("stall_near_promotion: a memory response waited %0d cycles while mem_req_ready was low, more than %0d",
                                                                                bench.longest_offer_wait, STALLED_OFFER_WAIT_LIMIT));
    bench.mem_ready_pct = 100;
    wait_quiet(8000);
    if (earlier > bench.longest_offer_wait) bench.longest_offer_wait = earlier;
  endtask

  // Stall memory requests while promoted writes wait for entries held by reads
  // A read stream at every cycle keeps the ring full, so the queued writes get no ring slot before their promotion.
  // Memory requests then stop and the held read responses are released, so that reads fill the active-line table
  // as the writes are promoted and each freed general entry goes to a promoted write.
  task automatic stall_behind_promoted_writes(int held, int writes, int delay, int latency);
    int stall = 800;
    int earlier = bench.longest_offer_wait;
    int first_write = -1;
    longint accepted;
    progress($sformatf("stall_behind_promoted_writes: %0d reads held at memory, %0d writes in a read stream, mem_req_ready low and the held responses offered %0d cycles after the first write",
                       held, writes, delay));
    bench.mem_coupled = 1'b0;
    bench.mem_out_of_order = 1'b1;
    bench.rsp_ready_pct = 100;
    bench.mem_ready_pct = 100;
    bench.mem_latency_min = 100000;
    bench.mem_latency_max = 100000;
    for (int n = 0; n < held; n++) bench.send_read(bench.written_lines[n], bench.written_key[bench.written_lines[n]]);
    wait_sent(20);

    // Fill the engine with reads
    bench.mem_latency_min = latency;
    bench.mem_latency_max = latency;
    bench.longest_offer_wait = 0;
    repeat (600) begin
      if (bench.send_queue.size() < 2) send_stream_read(held);
      wait_cycles(1);
    end

    // Queue the writes in the read stream
    while (bench.send_queue.size() != 0 || bench.presenting) wait_cycles(1);
    first_write = bench.next_seq;
    for (int n = 0; n < writes; n++) bench.send_write(bench.random_address(), 5'd1, bench.random_line());
    while (bench.next_seq <= first_write) wait_cycles(1);
    accepted = bench.requests[first_write].accept_cycle;
    while (bench.cycle < accepted + delay) begin
      if (bench.send_queue.size() < 2) send_stream_read(held);
      wait_cycles(1);
    end

    // Stall memory requests and release the held responses
    bench.mem_ready_pct = 0;
    foreach (bench.replies[i]) if (bench.replies[i].due > bench.cycle + 1000) bench.replies[i].due = bench.cycle;
    wait_cycles(stall);
    bench.note($sformatf("stall_behind_promoted_writes: memory responses taken within %0d cycles of their offer while mem_req_ready was low", bench.longest_offer_wait));
    if (bench.longest_offer_wait > STALLED_OFFER_WAIT_LIMIT) bench.fail($sformatf("stall_behind_promoted_writes: a memory response waited %0d cycles while mem_req_ready was low, more than %0d",
                                                                                bench.longest_offer_wait, STALLED_OFFER_WAIT_LIMIT));
    bench.send_queue.delete();
    bench.mem_ready_pct = 100;
    wait_quiet(8000);
    if (earlier > bench.longest_offer_wait) bench.longest_offer_wait = earlier;
  endtask

  function automatic void send_stream_read(int held);
    bit [39:0] address = bench.written_lines[bench.random_range(held, bench.written_lines.size() - 1)];
    bench.send_read(address, bench.written_key[address]);
  endfunction

  // Reads answered but held by mesh_rsp_ready must not keep a later write from memory
  // A read gives up its active-line entry at its release, not at its mesh response, so sixteen answered reads
  // leave every entry free for the write.
  task automatic responses_held_write();
    int write_seq;
    progress("responses_held_write: 16 reads held by mesh_rsp_ready, then a write");
    bench.mem_coupled = 1'b0;
    bench.mem_latency_min = 20;
    bench.mem_latency_max = 40;
    bench.rsp_ready_pct = 0;
    for (int n = 0; n < 16; n++) bench.send_read(bench.written_lines[n], bench.written_key[bench.written_lines[n]]);
    while (bench.send_queue.size() != 0 || bench.presenting || bench.unsent.size() != 0 || bench.replies.size() != 0 || bench.replying) wait_cycles(1);
    wait_cycles(200);
    if (bench.waiting.size() < 12) bench.fail($sformatf("only %0d reads wait for mesh_rsp_ready; the case is not covered", bench.waiting.size()));
    write_seq = bench.next_seq;
    bench.send_write(bench.random_address(), 5'd1, bench.random_line());
    while (bench.send_queue.size() != 0 || bench.presenting || bench.unsent.size() != 0) wait_cycles(1);
    if (!bench.requests.exists(write_seq) || !bench.requests[write_seq].sent) bench.fail("the write did not reach memory");
    else begin
      longint waited = bench.requests[write_seq].sent_cycle - bench.requests[write_seq].accept_cycle;
      bench.note($sformatf("write reached memory %0d cycles after acceptance with %0d answers held", waited, bench.waiting.size() - 1));
      if (waited > WRITE_BOUND) bench.fail($sformatf("write took %0d cycles to reach memory, more than %0d", waited, WRITE_BOUND));
    end
    bench.rsp_ready_pct = 100;
    wait_quiet(2000);
  endtask

  // One write in a saturated stream of reads
  task automatic stream_with_write(bit [39:0] lines [$], bit [39:0] target, int reads, int write_after);
    int seq = -1;
    longint waited;
    for (int n = 0; n < reads; n++) begin
      bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
      if (n == write_after - 1) bench.send_write(target, 5'd8, bench.random_line());
    end
    while (seq < 0) begin
      wait_cycles(1);
      foreach (bench.unsent[i]) if (bench.requests[bench.unsent[i]].op == 2'd1) seq = bench.unsent[i];
      if (bench.cycle > bench.cycle_limit - 100) break;
    end
    while (bench.requests.exists(seq) && !bench.requests[seq].sent) wait_cycles(1);
    if (!bench.requests.exists(seq)) begin
      bench.fail("the write was answered before it was seen at memory");
    end else begin
      waited = bench.requests[seq].sent_cycle - bench.requests[seq].accept_cycle;
      bench.note($sformatf("write reached memory %0d cycles after acceptance with %0d reads queued", waited, bench.send_queue.size()));
      if (waited > WRITE_BOUND) bench.fail($sformatf("write took %0d cycles to reach memory, more than %0d", waited, WRITE_BOUND));
      // Reads keep every ring slot busy, and a write's tweak is last in priority until it has waited its bound
      if (waited < WRITE_PROMOTED_EARLIEST) bench.fail($sformatf("write reached memory %0d cycles after acceptance, earlier than %0d, so its tweak was taken before its promotion at %0d",
                                                               waited, WRITE_PROMOTED_EARLIEST, WRITE_AGE_LIMIT));
      if (bench.send_queue.size() == 0) bench.fail("the read stream ended before the write reached memory; the case is not covered");
    end
    wait_quiet(12000);
    bench.send_read(target, 5'd8);
    wait_quiet(1000);
  endtask

  task automatic test_write_starvation();
    bit [39:0] lines [$];
    bit [39:0] target = 40'h00_0000_7777;
    bench.load_key(5'd8, bench.random_material());
    wait_quiet(4000);
    while (lines.size() < 48) begin
      bit [39:0] address = bench.random_address();
      if (bench.fold(address) != bench.fold(target)) begin
        lines.push_back(address);
        bench.send_write(address, 5'd8, bench.random_line());
      end
    end
    wait_quiet(4000);

    bench.send_write(target, 5'd8, bench.random_line());
    wait_quiet(1000);
    bench.note($sformatf("a write alone reaches memory %0d cycles after acceptance", bench.last_write_cycles));

    bench.mem_latency_min = 55;
    bench.mem_latency_max = 65;
    bench.mem_out_of_order = 1'b1;
    progress("stream of 600 reads, one write after the first 150");
    stream_with_write(lines, target, 600, 150);

    bench.mem_latency_min = 18;
    bench.mem_latency_max = 22;
    progress("write_under_read_stream: 2,000 cycles of reads with a memory latency of about 20, one write after the first 100");
    stream_with_write(lines, target, 170, 100);

    reads_in_write_stream(lines);
    write_bound_under_reads(lines);
    write_before_promotion(lines, 20);
  endtask

  // Reads in a stream of writes at the full rate
  // Once the 64 pending lines are full every write has waited past its promotion, and a read must still be fed
  // while the writes go on.
  task automatic reads_in_write_stream(bit [39:0] lines [$]);
    int stream_total = 150;
    int stream_first = 80;
    int stream_every = 25;
    int expected = 0;
    int first_seq;
    int earlier = bench.longest_offer_wait;
    int reads = 0;
    int late = 0;
    int worst = 0;
    int worst_seq = -1;
    progress("reads_in_write_stream: writes under key IDs 8 and 9 offered in every cycle, with a few reads among them");
    bench.load_key(5'd9, bench.random_material());
    wait_quiet(4000);
    bench.mem_latency_min = 40;
    bench.mem_latency_max = 40;
    bench.mem_out_of_order = 1'b0;
    bench.mem_ready_pct = 100;
    bench.rsp_ready_pct = 100;
    bench.longest_offer_wait = 0;
    first_seq = bench.next_seq;
    for (int n = 1; n <= stream_total; n++) begin
      if (n >= stream_first && (n - stream_first) % stream_every == 0) expected++;
      if (n >= stream_first && (n - stream_first) % stream_every == 0) bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
      else bench.send_write(bench.random_address(), bench.chance(50) ? 5'd8 : 5'd9, bench.random_line());
    end
    while (bench.send_queue.size() != 0 || bench.presenting) begin
      wait_cycles(1);
      if (bench.cycle % 1000 == 0) progress($sformatf("%0d requests left in the write stream", bench.send_queue.size()));
    end
    wait_quiet(8000);

    // Compare each read's answer with its bound
    foreach (bench.release_of[seq]) begin
      if (seq < first_seq) continue;
      bench.note($sformatf("reads_in_write_stream: read seq %0d answered %0d cycles after its memory response", seq, bench.release_of[seq]));
      reads++;
      if (bench.release_of[seq] > READ_ANSWER_LIMIT) late++;
      if (bench.release_of[seq] > worst) begin
        worst = bench.release_of[seq];
        worst_seq = seq;
      end
    end
    bench.note($sformatf("reads_in_write_stream: %0d reads answered at most %0d cycles after their memory responses, responses waited at most %0d cycles for mem_rsp_ready",
                         reads, worst, bench.longest_offer_wait));
    if (reads < expected) bench.fail($sformatf("only %0d of the %0d reads in the write stream were answered correctly", reads, expected));
    if (late > 0) bench.fail($sformatf("reads_in_write_stream: %0d of %0d reads answered later than %0d cycles after their memory responses, read seq %0d after %0d cycles",
                                       late, reads, READ_ANSWER_LIMIT, worst_seq, worst));
    if (bench.longest_offer_wait > MEM_RSP_WAIT_LIMIT) bench.fail($sformatf("reads_in_write_stream: a memory response waited %0d cycles for mem_rsp_ready with mem_req_ready high, more than %0d",
                                                                         bench.longest_offer_wait, MEM_RSP_WAIT_LIMIT));
    if (earlier > bench.longest_offer_wait) bench.longest_offer_wait = earlier;
  endtask

  // Writes spaced 420 to 720 cycles apart in a stream of reads offered in every cycle
  // The read stream goes on until the last write reaches memory, since the bound holds however many reads arrive.
  task automatic spaced_writes(bit [39:0] lines [$], int writes, int latency_min, int latency_max, int rsp_ready_pct);
    longint next_write = bench.cycle + bench.random_range(420, 720);
    int queued = 0;
    bench.mem_latency_min = latency_min;
    bench.mem_latency_max = latency_max;
    bench.rsp_ready_pct = rsp_ready_pct;
    while (queued < writes || bench.unsent_writes() > 0 || bench.send_queue_writes() > 0) begin
      if (bench.send_queue.size() < 2) bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
      if (queued < writes && bench.cycle >= next_write) begin
        bench.send_write(bench.random_address(), 5'd8, bench.random_line());
        queued++;
        next_write = bench.cycle + bench.random_range(420, 720);
      end
      wait_cycles(1);
      if (bench.cycle % 2000 == 0) progress($sformatf("%0d of %0d spaced writes queued", queued, writes));
    end
    bench.send_queue.delete();
    bench.rsp_ready_pct = 100;
    wait_quiet(8000);
  endtask

  // Check every qualifying write against the write bound
  task automatic check_watched_writes(string label);
    int over = 0;
    longint worst = 0;
    int worst_seq = -1;
    foreach (bench.watched_write_wait[seq]) begin
      bench.note($sformatf("%s: write seq %0d reached memory %0d cycles after acceptance", label, seq, bench.watched_write_wait[seq]));
      if (bench.watched_write_wait[seq] > WRITE_BOUND) over++;
      if (bench.watched_write_wait[seq] > worst) begin
        worst = bench.watched_write_wait[seq];
        worst_seq = seq;
      end
    end
    bench.note($sformatf("%s: %0d qualifying writes reached memory at most %0d cycles after acceptance", label, bench.watched_write_wait.num(), worst));
    if (bench.watched_write_wait.num() == 0) bench.fail($sformatf("%s: no write qualified for the write bound; the case is not covered", label));
    if (over > 0) bench.fail($sformatf("%s: %0d of %0d qualifying writes reached memory later than %0d cycles after acceptance, write seq %0d after %0d cycles",
                                       label, over, bench.watched_write_wait.num(), WRITE_BOUND, worst_seq, worst));
    bench.watched_write_wait.delete();
  endtask

  // Writes whose tweaks may enter the ring just before their promotion
  task automatic write_bound_under_reads(bit [39:0] lines [$]);
    int spaced = 4;
    int mix = 600;
    bench.mem_out_of_order = 1'b1;
    bench.watch_writes = 1'b1;
    progress("write_bound_under_reads: reads in every cycle, memory latency 20 to 200, one write every 420 to 720 cycles");
    spaced_writes(lines, spaced, 20, 200, 100);
    check_watched_writes("spaced writes, latency 20 to 200");
    progress("write_bound_under_reads: reads in every cycle, memory latency 1 to 4, mesh_rsp_ready high 30% of cycles");
    spaced_writes(lines, spaced, 1, 4, 30);
    check_watched_writes("spaced writes, latency 1 to 4");

    progress("write_bound_under_reads: 90% reads and 10% writes in every cycle, memory latency 40");
    bench.mem_latency_min = 40;
    bench.mem_latency_max = 40;
    bench.mem_out_of_order = 1'b0;
    for (int n = 0; n < mix; n++) begin
      if (bench.chance(10)) bench.send_write(bench.random_address(), 5'd8, bench.random_line());
      else bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
    end
    wait_quiet(12000);
    check_watched_writes("90% reads and 10% writes");
    bench.watch_writes = 1'b0;
  endtask

  // Writes whose tweaks take a ring slot shortly before their promotion
  // In each trial the read stream and the memory responses pause for a few cycles, so that the active-line table
  // drains and a ring slot is left for a write tweak late in its wait, at about 250 cycles. The write then waits
  // behind the reads that arrive after the pause. Which pause leaves the slot at that age depends on the exact state
  // of the table, so twelve pauses are tried.
  task automatic write_before_promotion(bit [39:0] lines [$], int latency);
    int pause_start [12] = '{180, 180, 180, 180, 180, 180, 172, 172, 172, 164, 164, 164};
    int pause_end [12] = '{215, 217, 219, 221, 223, 225, 217, 221, 225, 217, 221, 225};
    progress($sformatf("write_before_promotion: reads in every cycle at memory latency %0d, one write at a time, reads and memory responses paused from the write's 164th to 180th cycle until its 215th to 225th",
                       latency));
    bench.mem_latency_min = latency;
    bench.mem_latency_max = latency;
    bench.mem_out_of_order = 1'b0;
    bench.mem_ready_pct = 100;
    bench.rsp_ready_pct = 100;
    bench.watch_writes = 1'b1;
    foreach (pause_start[t]) begin
      bit [39:0] address;
      int seq = -1;
      longint accepted;
      longint waited;

      // Fill the engine with reads
      repeat (t == 0 ? 800 : 300) begin
        if (bench.send_queue.size() < 2) bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
        wait_cycles(1);
      end

      // Offer a write with a fold that no read uses
      do address = bench.random_address();
      while (lines_share_fold(lines, address));
      bench.send_write(address, 5'd8, bench.random_line());
      while (seq < 0) begin
        if (bench.send_queue.size() < 2) bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
        wait_cycles(1);
        foreach (bench.unsent[i]) if (bench.requests[bench.unsent[i]].op == 2'd1) seq = bench.unsent[i];
      end
      accepted = bench.requests[seq].accept_cycle;

      // Pause reads and responses, then keep reads coming until the write leaves
      while (bench.requests.exists(seq) && !bench.requests[seq].sent) begin
        longint age = bench.cycle - accepted;
        bench.mem_hold = age >= pause_start[t] && age < pause_end[t];
        if (!bench.mem_hold && bench.send_queue.size() < 2) bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
        wait_cycles(1);
      end
      bench.mem_hold = 1'b0;
      waited = bench.cycle - accepted;
      bench.note($sformatf("write_before_promotion: pause %0d to %0d, write seq %0d reached memory %0d cycles after acceptance",
                           pause_start[t], pause_end[t], seq, waited));

      // Check that the write waited for its promotion
      // Reads fill every ring slot until the pause, which starts after the promotion.
      if (waited < WRITE_PROMOTED_EARLIEST) begin
        bench.fail($sformatf("write_before_promotion: write seq %0d reached memory %0d cycles after acceptance, earlier than %0d, so its tweak was taken before its promotion at %0d",
                             seq, waited, WRITE_PROMOTED_EARLIEST, WRITE_AGE_LIMIT));
      end
    end

    after_drain(lines, 140, '{290, 295, 300, 305});

    // Drain from the 150th cycle
    // The write is tagged just as the reads resume, and the new reads take pending-line indices just ahead of the
    // send pointer. If memory sends are chosen by round robin alone, a write behind the pointer waits for it to come
    // round.
    after_drain(lines, 150, '{250, 255, 260, 265, 270, 275, 280, 285, 290, 295});

    bench.send_queue.delete();
    wait_quiet(8000);
    check_watched_writes("write_before_promotion");
    bench.watch_writes = 1'b0;
  endtask

  // Writes that would find a ring slot only as the engine drains
  // Reads are kept to 24 waiting until the drain starts and then stop, with their memory responses held, so that
  // the active-line table drains over about a hundred cycles. A write promoted at 160 cycles is in the table
  // before the drain ends. A write whose promotion comes later takes a slot only as the table empties, about 240
  // cycles after acceptance, and then meets the reads that arrive in every cycle once the pause ends.
  task automatic after_drain(bit [39:0] lines [$], int drain_start, int drain_end [$]);
    int waiting_limit = 24;
    progress($sformatf("write_before_promotion: at most %0d requests waiting, reads and memory responses paused from the write's %0dth cycle until its %0dth to %0dth, then reads in every cycle",
                       waiting_limit, drain_start, drain_end[0], drain_end[drain_end.size() - 1]));
    foreach (drain_end[t]) begin
      bit [39:0] address;
      int seq = -1;
      longint accepted;
      longint waited;

      // Fill the engine with a limited number of reads
      repeat (300) begin
        if (bench.send_queue.size() < 2 && bench.waiting.size() < waiting_limit) bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
        wait_cycles(1);
      end

      // Offer a write with a fold that no read uses
      do address = bench.random_address();
      while (lines_share_fold(lines, address));
      bench.send_write(address, 5'd8, bench.random_line());
      while (seq < 0) begin
        if (bench.send_queue.size() < 2 && bench.waiting.size() < waiting_limit) bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
        wait_cycles(1);
        foreach (bench.unsent[i]) if (bench.requests[bench.unsent[i]].op == 2'd1) seq = bench.unsent[i];
      end
      accepted = bench.requests[seq].accept_cycle;

      // Drain the engine, then offer reads in every cycle until the write leaves
      while (bench.requests.exists(seq) && !bench.requests[seq].sent) begin
        longint age = bench.cycle - accepted;
        bench.mem_hold = age >= drain_start && age < drain_end[t];
        if (!bench.mem_hold && bench.send_queue.size() < 2 && (age >= drain_end[t] || bench.waiting.size() < waiting_limit)) begin
          bench.send_read(lines[bench.random_range(0, lines.size() - 1)], 5'd8);
        end
        wait_cycles(1);
      end
      bench.mem_hold = 1'b0;
      waited = bench.cycle - accepted;
      bench.note($sformatf("write_before_promotion: drain %0d to %0d, write seq %0d reached memory %0d cycles after acceptance",
                           drain_start, drain_end[t], seq, waited));

      // Hold the write to the write bound
      if (!bench.watched_write_wait.exists(seq)) begin
        bench.fail($sformatf("write_before_promotion: drain %0d to %0d, write seq %0d was accepted behind an older write or a request of its fold, so the write bound is not covered",
                             drain_start, drain_end[t], seq));
      end else if (bench.mem_ready_low_cycle >= accepted) begin
        bench.fail($sformatf("write_before_promotion: drain %0d to %0d, mem_req_ready fell at cycle %0d while write seq %0d waited, so the write bound is not covered",
                             drain_start, drain_end[t], bench.mem_ready_low_cycle, seq));
      end else if (waited > WRITE_BOUND) begin
        bench.fail($sformatf("write_before_promotion: drain %0d to %0d, write seq %0d reached memory %0d cycles after acceptance with mem_req_ready high, later than %0d",
                             drain_start, drain_end[t], seq, waited, WRITE_BOUND));
      end
    end
  endtask

  function automatic bit lines_share_fold(bit [39:0] lines [$], bit [39:0] address);
    foreach (lines[i]) if (bench.fold(lines[i]) == bench.fold(address)) return 1'b1;
    return 1'b0;
  endfunction

  // Reset cases: keys lost, traffic after reload
  task automatic check_keys_gone();
    foreach (bench.loaded_keys[i]) begin
      bit [39:0] address = bench.written_lines.size() > 0 ? bench.written_lines[bench.random_range(0, bench.written_lines.size() - 1)] : bench.random_address();
      bench.send_read(address, 5'(bench.loaded_keys[i]));
      bench.send(2'd1, bench.random_address(), 5'(bench.loaded_keys[i]), bench.random_line());
    end
    wait_quiet(4000);
  endtask

  // Commit a key ID without its key packets, so that a line uses the cleared macros
  // The model holds zero round keys and powers after a reset, so a key word left in a macro shows as a wrong
  // ciphertext or tag.
  task automatic commit_cleared_key();
    bit [4:0] key = 5'(bench.loaded_keys[bench.random_range(0, bench.loaded_keys.size() - 1)]);
    bit [39:0] address = bench.random_address();
    bench.send_commit(key);
    bench.send_write(address, key, bench.random_line());
    bench.send_read(address, key);
    wait_quiet(4000);
  endtask

  task automatic recover(string label);
    progress($sformatf("after %s: keys must be gone", label));
    check_keys_gone();
    commit_cleared_key();
    foreach (bench.loaded_keys[i]) bench.load_key(5'(bench.loaded_keys[i]), bench.material_of[bench.loaded_keys[i]]);
    bench.send_random_traffic(24, 50, 50);
    wait_quiet(6000);
    wait_old_replies(2000);
  endtask

  task automatic wait_for_transfer(string link, int limit);
    longint start = bench.cycle;
    bit seen = 1'b0;
    while (!seen) begin
      @(negedge clk);
      case (link)
        "mesh_req": seen = mesh_req_valid && mesh_req_ready;
        "mesh_rsp": seen = mesh_rsp_valid && mesh_rsp_ready;
        "mem_req": seen = mem_req_valid && mem_req_ready;
        "mem_rsp": seen = mem_rsp_valid && mem_rsp_ready;
        "mesh_rsp_held": seen = mesh_rsp_valid && !mesh_rsp_ready;
        "mem_req_held": seen = mem_req_valid && !mem_req_ready;
        default: seen = 1'b1;
      endcase
      if (!seen && bench.cycle - start > limit) begin
        bench.fail($sformatf("no %s transfer within %0d cycles; the reset case is not covered", link, limit));
        bench.end_run();
      end
    end
  endtask

  task automatic reset_at_transfer(string link, int offset);
    int lost_before = bench.lost_requests;
    bench.send_random_traffic(80, 50, 50);
    wait_cycles(bench.random_range(5, 30));
    wait_for_transfer(link, 3000);
    if (offset > 0) wait_cycles(offset);
    apply_reset(RESET_CLEAR_CYCLES);
    if (link == "mesh_req" && offset == 0 && bench.lost_requests != lost_before + 1) bench.fail("the request at the first edge of reset was not seen");
    recover($sformatf("reset %0d cycle%s after a %s transfer", offset, offset == 1 ? "" : "s", link));
  endtask

  task automatic reset_at_second_edge(string link);
    int earlier = bench.second_edge_transfers;
    bench.send_random_traffic(40, 50, 50);
    wait_cycles(20);
    if (link == "mesh_rsp") bench.rsp_ready_pct = 0;
    else bench.mem_ready_pct = 0;
    wait_cycles(bench.random_range(40, 120));
    wait_for_transfer({link, "_held"}, 3000);
    rst_n = 1'b0;
    bench.rsp_ready_pct = 100;
    bench.mem_ready_pct = 100;
    repeat (RESET_CLEAR_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    bench.note($sformatf("%0d %s transfer at the second edge of reset", bench.second_edge_transfers - earlier, link));
    recover($sformatf("reset with a %s transfer waiting", link));
  endtask

  task automatic test_reset_traffic();
    bench.mem_latency_min = 10;
    bench.mem_latency_max = 60;
    bench.mem_out_of_order = 1'b1;
    bench.load_key(5'd1, bench.random_material());
    bench.load_key(5'd2, bench.random_material());
    wait_quiet(4000);
    bench.send_random_traffic(40, 40, 60);
    wait_quiet(4000);

    progress("reset alone at 260 cycles, with a read waiting as it ends");
    rst_n = 1'b0;
    repeat (RESET_CLEAR_CYCLES - 3) @(negedge clk);
    bench.send_read(bench.written_lines[0], 5'd1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    recover("reset alone");

    progress("reset in mid-traffic");
    bench.send_random_traffic(80, 50, 50);
    wait_cycles(bench.random_range(150, 300));
    apply_reset(RESET_CLEAR_CYCLES + 17);
    recover("reset in mid-traffic");

    progress("reset at each cycle of a transfer on each link");
    reset_at_transfer("mesh_req", 0);
    reset_at_transfer("mesh_req", 1);
    reset_at_transfer("mesh_rsp", 0);
    reset_at_transfer("mesh_rsp", 1);
    reset_at_second_edge("mesh_rsp");
    reset_at_transfer("mem_req", 0);
    reset_at_transfer("mem_req", 1);
    reset_at_second_edge("mem_req");
    reset_at_transfer("mem_rsp", 0);
    reset_at_transfer("mem_rsp", 1);
    bench.note($sformatf("%0d resets, %0d requests lost at the first edge, %0d lines lost in flight", bench.resets, bench.lost_requests, bench.lost_lines));
  endtask

  // Stale memory responses after a reset
  // This also runs stale_response_after_reset over many lines, with new data written after the reset.
  task automatic stale_round(int count, bit interleave);
    bit [39:0] lines [$];
    int held;
    int reused = 0;
    bit [5:0] old_index [$];
    material_t m = bench.random_material();
    bench.load_key(5'd12, m);
    wait_quiet(4000);
    for (int n = 0; n < count; n++) begin
      lines.push_back(bench.random_address());
      bench.send_write(lines[n], 5'd12, bench.random_line());
    end
    wait_quiet(4000);

    progress($sformatf("%0d reads held at memory across a reset", count));
    bench.mem_hold = 1'b1;
    foreach (lines[i]) bench.send_read(lines[i], 5'd12);
    wait_sent(100);
    held = bench.replies.size();
    foreach (bench.replies[i]) old_index.push_back(bench.replies[i].id[5:0]);
    apply_reset(RESET_CLEAR_CYCLES);

    progress("same keys again, new data, new reads while the old responses wait");
    bench.load_key(5'd12, m);
    wait_quiet(4000);
    foreach (lines[i]) bench.send_write(lines[i], 5'd12, bench.random_line());
    wait_quiet(4000);
    foreach (lines[i]) begin
      bench.send_read(lines[i], 5'd12);
      if (interleave && i % 4 == 1) bench.send_write(lines[i], 5'd12, bench.random_line());
    end
    wait_sent(200);
    foreach (bench.replies[i]) begin
      if (bench.replies[i].epoch == bench.epoch && bench.replies[i].id[5:0] inside {old_index}) reused++;
    end
    bench.note($sformatf("%0d old responses held, %0d new reads reuse their indices", held, reused));
    if (held == 0 || reused == 0) bench.fail("no new read reuses an index of a held response; the case is not covered");
    bench.mem_hold = 1'b0;
    wait_quiet(4000);
    wait_old_replies(1000);
  endtask

  // Hold one read's response at memory across a reset
  task automatic hold_read_across_reset(bit [39:0] address, material_t m, output bit [5:0] index);
    bench.load_key(5'd12, m);
    wait_quiet(4000);
    bench.send_write(address, 5'd12, bench.random_line());
    wait_quiet(2000);
    bench.mem_hold = 1'b1;
    bench.send_read(address, 5'd12);
    wait_sent(20);
    index = bench.replies[bench.replies.size() - 1].id[5:0];
    apply_reset(RESET_CLEAR_CYCLES);
    bench.load_key(5'd12, m);
    wait_quiet(4000);
  endtask

  task automatic stale_response_after_reset();
    bit [39:0] address = bench.random_address();
    material_t m = bench.random_material();
    bit [5:0] index;
    int reads = 0;
    bit reused = 1'b0;
    progress("stale_response_after_reset: a read held across a reset, then reads of the line until one takes its index");
    hold_read_across_reset(address, m, index);
    while (!reused && reads < 64) begin
      bench.send_read(address, 5'd12);
      wait_sent(4);
      reads++;
      reused = bench.replies[bench.replies.size() - 1].id[5:0] == index;
    end
    if (!reused) bench.fail("no read after the reset took the index of the held response; the case is not covered");
    bench.note($sformatf("read %0d after the reset takes index %0d; the old response goes first", reads, index));
    bench.mem_out_of_order = 1'b0;
    bench.mem_hold = 1'b0;
    wait_quiet(4000);
    wait_old_replies(1000);
  endtask

  task automatic writes_fill_active_entries();
    bit [39:0] address = bench.random_address();
    material_t m = bench.random_material();
    bit [5:0] index;
    progress("writes_fill_active_entries: a read held across a reset, then writes of one fold fill the general entries");
    hold_read_across_reset(address, m, index);
    bench.mem_ready_pct = 0;
    for (int n = 1; n <= 12; n++) bench.send_write(address ^ {8'h00, 8'h00, 8'(n), 8'h00, 8'(n)}, 5'd12, bench.random_line());
    wait_cycles(300);
    if (bench.unsent.size() != 12) bench.fail($sformatf("%0d of the twelve writes wait unsent; the case is not covered", bench.unsent.size()));

    // Let the controller take no request until its one-entry return buffer is emptied
    bench.mem_hold = 1'b0;
    wait_old_replies(500);
    bench.mem_ready_pct = 100;
    wait_quiet(4000);
    bench.send_read(address ^ {8'h00, 8'h00, 8'd12, 8'h00, 8'd12}, 5'd12);
    wait_quiet(1000);
  endtask

  task automatic test_reset_stale();
    bench.mem_latency_min = 5;
    bench.mem_latency_max = 40;
    bench.mem_out_of_order = 1'b0;
    stale_round(64, 1'b0);
    bench.mem_out_of_order = 1'b1;
    stale_round(40, 1'b1);
    stale_response_after_reset();
    writes_fill_active_entries();
    bench.note($sformatf("%0d memory responses matched no waiting read", bench.unmatched_replies));
  endtask

  // Random traffic, random stalls
  task automatic test_random();
    bit [39:0] base = bench.random_address();
    bit [39:0] pool [$];
    for (int k = 0; k < 6; k++) bench.load_key(5'(bench.random_range(k * 5, k * 5 + 4)), bench.random_material());
    wait_quiet(8000);
    for (int n = 0; n < 24; n++) begin
      case (n % 4)
        0: pool.push_back(bench.random_address());
        1: pool.push_back(pool[n-1] ^ 40'h00_0001_0001);
        2: pool.push_back(pool[n-2] ^ {8'(n), 16'h0000, 8'h00, 8'(n)});
        default: pool.push_back(base + 40'(n));
      endcase
    end
    bench.request_gap_pct = 20;
    bench.rsp_ready_pct = 70;
    bench.mem_ready_pct = 70;
    bench.mem_rsp_gap_pct = 20;
    bench.mem_latency_min = 1;
    bench.mem_latency_max = 150;
    bench.mem_out_of_order = 1'b1;
    bench.mem_coupled = 1'b1;
    bench.mem_return_depth = 6;
    progress("1500 random requests");
    for (int n = 0; n < 1500; n++) begin
      int dice = bench.random_range(0, 999);
      bit [39:0] address = pool[bench.random_range(0, pool.size() - 1)];
      bit [4:0] key = bench.chance(95) ? 5'(bench.loaded_keys[bench.random_range(0, bench.loaded_keys.size() - 1)]) : 5'(bench.random32());
      if (dice < 440) bench.send_read(address, (bench.written_key.exists(address) && bench.chance(70)) ? bench.written_key[address] : key);
      else if (dice < 880) bench.send_write(address, key, bench.random_line());
      else if (dice < 900) bench.send(2'd3, address, key, bench.random_line());
      else if (dice < 915) bench.send_revoke(key);
      else if (dice < 945) bench.send_commit(key);
      else if (dice < 955) bench.send_config(key, {2'd3, bench.random32()[1:0], 2'd0}, bench.random_line());
      else if (dice < 960) bench.load_key(key, bench.random_material());
      else if (dice < 965) bench.send_hash_key(key, bench.material_of[key].powers);
      else begin
        bench.send_read(address, key);
        if (bench.send_queue.size() > 1) begin
          bench.send_queue[bench.send_queue.size() - 1].fixed_id = 1'b1;
          bench.send_queue[bench.send_queue.size() - 1].id = 8'(bench.random_range(0, 255));
        end
      end
    end
    while (bench.send_queue.size() != 0) begin
      wait_cycles(500);
      bench.rsp_ready_pct = bench.chance(20) ? 0 : 70;
      bench.mem_ready_pct = bench.chance(20) ? 0 : 70;
      progress($sformatf("%0d requests left to send", bench.send_queue.size()));
    end
    bench.rsp_ready_pct = 100;
    bench.mem_ready_pct = 100;
    wait_quiet(20000);
  endtask

  // Run selection
  initial begin
    real period_ns;
    int seed;
    bench.forget_keys();
    for (int i = 0; i < 256; i++) bench.id_use[i] = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    half_period_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", bench.test_name)) bench.test_name = "known_answer";
    if ($value$plusargs("seed=%d", seed)) bench.rng_state = bench.mix64(64'(seed) + 64'h9e3779b97f4a7c15);
    bench.check_model();
    rst_n = 1'b0;
    case (bench.test_name)
      "known_answer": bench.cycle_limit = 20000;
      "workload": bench.cycle_limit = 120000;
      "read_latency": bench.cycle_limit = 24000;
      "poison": bench.cycle_limit = 12000;
      "ordering": bench.cycle_limit = 30000;
      "config_traffic": bench.cycle_limit = 30000;
      "read_burst": bench.cycle_limit = 20000;
      "backpressure": bench.cycle_limit = 40000;
      "write_starvation": bench.cycle_limit = 50000;
      "reset_traffic": bench.cycle_limit = 30000;
      "reset_stale": bench.cycle_limit = 24000;
      "random": bench.cycle_limit = 60000;
      default: begin
        $display("BENCH FAIL: unknown test %s", bench.test_name);
        $finish;
      end
    endcase
    bench.note($sformatf("clock period %0.3f ns", period_ns));
    apply_reset(bench.test_name == "reset_traffic" ? RESET_CLEAR_CYCLES : RESET_CLEAR_CYCLES + 20);
    wait_cycles(2);
    case (bench.test_name)
      "known_answer": test_known_answer();
      "workload": test_workload();
      "read_latency": test_read_latency();
      "poison": test_poison();
      "ordering": test_ordering();
      "config_traffic": test_config_traffic();
      "read_burst": test_read_burst();
      "backpressure": test_backpressure();
      "write_starvation": test_write_starvation();
      "reset_traffic": test_reset_traffic();
      "reset_stale": test_reset_stale();
      "random": test_random();
      default: ;
    endcase
    wait_quiet(20000);
    wait_cycles(100);
    bench.end_run();
  end

endmodule

