// Kintampo-MEE testbench models
package mee_bench_pkg;
  import mee_reference_pkg::*;

  typedef bit [3:0][10:0][127:0] rounds_t;

  typedef struct packed {
    rounds_t rounds;
    powers_t powers;
  } material_t;

  typedef struct {
    bit [1:0] op;
    bit [39:0] address;
    bit [4:0] key;
    line_t data;
    bit fixed_id;
    bit [7:0] id;
  } stimulus_t;

  typedef struct {
    int seq;
    bit [1:0] op;
    bit [7:0] id;
    bit [39:0] address;
    bit [4:0] key;
    bit holds_line;
    bit sent;
    bit memory_answered;
    longint accept_cycle;
    longint sent_cycle;
    longint memory_answer_cycle;
    bit [1:0] rsp_op;
    bit rsp_poison;
    line_t rsp_data;
    line_t mem_data;
    bit [31:0] mem_tag;
  } request_t;

  typedef struct {
    int seq;
    bit [6:0] id;
    line_t data;
    bit [31:0] tag;
    longint due;
    int epoch;
  } reply_t;

  localparam int RESET_CLEAR_CYCLES = 260;
  localparam int WRITE_AGE_LIMIT = 160;
  localparam int WRITE_BOUND = 400;
  localparam int READ_RELEASE_LIMIT = 40;
  localparam int READ_RELEASE_LATENCY = 13;
  localparam int STALL_LIMIT = 6000;
  localparam int STALL_FREE_LOW = 24;
  localparam real LINE_INTERVAL_LIMIT = 12.0;
  localparam real LINE_INTERVAL_WINDOW = 0.15;
  localparam int WINDOW_PARTIAL_LINES = 4;
  localparam int OFFER_WAIT_LIMIT = 1500;
  localparam int ANSWER_LIMIT = 2000;
  localparam int STALLED_OFFER_WAIT_LIMIT = 200;
  localparam int READ_ANSWER_LIMIT = 400;
  localparam int MEM_RSP_WAIT_LIMIT = 400;
  localparam int TWEAK_RACE_ANSWER_LIMIT = 80;
  localparam int ERROR_LIMIT = 12;
  localparam int RING_PASS_CYCLES = 22;

  // Earliest arrival at memory of a write held back until its promotion
  // Its tweak, its data and its tag each pass the ring once, and each pass needs the one before it.
  localparam int WRITE_PROMOTED_EARLIEST = WRITE_AGE_LIMIT + 3 * RING_PASS_CYCLES;

  // Known-answer keys and lines
  localparam block_t KAT_DATA_KEY = 128'h27182818284590452353602874713526;
  localparam block_t KAT_TWEAK_KEY = 128'h31415926535897932384626433832795;
  localparam block_t KAT_MAC_KEY = 128'h000102030405060708090a0b0c0d0e0f;
  localparam word_t KAT_HASH_KEY = 64'h9e3779b97f4a7c15;
  localparam bit [39:0] KAT_ADDRESS_C = 40'hc384210f5a;

  typedef struct {
    bit rst_n;
    bit mesh_req_valid;
    bit mesh_req_ready;
    bit mesh_rsp_valid;
    bit mesh_rsp_ready;
    bit [1:0] mesh_rsp_op;
    bit [7:0] mesh_rsp_id;
    bit mesh_rsp_poison;
    line_t mesh_rsp_data;
    bit mem_req_valid;
    bit mem_req_ready;
    bit mem_req_write;
    bit [6:0] mem_req_id;
    bit [39:0] mem_req_addr;
    bit [4:0] mem_req_key;
    line_t mem_req_data;
    bit [31:0] mem_req_tag;
    bit mem_rsp_valid;
    bit mem_rsp_ready;
  } port_sample_t;

  class mee_bench;

    port_sample_t port;
    // Run state
    string test_name = "";
    int errors = 0;
    bit finished = 1'b0;
    longint cycle = 0;
    longint cycle_limit = 60000;
    bit [63:0] rng_state = 64'h2545f4914f6cdd1d;

    // Reset history
    bit reset_low_d1 = 1'b0;
    bit reset_low_d2 = 1'b0;
    bit reset_seen = 1'b0;
    bit checking = 1'b0;
    longint reset_start = -1000000;
    longint reset_end = -1000000;
    int epoch = 0;
    int resets = 0;
    bit generation_known [int];
    bit generation_of [int];
    bit current_generation = 1'b0;

    // Model of the engine's key memories
    rounds_t stored_rounds [32];
    powers_t stored_powers [32];
    bit stored_loaded [32];
    material_t material_of [32];
    int loaded_keys [$];

    // Line contents as seen in acceptance order, and as held by the memory model
    bit [543:0] logical [bit [39:0]];
    bit [543:0] store [bit [39:0]];
    bit [543:0] store_before [bit [39:0]];
    bit [4:0] written_key [bit [39:0]];
    bit [39:0] written_lines [$];

    // Requests
    request_t requests [int];
    int waiting [$];
    int unsent [$];
    bit open_lines [int];
    int next_seq = 0;
    bit config_waiting = 1'b0;
    int config_seq = 0;
    int id_use [256];
    int next_id = 0;

    // Mesh requester
    stimulus_t send_queue [$];
    stimulus_t presented;
    bit presenting = 1'b0;
    bit request_taken = 1'b0;
    int request_gap_pct = 0;
    int rsp_ready_pct = 100;

    // Memory controller model
    reply_t replies [$];
    reply_t reply_now;
    bit replying = 1'b0;
    reply_t recent_replies [$];
    int mem_ready_pct = 100;
    int mem_latency_min = 20;
    int mem_latency_max = 20;
    bit mem_out_of_order = 1'b0;
    bit mem_hold = 1'b0;
    bit mem_coupled = 1'b0;
    int mem_return_depth = 8;
    int mem_rsp_gap_pct = 0;
    int mem_ready_period = 0;
    int mem_ready_low = 0;
    int wrong_generation_armed = 0;

    // Counters
    int responses_checked = 0;
    int lines_completed = 0;
    int memory_writes_checked = 0;
    int memory_reads_checked = 0;
    int memory_replies = 0;
    int unmatched_replies = 0;
    int lost_requests = 0;
    int lost_lines = 0;
    int configs_waited = 0;
    int max_open_lines = 0;
    int coupled_stop_cycles = 0;
    int writes_with_reads_out = 0;
    int second_edge_transfers = 0;
    int stall_cycles = 0;
    longint last_write_cycles = 0;
    longint quiet_cycles = 0;
    longint completion_cycles [$];
    int release_cycles [$];
    int answered_lines [$];
    int release_of [int];

    // Progress bounds
    int answer_bound = ANSWER_LIMIT;
    longint rsp_stall_end = 0;
    int longest_answer = 0;
    bit answer_late [int];
    int offer_wait = 0;
    int longest_offer_wait = 0;

    // Waits held to the bounds that need mem_req_ready high
    bit offer_open = 1'b0;
    longint offer_start = 0;
    bit offer_late = 1'b0;
    longint mem_ready_low_cycle = -1;
    longint answer_ready_low_cycle = -1;
    int ready_offers = 0;
    int longest_ready_offer_wait = 0;
    int ready_reads = 0;
    int longest_ready_answer = 0;
    bit ready_answer_late [int];

    // Writes held to the write bound, with their wait for memory once sent
    bit watch_writes = 1'b0;
    longint watched_write_wait [int];

    // Previous-cycle link values for the stability checks
    bit rsp_valid_d1 = 1'b0;
    bit rsp_fire_d1 = 1'b0;
    bit [522:0] rsp_payload_d1 = '0;
    bit memreq_valid_d1 = 1'b0;
    bit memreq_fire_d1 = 1'b0;
    bit [596:0] memreq_payload_d1 = '0;

    // Random numbers
    function bit [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int pct);
      return int'(random32() % 100) < pct;
    endfunction

    function block_t random_block();
      return {random32(), random32(), random32(), random32()};
    endfunction

    function line_t random_line();
      return {random_block(), random_block(), random_block(), random_block()};
    endfunction

    function bit [39:0] random_address();
      return {random32()[7:0], random32()};
    endfunction

    function bit [63:0] mix64(bit [63:0] z);
      z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
      z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
      return z ^ (z >> 31);
    endfunction

    // Lines and addresses
    function bit [15:0] fold(bit [39:0] a);
      return a[15:0] ^ a[31:16] ^ {8'h00, a[39:32]};
    endfunction

    function line_t pattern_line(bit [7:0] first);
      line_t line;
      for (int k = 0; k < 64; k++) line[8*k +: 8] = first + 8'(k);
      return line;
    endfunction

    function line_t line_from_listing(block_t b0, block_t b1, block_t b2, block_t b3);
      return {from_listing(b3), from_listing(b2), from_listing(b1), from_listing(b0)};
    endfunction

    // Unwritten lines hold fixed noise, so their tags do not match
    function bit [543:0] unwritten_content(bit [39:0] address);
      bit [543:0] content;
      bit [63:0] z = {24'h6b8b45, address};
      for (int i = 0; i < 17; i++) begin
        z = mix64(z + 64'h9e3779b97f4a7c15);
        content[32*i +: 32] = z[31:0];
      end
      return content;
    endfunction

    function bit [543:0] logical_content(bit [39:0] address);
      return logical.exists(address) ? logical[address] : unwritten_content(address);
    endfunction

    function bit [543:0] stored_content(bit [39:0] address);
      return store.exists(address) ? store[address] : unwritten_content(address);
    endfunction

    // Key material
    function material_t make_material(block_t data_key, block_t tweak_key, block_t mac_key, word_t h);
      material_t m;
      m.rounds[KIND_DATA_ENC] = expand_key(data_key);
      m.rounds[KIND_DATA_DEC] = inverse_schedule(m.rounds[KIND_DATA_ENC]);
      m.rounds[KIND_TWEAK] = expand_key(tweak_key);
      m.rounds[KIND_MAC] = expand_key(mac_key);
      m.powers = hash_powers(h);
      return m;
    endfunction

    function material_t random_material();
      return make_material(random_block(), random_block(), random_block(), {random32(), random32()});
    endfunction

    // Reporting
    function void note(string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    function void end_run();
      if (finished) return;
      finished = 1'b1;
      note($sformatf("%0d responses checked, %0d lines completed, %0d memory writes and %0d memory reads checked, %0d memory replies, %0d requests lost in reset",
                     responses_checked, lines_completed, memory_writes_checked, memory_reads_checked, memory_replies, lost_requests));
      note($sformatf("longest wait of an offered memory response %0d cycles, longest read answer %0d cycles after its memory response", longest_offer_wait, longest_answer));
      note($sformatf("with mem_req_ready high throughout, %0d offered memory responses waited at most %0d cycles (limit %0d)",
                     ready_offers, longest_ready_offer_wait, MEM_RSP_WAIT_LIMIT));
      note($sformatf("with mem_req_ready and mesh_rsp_ready high throughout, %0d reads were answered at most %0d cycles after their memory responses (limit %0d)",
                     ready_reads, longest_ready_answer, READ_ANSWER_LIMIT));
      if (errors == 0 && waiting.size() == 0 && send_queue.size() == 0 && !presenting) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors, %0d requests unanswered", errors, waiting.size());
      end
      $finish;
    endfunction

    function void fail(string message);
      if (finished) return;
      errors++;
      $display("[%0d] %s: ERROR %s", cycle, test_name, message);
      if (errors >= ERROR_LIMIT) end_run();
    endfunction

    function string block_differences(line_t got, line_t expected);
      string text = "";
      for (int j = 0; j < 4; j++) begin
        if (got[128*j +: 128] != expected[128*j +: 128]) begin
          text = {text, $sformatf(" block %0d got %032x expected %032x;", j, got[128*j +: 128], expected[128*j +: 128])};
        end
      end
      return text;
    endfunction

    // Expected outcomes
    function void expect_read(bit [4:0] key, bit [39:0] address, bit [543:0] content, output bit poison, output line_t data);
      line_t ciphertext = content[511:0];
      bit [31:0] tag = line_tag(stored_rounds[key][KIND_MAC], stored_powers[key], key, address, ciphertext);
      if (tag == content[543:512]) begin
        poison = 1'b0;
        data = xts_decrypt(stored_rounds[key][KIND_DATA_DEC], stored_rounds[key][KIND_TWEAK], address, ciphertext);
      end else begin
        poison = 1'b1;
        data = '0;
      end
    endfunction

    function bit apply_config(bit [4:0] key, bit [39:0] address, line_t payload);
      int kind = int'(address[3:2]);
      int group = int'(address[5:4]);
      case (address[1:0])
        2'd0: begin
          if (group == 3) return 1'b1;
          for (int w = 0; w < 4; w++) begin
            if (4*group + w <= 10) stored_rounds[key][kind][4*group+w] = payload[128*w +: 128];
          end
          stored_loaded[key] = 1'b0;
        end
        2'd1: begin
          for (int p = 0; p < 8; p++) stored_powers[key][p] = payload[64*p +: 64];
          stored_loaded[key] = 1'b0;
        end
        2'd2: stored_loaded[key] = 1'b1;
        default: stored_loaded[key] = 1'b0;
      endcase
      return 1'b0;
    endfunction

    function void forget_keys();
      for (int k = 0; k < 32; k++) begin
        stored_rounds[k] = '0;
        stored_powers[k] = '0;
        stored_loaded[k] = 1'b0;
      end
    endfunction

    function int unsent_writes();
      int count = 0;
      foreach (unsent[i]) if (requests[unsent[i]].op == 2'd1) count++;
      return count;
    endfunction

    function int send_queue_writes();
      int count = int'(presenting && presented.op == 2'd1);
      foreach (send_queue[i]) if (send_queue[i].op == 2'd1) count++;
      return count;
    endfunction

    // A write qualifies for the write bound when no older write and no older request of its fold is unsent
    function bit write_path_clear(bit [39:0] address);
      foreach (unsent[i]) if (requests[unsent[i]].op == 2'd1 || fold(requests[unsent[i]].address) == fold(address)) return 1'b0;
      return 1'b1;
    endfunction

    // Mesh request accepted
    function void take_request(bit first_low);
      stimulus_t s = presented;
      request_t r;
      request_taken = 1'b1;
      if (first_low) begin
        lost_requests++;
        id_use[s.id]--;
        note($sformatf("request id %02x op %0d taken at the first edge of reset is lost", s.id, s.op));
        return;
      end
      if (config_waiting) fail($sformatf("request id %02x accepted while configuration packet seq %0d waits", s.id, config_seq));
      r.seq = next_seq++;
      r.op = s.op;
      r.id = s.id;
      r.address = s.address;
      r.key = s.key;
      r.holds_line = 1'b0;
      r.sent = 1'b0;
      r.memory_answered = 1'b0;
      r.accept_cycle = cycle;
      r.sent_cycle = 0;
      r.memory_answer_cycle = 0;
      r.rsp_op = s.op;
      r.rsp_poison = 1'b0;
      r.rsp_data = '0;
      r.mem_data = '0;
      r.mem_tag = '0;
      case (s.op)
        2'd0: begin
          if (stored_loaded[s.key]) begin
            r.holds_line = 1'b1;
            expect_read(s.key, s.address, logical_content(s.address), r.rsp_poison, r.rsp_data);
          end else begin
            r.rsp_poison = 1'b1;
          end
        end
        2'd1: begin
          if (stored_loaded[s.key]) begin
            r.holds_line = 1'b1;
            r.mem_data = xts_encrypt(stored_rounds[s.key][KIND_DATA_ENC], stored_rounds[s.key][KIND_TWEAK], s.address, s.data);
            r.mem_tag = line_tag(stored_rounds[s.key][KIND_MAC], stored_powers[s.key], s.key, s.address, r.mem_data);
            logical[s.address] = {r.mem_tag, r.mem_data};
          end else begin
            r.rsp_poison = 1'b1;
          end
        end
        2'd2: begin
          if (open_lines.num() > 0) configs_waited++;
          r.rsp_poison = apply_config(s.key, s.address, s.data);
          config_waiting = 1'b1;
          config_seq = r.seq;
        end
        default: r.rsp_poison = 1'b1;
      endcase
      if (watch_writes && r.op == 2'd1 && r.holds_line && write_path_clear(r.address)) watched_write_wait[r.seq] = -1;
      requests[r.seq] = r;
      waiting.push_back(r.seq);
      if (r.holds_line) begin
        unsent.push_back(r.seq);
        open_lines[r.seq] = 1'b1;
        if (open_lines.num() > max_open_lines) max_open_lines = open_lines.num();
        if (open_lines.num() > 66) fail($sformatf("request accepted with %0d lines in flight", open_lines.num()));
      end
    endfunction

    // List the oldest requests still waiting for a response
    function void describe_waiting();
      for (int i = 0; i < waiting.size() && i < 4; i++) begin
        request_t r = requests[waiting[i]];
        note($sformatf("waiting: seq %0d op %0d id %02x address %010x key %0d accepted at %0d, at memory %0d (cycle %0d), memory answered %0d (cycle %0d)",
                       r.seq, r.op, r.id, r.address, r.key, r.accept_cycle, r.sent, r.sent_cycle, r.memory_answered, r.memory_answer_cycle));
      end
    endfunction

    // Exchange what memory has done for two reads of one line
    function void swap_memory_state(int a, int b);
      request_t first = requests[a];
      requests[a].sent = requests[b].sent;
      requests[a].sent_cycle = requests[b].sent_cycle;
      requests[a].memory_answered = requests[b].memory_answered;
      requests[a].memory_answer_cycle = requests[b].memory_answer_cycle;
      requests[b].sent = first.sent;
      requests[b].sent_cycle = first.sent_cycle;
      requests[b].memory_answered = first.memory_answered;
      requests[b].memory_answer_cycle = first.memory_answer_cycle;
      foreach (unsent[i]) begin
        if (unsent[i] == a) unsent[i] = b;
        else if (unsent[i] == b) unsent[i] = a;
      end
      foreach (replies[i]) begin
        if (replies[i].seq == a) replies[i].seq = b;
        else if (replies[i].seq == b) replies[i].seq = a;
      end
      if (reply_now.seq == a) reply_now.seq = b;
      else if (reply_now.seq == b) reply_now.seq = a;
    endfunction

    // Mesh response transferred
    function void take_response();
      int found = -1;
      int candidate = -1;
      int seq;
      request_t r;
      // Match by id and content, preferring among repeated ids a request that is ready to be answered
      foreach (waiting[i]) begin
        r = requests[waiting[i]];
        if (r.id != port.mesh_rsp_id) continue;
        if (candidate < 0) candidate = i;
        if (r.rsp_op == port.mesh_rsp_op && r.rsp_poison == port.mesh_rsp_poison && r.rsp_data == port.mesh_rsp_data) begin
          if (found < 0) found = i;
          if (!r.holds_line || (r.op == 2'd0 && r.memory_answered) || (r.op == 2'd1 && r.sent)) begin
            found = i;
            break;
          end
        end
      end
      if (found < 0) begin
        if (candidate < 0) begin
          fail($sformatf("response id %02x op %0d poison %0d matches no waiting request", port.mesh_rsp_id, port.mesh_rsp_op, port.mesh_rsp_poison));
        end else begin
          r = requests[waiting[candidate]];
          fail($sformatf("response id %02x op %0d poison %0d, expected op %0d poison %0d (seq %0d op %0d address %010x key %0d)%s",
                         port.mesh_rsp_id, port.mesh_rsp_op, port.mesh_rsp_poison, r.rsp_op, r.rsp_poison, r.seq, r.op, r.address, r.key,
                         block_differences(port.mesh_rsp_data, r.rsp_data)));
          waiting.delete(candidate);
          id_use[r.id]--;
          if (r.holds_line && r.op == 2'd0) open_lines.delete(r.seq);
        end
        return;
      end
      seq = waiting[found];
      r = requests[seq];
      waiting.delete(found);
      id_use[r.id]--;

      // Reads of one line between the same writes may pass each other at memory
      if (r.op == 2'd0 && r.holds_line && !r.memory_answered) begin
        foreach (waiting[j]) begin
          request_t other = requests[waiting[j]];
          if (other.op == 2'd0 && other.holds_line && other.memory_answered && other.address == r.address && other.key == r.key
              && other.rsp_poison == r.rsp_poison && other.rsp_data == r.rsp_data) begin
            swap_memory_state(seq, waiting[j]);
            r = requests[seq];
            break;
          end
        end
      end

      responses_checked++;
      stall_cycles = 0;
      if (r.holds_line) begin
        lines_completed++;
        completion_cycles.push_back(cycle);
        answered_lines.push_back(seq);
        if (r.op == 2'd1 && !r.sent) fail($sformatf("write seq %0d address %010x answered before its memory request", seq, r.address));
        if (r.op == 2'd0) begin
          if (!r.sent) fail($sformatf("read seq %0d address %010x answered without a memory read", seq, r.address));
          else if (!r.memory_answered) fail($sformatf("read seq %0d address %010x answered before its memory response", seq, r.address));
          else begin
            release_cycles.push_back(int'(cycle - r.memory_answer_cycle));
            release_of[seq] = int'(cycle - r.memory_answer_cycle);
            if (answer_ready_low_cycle <= r.memory_answer_cycle) begin
              ready_reads++;
              if (release_of[seq] > longest_ready_answer) longest_ready_answer = release_of[seq];
            end
          end
          open_lines.delete(seq);
        end
      end
      if (r.op == 2'd2) begin
        int oldest;
        if (open_lines.first(oldest) && oldest < seq) begin
          fail($sformatf("configuration seq %0d answered while line seq %0d (address %010x) is in flight", seq, oldest, requests[oldest].address));
        end
        if (seq == config_seq) config_waiting = 1'b0;
      end
      if (!(r.holds_line && r.op == 2'd1 && !r.sent)) requests.delete(seq);
    endfunction

    // Memory request transferred
    function void take_memory_request();
      int position = -1;
      bit passed_write = 1'b0;
      bit passed_read = 1'b0;
      bit [39:0] address = port.mem_req_addr;
      if (generation_known.exists(epoch)) begin
        if (generation_of[epoch] != port.mem_req_id[6]) fail($sformatf("generation bit of memory id %02x changed without a reset", port.mem_req_id));
      end else begin
        int last = -1;
        foreach (generation_known[e]) if (e < epoch) last = e;
        if (last >= 0 && (generation_of[last] ^ bit'((epoch - last) % 2)) != port.mem_req_id[6]) begin
          fail($sformatf("generation bit %0d after %0d resets does not follow %0d", port.mem_req_id[6], epoch - last, generation_of[last]));
        end
        generation_known[epoch] = 1'b1;
        generation_of[epoch] = port.mem_req_id[6];
      end
      current_generation = port.mem_req_id[6];

      if (port.mem_req_write) begin
        foreach (unsent[i]) begin
          request_t u = requests[unsent[i]];
          if (u.address != address) continue;
          if (u.op == 2'd0) passed_read = 1'b1;
          else begin
            position = i;
            break;
          end
        end
        store_before[address] = stored_content(address);
        store[address] = {port.mem_req_tag, port.mem_req_data};
        if (position < 0) begin
          fail($sformatf("memory write to %010x key %0d matches no accepted write", address, port.mem_req_key));
          return;
        end
        begin
          int seq = unsent[position];
          request_t u = requests[seq];
          if (passed_read) fail($sformatf("memory write seq %0d to %010x passed an older read of the line", seq, address));
          if (port.mem_req_key != u.key) fail($sformatf("memory write seq %0d to %010x has key %0d, expected %0d", seq, address, port.mem_req_key, u.key));
          if (port.mem_req_data != u.mem_data) fail($sformatf("memory write seq %0d to %010x ciphertext wrong:%s", seq, address, block_differences(port.mem_req_data, u.mem_data)));
          if (port.mem_req_tag != u.mem_tag) fail($sformatf("memory write seq %0d to %010x tag %08x, expected %08x", seq, address, port.mem_req_tag, u.mem_tag));
          requests[seq].sent = 1'b1;
          requests[seq].sent_cycle = cycle;
          unsent.delete(position);
          open_lines.delete(seq);
          memory_writes_checked++;
          last_write_cycles = cycle - u.accept_cycle;
          if (watched_write_wait.exists(seq)) watched_write_wait[seq] = last_write_cycles;
          if (replies.size() > 0 || replying) writes_with_reads_out++;
        end
      end else begin
        if (port.mem_req_data != '0 || port.mem_req_tag != '0) fail($sformatf("memory read of %010x carries nonzero data or tag", address));
        foreach (unsent[i]) begin
          request_t u = requests[unsent[i]];
          if (u.address != address) continue;
          if (u.op == 2'd1) passed_write = 1'b1;
          else if (u.key == port.mem_req_key) begin
            position = i;
            break;
          end
        end
        foreach (replies[j]) begin
          if (replies[j].seq >= 0 && replies[j].epoch == epoch && replies[j].id == port.mem_req_id) fail($sformatf("memory id %02x reused while a read with that id is at memory", port.mem_req_id));
        end
        if (replying && reply_now.seq >= 0 && reply_now.epoch == epoch && reply_now.id == port.mem_req_id) fail($sformatf("memory id %02x reused while its response is offered", port.mem_req_id));
        if (position < 0) begin
          fail($sformatf("memory read of %010x key %0d matches no accepted read", address, port.mem_req_key));
          schedule_reply(-1, address);
          return;
        end
        begin
          int seq = unsent[position];
          if (passed_write) fail($sformatf("memory read seq %0d of %010x passed an older write of the line", seq, address));
          requests[seq].sent = 1'b1;
          requests[seq].sent_cycle = cycle;
          unsent.delete(position);
          memory_reads_checked++;
          schedule_reply(seq, address);
        end
      end
    endfunction

    // Queue the memory response of a read, taking the line as it is now
    function void schedule_reply(int seq, bit [39:0] address);
      reply_t r;
      bit [543:0] content = stored_content(address);
      r.seq = seq;
      r.id = port.mem_req_id;
      r.data = content[511:0];
      r.tag = content[543:512];
      r.due = cycle + random_range(mem_latency_min, mem_latency_max);
      r.epoch = epoch;
      if (wrong_generation_armed > 0 && seq >= 0 && store_before.exists(address)) begin
        reply_t stale = r;
        bit [543:0] older = store_before[address];
        wrong_generation_armed--;
        stale.seq = -1;
        stale.id = {~port.mem_req_id[6], port.mem_req_id[5:0]};
        stale.data = older[511:0];
        stale.tag = older[543:512];
        stale.due = cycle + 1;
        replies.push_back(stale);
        r.due = r.due + 12;
      end
      replies.push_back(r);
    endfunction

    // Memory response transferred
    function void take_memory_response();
      reply_t r = reply_now;
      replying = 1'b0;
      memory_replies++;
      if (r.seq >= 0 && r.epoch == epoch && requests.exists(r.seq)) begin
        requests[r.seq].memory_answered = 1'b1;
        requests[r.seq].memory_answer_cycle = cycle;
        recent_replies.push_back(r);
        if (recent_replies.size() > 8) void'(recent_replies.pop_front());
      end else begin
        unmatched_replies++;
      end
    endfunction

    // Lines in flight at the second edge of reset get no response
    function void drop_lines();
      foreach (waiting[i]) begin
        id_use[requests[waiting[i]].id]--;
        requests.delete(waiting[i]);
        lost_lines++;
      end
      foreach (unsent[i]) requests.delete(unsent[i]);
      waiting.delete();
      unsent.delete();
      open_lines.delete();
      config_waiting = 1'b0;
      logical = store;
    endfunction

    // Port rules that hold in every cycle
    function void check_levels();
      longint since_reset = cycle - reset_start;
      if (reset_low_d1 && reset_low_d2) begin
        if (port.mesh_rsp_valid) fail("mesh_rsp_valid high after the second edge of reset");
        if (port.mem_req_valid) fail("mem_req_valid high after the second edge of reset");
      end
      if (reset_low_d1) begin
        if (port.mesh_req_ready) fail($sformatf("mesh_req_ready high %0d cycles into reset", since_reset));
        if (port.mem_rsp_ready) fail($sformatf("mem_rsp_ready high %0d cycles into reset", since_reset));
      end
      if (!reset_low_d1) begin
        if (rsp_valid_d1 && !rsp_fire_d1) begin
          if (!port.mesh_rsp_valid) fail("mesh_rsp_valid fell without a transfer");
          else if ({port.mesh_rsp_op, port.mesh_rsp_id, port.mesh_rsp_poison, port.mesh_rsp_data} != rsp_payload_d1) fail("mesh response changed while waiting for mesh_rsp_ready");
        end
        if (memreq_valid_d1 && !memreq_fire_d1) begin
          if (!port.mem_req_valid) fail("mem_req_valid fell without a transfer");
          else if ({port.mem_req_write, port.mem_req_id, port.mem_req_addr, port.mem_req_key, port.mem_req_data, port.mem_req_tag} != memreq_payload_d1) fail("memory request changed while waiting for mem_req_ready");
        end
      end
      if (quiet_cycles >= 50 && since_reset > RESET_CLEAR_CYCLES + 40 && cycle - reset_end > 50 && port.rst_n) begin
        if (!port.mesh_req_ready) fail("mesh_req_ready low with the engine idle");
        if (!port.mem_rsp_ready) fail("mem_rsp_ready low with the engine idle");
      end
    endfunction

    // Bound the wait of an offered memory response and of an answered read
    function void check_progress(bit memrsp_fire);
      if (port.rst_n && port.mem_rsp_valid && !memrsp_fire) offer_wait++;
      else offer_wait = 0;
      if (offer_wait > longest_offer_wait) longest_offer_wait = offer_wait;
      if (offer_wait == OFFER_WAIT_LIMIT + 1) fail($sformatf("memory response offered for %0d cycles without mem_rsp_ready", OFFER_WAIT_LIMIT));
      if (rsp_ready_pct < 100) rsp_stall_end = cycle;
      foreach (waiting[i]) begin
        request_t r = requests[waiting[i]];
        int age;
        if (r.op != 2'd0 || !r.memory_answered) continue;
        age = int'(cycle - ((r.memory_answer_cycle > rsp_stall_end) ? r.memory_answer_cycle : rsp_stall_end));
        if (age > longest_answer) longest_answer = age;
        if (age > answer_bound && !answer_late.exists(r.seq)) begin
          answer_late[r.seq] = 1'b1;
          fail($sformatf("read seq %0d of %010x not answered %0d cycles after its memory response", r.seq, r.address, answer_bound));
        end
      end
    endfunction

    // Hold memory responses and read answers to the bounds with mem_req_ready high
    // A wait counts only if the named readies were sampled high at every edge of it, from the first edge of the offer
    // (or the first edge after the memory response's transfer) up to the edge by which the bound wants the transfer.
    // A reset ends an offer's wait, and a read in flight at a reset is lost, so neither spans a reset.
    function void check_ready_bounds(bit memrsp_fire);
      // Offered memory response
      if (port.rst_n && port.mem_rsp_valid) begin
        if (!offer_open) begin
          offer_open = 1'b1;
          offer_start = cycle;
          offer_late = 1'b0;
        end
        if (mem_ready_low_cycle < offer_start) begin
          int waited = int'(cycle - offer_start) + int'(!memrsp_fire);
          if (waited > longest_ready_offer_wait) longest_ready_offer_wait = waited;
          if (memrsp_fire) ready_offers++;
          if (waited > MEM_RSP_WAIT_LIMIT && !offer_late) begin
            offer_late = 1'b1;
            fail($sformatf("memory response id %02x offered from cycle %0d not taken within %0d cycles with mem_req_ready high throughout",
                           reply_now.id, offer_start, MEM_RSP_WAIT_LIMIT));
          end
        end
        if (memrsp_fire) offer_open = 1'b0;
      end else begin
        offer_open = 1'b0;
      end

      // Read answer after its memory response
      foreach (waiting[i]) begin
        request_t r = requests[waiting[i]];
        int age;
        if (r.op != 2'd0 || !r.memory_answered || answer_ready_low_cycle > r.memory_answer_cycle) continue;
        age = int'(cycle - r.memory_answer_cycle);
        if (age >= READ_ANSWER_LIMIT && !ready_answer_late.exists(r.seq)) begin
          ready_answer_late[r.seq] = 1'b1;
          fail($sformatf("read seq %0d of %010x not answered within %0d cycles of its memory response at cycle %0d with mem_req_ready and mesh_rsp_ready high throughout",
                         r.seq, r.address, READ_ANSWER_LIMIT, r.memory_answer_cycle));
        end
      end
    endfunction

    // Check the ports at a rising edge and update the models
    function void edge_step(port_sample_t sample);
      bit reset_low;
      bit first_low;
      bit req_fire;
      bit rsp_fire;
      bit memreq_fire;
      bit memrsp_fire;
      port = sample;
      reset_low = !port.rst_n;
      first_low = reset_low && !reset_low_d1;
      req_fire = port.mesh_req_valid && port.mesh_req_ready;
      rsp_fire = port.mesh_rsp_valid && port.mesh_rsp_ready;
      memreq_fire = port.mem_req_valid && port.mem_req_ready;
      memrsp_fire = port.mem_rsp_valid && port.mem_rsp_ready;
      cycle++;

      // Note the last edge with each ready low
      if (!port.mem_req_ready) mem_ready_low_cycle = cycle;
      if (!port.mem_req_ready || !port.mesh_rsp_ready) answer_ready_low_cycle = cycle;

      if (checking) begin
        check_levels();
        if (req_fire) take_request(first_low);
        if (rsp_fire) begin
          if (cycle == reset_start + 1) second_edge_transfers++;
          take_response();
        end
        if (memreq_fire) begin
          if (cycle == reset_start + 1) second_edge_transfers++;
          take_memory_request();
        end
      end
      if (memrsp_fire) take_memory_response();
      if (checking) check_progress(memrsp_fire);
      if (checking) check_ready_bounds(memrsp_fire);

      // Reset bookkeeping
      if (first_low) begin
        reset_start = cycle;
        reset_seen = 1'b1;
        resets++;
        forget_keys();
      end
      if (reset_seen && cycle == reset_start + 1) drop_lines();
      if (!reset_low && reset_low_d1) begin
        epoch++;
        reset_end = cycle;
      end
      if (reset_seen && cycle >= reset_start + 2) checking = 1'b1;

      // Progress and watchdog
      if (waiting.size() == 0) begin
        quiet_cycles++;
        stall_cycles = 0;
      end else begin
        quiet_cycles = 0;
        if (port.rst_n) stall_cycles++;
      end
      if (stall_cycles > STALL_LIMIT) begin
        fail($sformatf("no response for %0d cycles with %0d requests waiting", STALL_LIMIT, waiting.size()));
        describe_waiting();
        end_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        end_run();
      end

      reset_low_d2 = reset_low_d1;
      reset_low_d1 = reset_low;
      rsp_valid_d1 = port.mesh_rsp_valid;
      rsp_fire_d1 = rsp_fire;
      rsp_payload_d1 = {port.mesh_rsp_op, port.mesh_rsp_id, port.mesh_rsp_poison, port.mesh_rsp_data};
      memreq_valid_d1 = port.mem_req_valid;
      memreq_fire_d1 = memreq_fire;
      memreq_payload_d1 = {port.mem_req_write, port.mem_req_id, port.mem_req_addr, port.mem_req_key, port.mem_req_data, port.mem_req_tag};
    endfunction

    function bit allocate_id(output bit [7:0] id);
      for (int n = 0; n < 256; n++) begin
        int candidate = (next_id + n) % 256;
        if (id_use[candidate] == 0) begin
          id = 8'(candidate);
          next_id = (candidate + 1) % 256;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Choose the next values of the bench's outputs
    bit next_rsp_ready = 1'b0;
    bit next_mem_ready = 1'b0;

    function void drive_step();
      if (request_taken) presenting = 1'b0;
      request_taken = 1'b0;
      if (!presenting && send_queue.size() > 0 && !chance(request_gap_pct)) begin
        stimulus_t s = send_queue[0];
        bit [7:0] id = s.id;
        if (s.fixed_id || allocate_id(id)) begin
          void'(send_queue.pop_front());
          s.id = id;
          id_use[id]++;
          presented = s;
          presenting = 1'b1;
        end
      end

      next_rsp_ready = chance(rsp_ready_pct);
      next_mem_ready = chance(mem_ready_pct);
      if (mem_ready_period > 0) next_mem_ready = (cycle % mem_ready_period) >= mem_ready_low;
      if (mem_coupled && (replies.size() + int'(replying)) >= mem_return_depth && !port.mem_rsp_ready) begin
        next_mem_ready = 1'b0;
        coupled_stop_cycles++;
      end

      if (!replying && !mem_hold && replies.size() > 0 && !chance(mem_rsp_gap_pct)) begin
        int due [$];
        foreach (replies[i]) begin
          if (replies[i].due <= cycle) due.push_back(i);
          if (!mem_out_of_order) break;
        end
        if (due.size() > 0) begin
          int pick = due[random_range(0, due.size() - 1)];
          reply_now = replies[pick];
          replies.delete(pick);
          replying = 1'b1;
        end
      end
    endfunction


    // Stimulus
    function void send(bit [1:0] op, bit [39:0] address, bit [4:0] key, line_t data);
      stimulus_t s;
      s.op = op;
      s.address = address;
      s.key = key;
      s.data = data;
      s.fixed_id = 1'b0;
      s.id = 8'd0;
      send_queue.push_back(s);
    endfunction

    function void send_read(bit [39:0] address, bit [4:0] key);
      send(2'd0, address, key, random_line());
    endfunction

    function void send_write(bit [39:0] address, bit [4:0] key, line_t data);
      send(2'd1, address, key, data);
      if (!written_key.exists(address)) written_lines.push_back(address);
      written_key[address] = key;
    endfunction

    function void send_config(bit [4:0] key, bit [5:0] command, line_t payload);
      send(2'd2, {random_address()[39:6], command}, key, payload);
    endfunction

    function void send_commit(bit [4:0] key);
      send_config(key, {random32()[3:0], 2'd2}, random_line());
    endfunction

    function void send_revoke(bit [4:0] key);
      send_config(key, {random32()[3:0], 2'd3}, random_line());
    endfunction

    function void send_hash_key(bit [4:0] key, powers_t powers);
      send_config(key, {random32()[3:0], 2'd1}, powers);
    endfunction

    // Send thirteen key packets and a commit
    // The unused word of group 2 carries noise.
    function void load_key(bit [4:0] key, material_t m);
      for (int kind = 0; kind < 4; kind++) begin
        for (int group = 0; group < 3; group++) begin
          line_t payload = random_line();
          for (int w = 0; w < 4; w++) begin
            if (4*group + w <= 10) payload[128*w +: 128] = m.rounds[kind][4*group+w];
          end
          send_config(key, {2'(group), 2'(kind), 2'd0}, payload);
        end
      end
      send_hash_key(key, m.powers);
      send_commit(key);
      material_of[key] = m;
      if (!(key inside {loaded_keys})) loaded_keys.push_back(int'(key));
    endfunction

    function void send_random_traffic(int count, int read_pct, int new_line_pct);
      for (int n = 0; n < count; n++) begin
        bit [4:0] key = 5'(loaded_keys[random_range(0, loaded_keys.size() - 1)]);
        if (written_lines.size() > 0 && chance(read_pct)) begin
          bit [39:0] address = written_lines[random_range(0, written_lines.size() - 1)];
          send_read(address, written_key[address]);
        end else if (written_lines.size() == 0 || chance(new_line_pct)) begin
          send_write(random_address(), key, random_line());
        end else begin
          bit [39:0] address = written_lines[random_range(0, written_lines.size() - 1)];
          send_write(address, written_key[address], random_line());
        end
      end
    endfunction

    function void corrupt_line(bit [39:0] address, int bit_index);
      bit [543:0] content = stored_content(address);
      content[bit_index] = ~content[bit_index];
      store[address] = content;
      logical[address] = content;
    endfunction

    function void expect_stored(bit [39:0] address, line_t ciphertext, bit [31:0] tag, string label);
      bit [543:0] content = stored_content(address);
      if (content[511:0] != ciphertext) fail($sformatf("%s: ciphertext at memory differs:%s", label, block_differences(content[511:0], ciphertext)));
      else if (content[543:512] != tag) fail($sformatf("%s: tag at memory %08x, expected %08x", label, content[543:512], tag));
      else note($sformatf("%s: ciphertext and tag %08x at memory match", label, tag));
    endfunction

    function int old_replies();
      int count = int'(replying && reply_now.epoch != epoch);
      foreach (replies[i]) if (replies[i].epoch != epoch) count++;
      return count;
    endfunction

    // Model known answers, checked before every run
    function void check_model();
      schedule_t fips_keys = expand_key(from_listing(128'h000102030405060708090a0b0c0d0e0f));
      schedule_t appendix_keys = expand_key(from_listing(128'h2b7e151628aed2a6abf7158809cf4f3c));
      block_t plain = from_listing(128'h00112233445566778899aabbccddeeff);
      block_t cipher = from_listing(128'h69c4e0d86a7b0430d8cdb78070b4c55a);
      material_t kat = make_material(from_listing(KAT_DATA_KEY), from_listing(KAT_TWEAK_KEY), from_listing(KAT_MAC_KEY), KAT_HASH_KEY);
      line_t vector4_plain = pattern_line(8'h00);
      line_t vector4_cipher = line_from_listing(128'h27a7479befa1d476489f308cd4cfa6e2, 128'ha96e4bbe3208ff25287dd3819616e89c,
                                                128'hc78cf7f5e543445f8333d8fa7f560000, 128'h05279fa5d8b5e4ad40e736ddb4d35412);
      line_t vector5_cipher = line_from_listing(128'h264d3ca8512194fec312c8c9891f279f, 128'hefdd608d0c027b60483a3fa811d65ee5,
                                                128'h9d52d9e40ec5672d81532b38b6b089ce, 128'h951f0f9c35590b8b978d175213f329bb);
      line_t line_c_cipher = line_from_listing(128'hd96f6bfc36d7b8e96d2cd13ae1bb397e, 128'hfd42a368c5c383de20eb340113924fb3,
                                               128'hd56aebf0e8c52612dcb2fe9b0c58ce92, 128'hc34653cce93f1495929324c41f28442b);
      int failures = 0;

      // Check AES against FIPS 197
      if (appendix_keys[10] != from_listing(128'hd014f9a8c9ee2589e13f0cc8b6630ca6)) begin
        $display("model: FIPS 197 A.1 round key 10 is %032x", appendix_keys[10]);
        failures++;
      end
      if (aes_encrypt(fips_keys, plain) != cipher) begin
        $display("model: FIPS 197 C.1 encryption gives %032x", aes_encrypt(fips_keys, plain));
        failures++;
      end
      if (aes_decrypt_standard(fips_keys, cipher) != plain) begin
        $display("model: FIPS 197 C.1 inverse cipher gives %032x", aes_decrypt_standard(fips_keys, cipher));
        failures++;
      end
      if (aes_decrypt_equivalent(inverse_schedule(fips_keys), cipher) != plain) begin
        $display("model: FIPS 197 C.1 equivalent inverse cipher gives %032x", aes_decrypt_equivalent(inverse_schedule(fips_keys), cipher));
        failures++;
      end

      // Check XTS against IEEE 1619 vectors 4 and 5
      if (xts_encrypt(kat.rounds[KIND_DATA_ENC], kat.rounds[KIND_TWEAK], 40'd0, vector4_plain) != vector4_cipher) begin
        $display("model: IEEE 1619 vector 4 differs:%s", block_differences(xts_encrypt(kat.rounds[KIND_DATA_ENC], kat.rounds[KIND_TWEAK], 40'd0, vector4_plain), vector4_cipher));
        failures++;
      end
      if (xts_encrypt(kat.rounds[KIND_DATA_ENC], kat.rounds[KIND_TWEAK], 40'd1, vector4_cipher) != vector5_cipher) begin
        $display("model: IEEE 1619 vector 5 differs");
        failures++;
      end
      if (xts_decrypt(kat.rounds[KIND_DATA_DEC], kat.rounds[KIND_TWEAK], 40'd1, vector5_cipher) != vector4_cipher) begin
        $display("model: IEEE 1619 vector 5 does not decrypt");
        failures++;
      end
      if (xts_encrypt(kat.rounds[KIND_DATA_ENC], kat.rounds[KIND_TWEAK], KAT_ADDRESS_C, pattern_line(8'h40)) != line_c_cipher) begin
        $display("model: XTS of the high address differs");
        failures++;
      end

      // Check hash and tag against independently computed values
      if (line_tag(kat.rounds[KIND_MAC], kat.powers, 5'd1, 40'd0, vector4_cipher) != 32'h49d54607) failures++;
      if (line_tag(kat.rounds[KIND_MAC], kat.powers, 5'd1, 40'd1, vector5_cipher) != 32'hadda8c5e) failures++;
      if (line_tag(kat.rounds[KIND_MAC], kat.powers, 5'd1, KAT_ADDRESS_C, line_c_cipher) != 32'he87774a5) failures++;
      if (line_tag(kat.rounds[KIND_MAC], kat.powers, 5'd22, 40'd0, vector4_cipher) != 32'h1ad6cb6f) failures++;
      if (line_hash(kat.powers, 5'd1, 40'd0, vector4_cipher) != 64'h9ac84eece6eba967) failures++;
      if (gf64_mul(64'h8000000000000000, 64'h2) != 64'h1b) failures++;
      for (int n = 0; n < 8; n++) begin
        line_t line = random_line();
        word_t h = {random32(), random32()};
        block_t b = random_block();
        schedule_t keys = expand_key(random_block());
        bit [39:0] address = random_address();
        if (line_hash(hash_powers(h), 5'(n), address, line) != line_hash_horner(h, 5'(n), address, line)) failures++;
        if (aes_decrypt_equivalent(inverse_schedule(keys), aes_encrypt(keys, b)) != b) failures++;
        if (aes_decrypt_standard(keys, aes_encrypt(keys, b)) != b) failures++;
      end
      if (failures != 0) begin
        $display("model: %0d known-answer checks failed", failures);
        $display("BENCH FAIL: reference model disagrees with its known answers");
        $finish;
      end
      $display("model: FIPS 197 C.1, A.1, IEEE 1619 vectors 4 and 5, hash and tag known answers match");
    endfunction

  endclass

endpackage
