// Reset at a block 3 exit
module reset_block3_tb;
  import mee_pkg::*;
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
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (16'd0),
    .scan_out (scan_out)
  );

  /* verilator lint_off ZERODLY */
  always #0.5ns clk = ~clk;
  /* verilator lint_on ZERODLY */

  // Requester, memory controller and checks of the bench
  mee_bench bench = new();

  // Signals under watch
  wire registered_reset_low = !dut.reset_q;
  wire clear_valid = dut.clear_valid;
  wire stage3_block3 = dut.u_ring.rank_valid[3] && dut.u_ring.rank_lap[3] && dut.u_ring.rank_meta[3].pass == PASS_DATA && dut.u_ring.rank_meta[3].block == 2'd3;
  wire predicted = dut.lookahead_valid && dut.lookahead_meta.pass == PASS_DATA && dut.lookahead_meta.block == 2'd3;
  wire leaving = dut.u_tag_check.last_block;
  wire [3:0] high_select = dut.u_line_buffer.high_exit_select;
  wire [255:0] high_write_data = dut.u_line_buffer.high_write_data;
  wire mesh_write = dut.u_line_buffer.mesh_valid;
  wire [5:0] mesh_address = dut.u_line_buffer.mesh_address;
  wire [511:0] mesh_data = dut.u_line_buffer.mesh_data;
  wire arrival_write = dut.u_line_buffer.arrival_grant && dut.u_line_buffer.arrival_write;
  wire [5:0] arrival_address = dut.u_line_buffer.arrival_address;
  wire [511:0] arrival_data = dut.u_line_buffer.arrival_data;

  typedef struct packed {
    logic enable;
    logic write;
    logic [5:0] address;
    logic [255:0] write_data;
  } macro_port_t;

  macro_port_t low_port;
  macro_port_t high_port;
  assign low_port = {dut.u_line_buffer.u_line_lo.chip_enable, dut.u_line_buffer.u_line_lo.write_enable, dut.u_line_buffer.u_line_lo.address,
    dut.u_line_buffer.u_line_lo.write_data};
  assign high_port = {dut.u_line_buffer.u_line_hi.chip_enable, dut.u_line_buffer.u_line_hi.write_enable, dut.u_line_buffer.u_line_hi.address,
    dut.u_line_buffer.u_line_hi.write_data};

  // Key IDs in use
  // Key ID 29 has its round-key words near the top of each macro, so a reset that stops short of the full clear
  // leaves them behind.
  localparam bit [4:0] KEY_IDS [2] = '{5'd6, 5'd29};

  // Counters
  string target = "prediction";
  int resets_wanted = 32;
  int resets_done = 0;
  int prediction_landings = 0;
  int exit_landings = 0;
  int other_landings = 0;
  int phantom_selects = 0;
  int first_edge_writes = 0;
  int first_edge_responses = 0;
  int first_edge_delay = -1;
  int memory_edge_delay = -1;
  int buffer_writes_checked = 0;
  int arrivals_checked = 0;
  int first_arrival = -1;
  int buffer_words_checked = 0;
  int clear_cycles_checked = 0;
  int reset_ends_checked = 0;
  string failures [$];

  function automatic void fail(string message);
    if (failures.size() < 10) $display("probe: ERROR [%0d] %s", bench.cycle, message);
    failures.push_back(message);
  endfunction

  // Sample the ports at each rising edge and drive the next cycle
  bit mesh_ready_seen = 1'b0;
  bit memory_ready_seen = 1'b0;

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

    // Count transfers at the first edge that can take one after a reset
    // Edge k after a reset is bench cycle reset_end + k - 1, and the bench counts this edge only in its step below.
    if (sample.rst_n && bench.resets > 1 && !mesh_ready_seen && sample.mesh_req_ready) begin
      mesh_ready_seen = 1'b1;
      first_edge_delay = int'(bench.cycle + 2 - bench.reset_end);
      if (sample.mesh_req_valid && mesh_req_op == 2'd1) first_edge_writes++;
    end
    if (sample.rst_n && bench.resets > 1 && !memory_ready_seen && sample.mem_rsp_ready) begin
      memory_ready_seen = 1'b1;
      memory_edge_delay = int'(bench.cycle + 2 - bench.reset_end);
      if (sample.mem_rsp_valid) first_edge_responses++;
    end
    if (!sample.rst_n) begin
      mesh_ready_seen = 1'b0;
      memory_ready_seen = 1'b0;
    end

    bench.edge_step(sample);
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

    // Drive junk on the response payload while none is offered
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

  // Bad-input switches, which only make a run fail
  bit hold_select = 1'b0;
  int reset_cycles = RESET_CLEAR_CYCLES;
  bit holding = 1'b0;
  int held_writes = 0;

  initial begin
    if ($test$plusargs("probe_short_reset")) begin
      reset_cycles = 40;
      $display("probe: every reset after power-up is %0d cycles long", reset_cycles);
    end
    if ($test$plusargs("probe_hold_high_select")) begin
      $display("probe: the upper write select is held at 1 from each reset until two lines have been written after it");
      hold_select = 1'b1;
    end
    if ($test$plusargs("probe_exit_over_clear")) begin
      $display("probe: the upper write data takes the exit ahead of the clear");
      force dut.u_line_buffer.high_write_data = dut.u_line_buffer.high_exit_select[0] ? dut.u_line_buffer.exit_data[511:256]
        : dut.u_line_buffer.clear_valid ? 256'd0
        : dut.u_line_buffer.mesh_valid ? dut.u_line_buffer.mesh_data[511:256]
        : dut.u_line_buffer.arrival_data[511:256];
    end
  end

  // Copy of both line buffer halves, kept from their write ports
  logic [255:0] low_words [64];
  logic [255:0] high_words [64];

  always @(posedge clk) begin
    if (low_port.enable && low_port.write) low_words[low_port.address] <= low_port.write_data;
    if (high_port.enable && high_port.write) high_words[high_port.address] <= high_port.write_data;
  end

  // Check the line buffer's write port in every cycle
  bit registered_reset_low_d1 = 1'b0;

  always @(negedge clk) begin
    if (bench.cycle > 2) begin

      // Compare a mesh write with what reaches both macros
      if (mesh_write && !registered_reset_low) begin
        buffer_writes_checked++;
        if (!(low_port.enable && low_port.write && low_port.address == mesh_address && low_port.write_data === mesh_data[255:0])) begin
          fail($sformatf("mesh write of word %0d does not reach the lower half", mesh_address));
        end
        if (!(high_port.enable && high_port.write && high_port.address == mesh_address && high_port.write_data === mesh_data[511:256])) begin
          fail($sformatf("mesh write of word %0d writes %h to the upper half for %h", mesh_address, high_port.write_data[63:0], mesh_data[319:256]));
        end
        if (holding) begin
          held_writes++;
          if (held_writes == 2) begin
            holding = 1'b0;
            release dut.u_line_buffer.exit_last_next;
          end
        end
      end

      // Compare a ciphertext arrival with what reaches both macros
      if (arrival_write && !registered_reset_low) begin
        int since_reset;
        since_reset = int'(bench.cycle - bench.reset_end);
        arrivals_checked++;
        if (bench.resets > 1 && (first_arrival < 0 || since_reset < first_arrival)) first_arrival = since_reset;
        if (!(low_port.enable && low_port.write && low_port.address == arrival_address && low_port.write_data === arrival_data[255:0])) begin
          fail($sformatf("arrival of word %0d does not reach the lower half", arrival_address));
        end
        if (!(high_port.enable && high_port.write && high_port.address == arrival_address && high_port.write_data === arrival_data[511:256])) begin
          fail($sformatf("arrival of word %0d writes %h to the upper half for %h", arrival_address, high_port.write_data[63:0], arrival_data[319:256]));
        end
      end

      // Name an exit only in its own cycle, or under the clear
      // A reset that starts in the cycle that predicts a block 3 clears the end rank behind it, so the select then
      // names an exit that never comes. The clear must own the port in that cycle.
      if (high_select !== {4{leaving}}) begin
        phantom_selects++;
        if (!clear_valid) fail($sformatf("upper write select %b with block 3 leaving %b and no clear on the port", high_select, leaving));
      end
      if (clear_valid) begin
        clear_cycles_checked++;
        if (high_write_data !== '0) fail($sformatf("clear of word %0d writes %h to the upper half", dut.clear_address, high_write_data[63:0]));
      end

      // Record where each reset lands
      if (registered_reset_low && !registered_reset_low_d1) begin
        string cycle_name;
        cycle_name = "other";
        if (predicted) begin
          prediction_landings++;
          cycle_name = "prediction";
        end
        if (leaving) begin
          exit_landings++;
          cycle_name = "exit";
        end
        if (!predicted && !leaving) other_landings++;
        if (bench.resets > 1) bench.note($sformatf("reset %0d lands in the %s cycle of a block 3", bench.resets - 1, cycle_name));
      end

      // Find every line buffer word zero as the reset ends
      if (!registered_reset_low && registered_reset_low_d1) begin
        int dirty;
        dirty = 0;
        for (int w = 0; w < 64; w++) begin
          if (low_words[w] !== '0) dirty++;
          if (high_words[w] !== '0) dirty++;
        end
        reset_ends_checked++;
        buffer_words_checked += 128;
        if (dirty != 0) fail($sformatf("%0d line buffer half-words not zero as the reset ends", dirty));
      end
    end
    registered_reset_low_d1 = registered_reset_low;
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
        bench.fail($sformatf("traffic did not finish within %0d cycles: %0d queued, %0d waiting", limit, bench.send_queue.size(), bench.waiting.size()));
        bench.describe_waiting();
        bench.end_run();
      end
    end
  endtask

  task automatic wait_accepted(int limit);
    longint start = bench.cycle;
    while (bench.send_queue.size() != 0 || bench.presenting) begin
      @(negedge clk);
      if (bench.cycle - start > limit) begin
        bench.fail($sformatf("requests not accepted within %0d cycles", limit));
        bench.end_run();
      end
    end
  endtask

  // Wait at a falling edge for a block 3 in stage 3's end rank or in stage 4's first rank
  task automatic wait_block3(bit at_prediction, int skip, int limit, output bit found);
    longint start = bench.cycle;
    int seen = 0;
    found = 1'b0;
    while (!found && bench.cycle - start < limit) begin
      @(negedge clk);
      if (at_prediction ? stage3_block3 : predicted) begin
        if (seen == skip) found = 1'b1;
        seen++;
      end
    end
  endtask

  // Reset at one block 3, then traffic from the first edge that takes it
  task automatic reset_round(int round, material_t keys [2]);
    bit found;
    bit [39:0] unloaded_line = bench.random_address();
    bit [39:0] zero_key_line = bench.random_address();
    bit [4:0] zero_key = KEY_IDS[bench.random_range(0, 1)];
    bit [4:0] unloaded_key = 5'(bench.random_range(0, 31));
    int skip = bench.random_range(0, 3);

    // Fill the engine with reads and writes
    bench.send_random_traffic(48, 50, 50);
    wait_accepted(4000);
    wait_block3(target == "prediction", skip, 3000, found);
    if (!found) begin
      bench.note($sformatf("round %0d: no block 3 in the ring, no reset", round));
      wait_quiet(6000);
      return;
    end

    // Start the reset with memory holding its answers
    // The held answers are offered as the reset ends, so the first edge that takes a transfer also meets a stale
    // memory response.
    rst_n = 1'b0;
    bench.mem_hold = 1'b1;
    if (hold_select) begin
      force dut.u_line_buffer.exit_last_next = 1'b1;
      holding = 1'b1;
      held_writes = 0;
    end
    resets_done++;
    wait_cycles(reset_cycles - 4);

    // Offer a write and the old answers for the first edge after reset
    if (unloaded_key inside {KEY_IDS}) unloaded_key++;
    bench.send_write(unloaded_line, unloaded_key, bench.random_line());
    bench.mem_hold = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;

    // Use a committed zero key, then load the keys again
    // The read of a line written before the reset goes to memory at once and fails its tag, but its ciphertext
    // is the first to arrive after the reset.
    bench.mem_latency_min = 1;
    bench.mem_latency_max = 3;
    bench.send_commit(zero_key);
    if (bench.written_lines.size() > 0) bench.send_read(bench.written_lines[bench.random_range(0, bench.written_lines.size() - 1)], zero_key);
    bench.send_write(zero_key_line, zero_key, bench.random_line());
    bench.send_read(zero_key_line, zero_key);
    wait_quiet(4000);
    bench.mem_latency_min = 5;
    bench.mem_latency_max = 40;
    bench.load_key(KEY_IDS[0], keys[0]);
    bench.load_key(KEY_IDS[1], keys[1]);
    bench.send_random_traffic(16, 50, 50);
    wait_quiet(6000);
    bench.note($sformatf("round %0d done (%0d responses checked, %0d memory writes, %0d memory reads, %0d old responses dropped)",
      round, bench.responses_checked, bench.memory_writes_checked, bench.memory_reads_checked, bench.unmatched_replies));
  endtask

  // Run
  initial begin
    int seed;
    material_t keys [2];
    bench.test_name = "reset_block3";
    bench.forget_keys();
    for (int i = 0; i < 256; i++) bench.id_use[i] = 0;
    void'($value$plusargs("target=%s", target));
    void'($value$plusargs("resets=%d", resets_wanted));
    if ($value$plusargs("seed=%d", seed)) bench.rng_state = bench.mix64(64'(seed) + 64'h9e3779b97f4a7c15);
    if (target != "prediction" && target != "exit") begin
      $display("BENCH FAIL: unknown target %s", target);
      $finish;
    end
    bench.cycle_limit = 4000 + resets_wanted * 6000;
    bench.check_model();

    // Power-up reset and keys
    rst_n = 1'b0;
    wait_cycles(RESET_CLEAR_CYCLES + 20);
    rst_n = 1'b1;
    bench.note($sformatf("%0d resets of %0d cycles in the %s cycle of a block 3", resets_wanted, reset_cycles, target));
    wait_cycles(2);
    bench.mem_latency_min = 5;
    bench.mem_latency_max = 40;
    bench.mem_out_of_order = 1'b1;
    keys[0] = bench.random_material();
    keys[1] = bench.random_material();
    bench.load_key(KEY_IDS[0], keys[0]);
    bench.load_key(KEY_IDS[1], keys[1]);
    wait_quiet(4000);

    for (int round = 0; round < resets_wanted; round++) reset_round(round, keys);
    wait_quiet(6000);
    wait_cycles(100);
    bench.end_run();
  end

  // Report at the end of the run
  final begin
    $display("probe: %0d resets in the %s cycle wanted, %0d asserted", resets_wanted, target, resets_done);
    $display("probe: %0d resets landed in the prediction cycle, %0d in the exit cycle, %0d elsewhere", prediction_landings, exit_landings, other_landings);
    $display("probe: upper write select named an exit that did not come in %0d cycles, %0d clear cycles checked", phantom_selects, clear_cycles_checked);
    $display("probe: mesh_req_ready first high at edge %0d after reset, with a write on %0d of those edges",
      first_edge_delay, first_edge_writes);
    $display("probe: mem_rsp_ready first high at edge %0d after reset, with an old memory response on %0d of those edges",
      memory_edge_delay, first_edge_responses);
    $display("probe: %0d mesh writes and %0d arrivals compared at the line buffer ports, the earliest arrival %0d cycles after a reset",
      buffer_writes_checked, arrivals_checked, first_arrival);
    $display("probe: %0d half-words checked for zero at %0d reset ends", buffer_words_checked, reset_ends_checked);
    if ((target == "prediction" ? prediction_landings : exit_landings) == 0) fail($sformatf("no reset landed in the %s cycle", target));
    else if ((target == "prediction" ? prediction_landings : exit_landings) < resets_done) fail($sformatf("only some resets landed in the %s cycle", target));
    if (resets_done < resets_wanted) fail($sformatf("only %0d of %0d resets found a block 3 to land on", resets_done, resets_wanted));
    if (target == "prediction" && phantom_selects == 0) fail("no cycle had the select naming an exit that did not come");
    if (first_edge_writes == 0) fail("no write was taken at the first edge after a reset");
    if (first_edge_responses == 0) fail("no memory response was taken at the first edge after a reset");
    if (first_arrival < 0) fail("no ciphertext arrived after a reset");
    if (failures.size() == 0) $display("PROBE PASS");
    else $display("PROBE FAIL: %0d errors", failures.size());
  end

endmodule
