// Ring unit test
module ring_tb;

  localparam int LATENCY = mee_pkg::RING_LATENCY;

  typedef logic [127:0] block_t;

  typedef struct {
    int due;
    block_t state;
    mee_pkg::ring_meta_t meta;
  } expected_t;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_mode;
  logic scan_en;
  logic entry_ready;
  logic entry_valid;
  logic [127:0] entry_state;
  mee_pkg::ring_meta_t entry_meta;
  logic exit_valid;
  logic [127:0] exit_state;
  mee_pkg::ring_meta_t exit_meta;
  logic lookahead_valid;
  mee_pkg::ring_meta_t lookahead_meta;
  mee_pkg::ring_meta_t next_lookahead_meta;
  logic early_lookahead_valid;
  mee_pkg::ring_meta_t early_lookahead_meta;
  logic [5:0] key_write;
  logic [7:0] key_address;
  logic [127:0] key_data;

  block_t keys [32][4];
  bit loaded [32];
  expected_t pending [$];
  bit accepted_at [int];
  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int exits = 0;
  int announced = 0;
  bit announced_valid = 1'b0;
  mee_pkg::ring_meta_t announced_meta;
  int named = 0;
  mee_pkg::ring_meta_t named_meta;
  int early_named = 0;
  bit [1:0] early_valid_history = '0;
  mee_pkg::ring_meta_t early_meta_history [2];
  logic [12:0] sbox_register [5][16];

  mee_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .entry_ready(entry_ready),
    .entry_valid(entry_valid),
    .entry_state(entry_state),
    .entry_meta(entry_meta),
    .exit_valid(exit_valid),
    .exit_state(exit_state),
    .exit_meta(exit_meta),
    .lookahead_valid(lookahead_valid),
    .lookahead_meta(lookahead_meta),
    .next_lookahead_meta(next_lookahead_meta),
    .early_lookahead_valid(early_lookahead_valid),
    .early_lookahead_meta(early_lookahead_meta),
    .key_write(key_write),
    .key_address(key_address),
    .key_data(key_data)
  );

  always #5 clk = ~clk;

  // Probe every S-box register
  for (genvar column = 0; column < 4; column++) begin : g_probe_column
    for (genvar row = 0; row < 4; row++) begin : g_probe_row
      assign sbox_register[0][4 * column + row] = {u_ring.u_stage0.g_column[column].g_row[row].u_sbox.decrypt_q, u_ring.u_stage0.g_column[column].g_row[row].u_sbox.high_q, u_ring.u_stage0.g_column[column].g_row[row].u_sbox.sum_q, u_ring.u_stage0.g_column[column].g_row[row].u_sbox.norm_inverse_q};
      assign sbox_register[1][4 * column + row] = {u_ring.u_stage1.g_column[column].g_row[row].u_sbox.decrypt_q, u_ring.u_stage1.g_column[column].g_row[row].u_sbox.high_q, u_ring.u_stage1.g_column[column].g_row[row].u_sbox.sum_q, u_ring.u_stage1.g_column[column].g_row[row].u_sbox.norm_inverse_q};
      assign sbox_register[2][4 * column + row] = {u_ring.u_stage2.g_column[column].g_row[row].u_sbox.decrypt_q, u_ring.u_stage2.g_column[column].g_row[row].u_sbox.high_q, u_ring.u_stage2.g_column[column].g_row[row].u_sbox.sum_q, u_ring.u_stage2.g_column[column].g_row[row].u_sbox.norm_inverse_q};
      assign sbox_register[3][4 * column + row] = {u_ring.u_stage3.g_column[column].g_row[row].u_sbox.decrypt_q, u_ring.u_stage3.g_column[column].g_row[row].u_sbox.high_q, u_ring.u_stage3.g_column[column].g_row[row].u_sbox.sum_q, u_ring.u_stage3.g_column[column].g_row[row].u_sbox.norm_inverse_q};
      assign sbox_register[4][4 * column + row] = {u_ring.u_stage4.g_column[column].g_row[row].u_sbox.decrypt_q, u_ring.u_stage4.g_column[column].g_row[row].u_sbox.high_q, u_ring.u_stage4.g_column[column].g_row[row].u_sbox.sum_q, u_ring.u_stage4.g_column[column].g_row[row].u_sbox.norm_inverse_q};
    end
  end

  function automatic block_t random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ring: cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic expect_equal(input string what, input block_t seen, input block_t wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s gave %032x, expected %032x", what, seen, wanted));
    end
  endtask

  // Expected exit of a block under the reference cipher
  function automatic block_t reference(input mee_pkg::ring_meta_t meta, input block_t state);
    mee_reference_pkg::schedule_t schedule;
    schedule = mee_reference_pkg::expand_key(keys[meta.key][meta.kind]);
    if (meta.kind == mee_pkg::KIND_DATA_DEC) begin
      return mee_reference_pkg::aes_decrypt_standard(schedule, state);
    end
    return mee_reference_pkg::aes_encrypt(schedule, state);
  endfunction

  // Score every cycle on the edge that ends it
  always @(posedge clk) begin
    if (rst_n) begin
      checks++;
      if (entry_ready !== !accepted_at.exists(cycle - 10)) begin
        fail($sformatf("entry_ready %b with %s block accepted 10 cycles before", entry_ready, accepted_at.exists(cycle - 10) ? "a" : "no"));
      end
      if (entry_valid && entry_ready) begin
        accepted_at[cycle] = 1'b1;
        pending.push_back('{due: cycle + LATENCY, state: reference(entry_meta, entry_state), meta: entry_meta});
      end
      if (exit_valid) begin
        exits++;
        if (pending.size() == 0) begin
          fail("exit with no block in flight");
        end else begin
          checks++;
          if (pending[0].due != cycle) begin
            fail($sformatf("exit due at cycle %0d", pending[0].due));
          end
          expect_equal($sformatf("exit of key %0d kind %0d", pending[0].meta.key, pending[0].meta.kind), exit_state, pending[0].state);
          checks++;
          if (exit_meta !== pending[0].meta) begin
            fail($sformatf("exit meta %h, expected %h", exit_meta, pending[0].meta));
          end
          void'(pending.pop_front());
        end
      end else if (pending.size() != 0 && pending[0].due <= cycle) begin
        fail($sformatf("block due at cycle %0d did not exit", pending[0].due));
        void'(pending.pop_front());
      end

      // Check that the cycle before named every exit
      checks++;
      if (exit_valid !== announced_valid) begin
        fail($sformatf("exit_valid %b after lookahead_valid %b", exit_valid, announced_valid));
      end else if (exit_valid && exit_meta !== announced_meta) begin
        fail($sformatf("exit meta %h after lookahead meta %h", exit_meta, announced_meta));
      end
      if (exit_valid) announced++;

      // Check that the edge before named every look-up
      checks++;
      if (lookahead_valid && lookahead_meta !== named_meta) begin
        fail($sformatf("lookahead meta %h after next lookahead meta %h", lookahead_meta, named_meta));
      end
      if (lookahead_valid) named++;

      // Check that two edges before named every look-up
      checks++;
      if (lookahead_valid !== early_valid_history[1]) begin
        fail($sformatf("lookahead_valid %b two cycles after early lookahead valid %b", lookahead_valid, early_valid_history[1]));
      end else if (lookahead_valid && lookahead_meta !== early_meta_history[1]) begin
        fail($sformatf("lookahead meta %h two cycles after early lookahead meta %h", lookahead_meta, early_meta_history[1]));
      end
      if (lookahead_valid) early_named++;
    end
    announced_valid = rst_n && lookahead_valid;
    announced_meta = lookahead_meta;
    named_meta = next_lookahead_meta;
    early_valid_history = {early_valid_history[0], rst_n && early_lookahead_valid};
    early_meta_history[1] = early_meta_history[0];
    early_meta_history[0] = early_lookahead_meta;
    cycle++;
  end

  // Write the eleven round keys of one key ID and kind through the configuration port
  // A data-decrypt kind is stored as the round keys of the equivalent inverse cipher.
  task automatic load_key(input int id, input logic [1:0] kind, input block_t key);
    mee_reference_pkg::schedule_t schedule;
    schedule = mee_reference_pkg::expand_key(key);
    if (kind == mee_pkg::KIND_DATA_DEC) begin
      schedule = mee_reference_pkg::inverse_schedule(schedule);
    end
    for (int r = 0; r <= 10; r++) begin
      @(negedge clk);
      key_data = schedule[r];
      if (r == 0) begin
        key_write = 6'b000001;
        key_address = {1'b0, 5'(id), kind};
      end else if (r <= 5) begin
        key_write = 6'(1 << r);
        key_address = {5'(id), kind, 1'b0};
      end else begin
        key_write = 6'(1 << (r - 5));
        key_address = {5'(id), kind, 1'b1};
      end
    end
    @(negedge clk);
    key_write = '0;
    keys[id][kind] = key;
  endtask

  // Offer one block and hold it until the ring takes it
  task automatic offer(input int id, input logic [1:0] kind, input block_t state);
    mee_pkg::ring_meta_t meta;
    meta.pass = mee_pkg::pass_t'($urandom_range(0, 2));
    meta.kind = kind;
    meta.key = 5'(id);
    meta.line = 6'($urandom());
    meta.active = 4'($urandom());
    meta.block = 2'($urandom());
    @(negedge clk);
    entry_valid = 1'b1;
    entry_state = state;
    entry_meta = meta;
    @(posedge clk);
    while (!entry_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    entry_valid = 1'b0;
    entry_state = random_block();
  endtask

  task automatic drain();
    repeat (2 * LATENCY + 2) @(negedge clk);
  endtask

  task automatic random_block_of_any_kind(output int id, output logic [1:0] kind);
    int ids [4] = '{0, 3, 17, 31};
    id = ids[$urandom_range(0, 3)];
    kind = 2'($urandom_range(0, 3));
  endtask

  initial begin
    int id;
    logic [1:0] kind;
    int accepted;
    int start_cycle;
    block_t fips_key;
    block_t fips_plaintext;
    block_t fips_ciphertext;

    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    entry_valid = 1'b0;
    entry_state = '0;
    entry_meta = '0;
    key_write = '0;
    key_address = '0;
    key_data = '0;

    // FIPS 197 Appendix C.1, byte 0 of each value first
    fips_key = mee_reference_pkg::from_listing(128'h000102030405060708090a0b0c0d0e0f);
    fips_plaintext = mee_reference_pkg::from_listing(128'h00112233445566778899aabbccddeeff);
    fips_ciphertext = mee_reference_pkg::from_listing(128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    expect_equal("reference encryption", mee_reference_pkg::aes_encrypt(mee_reference_pkg::expand_key(fips_key), fips_plaintext), fips_ciphertext);
    expect_equal("reference decryption", mee_reference_pkg::aes_decrypt_standard(mee_reference_pkg::expand_key(fips_key), fips_ciphertext), fips_plaintext);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("ring: loading keys");
    load_key(3, mee_pkg::KIND_DATA_ENC, fips_key);
    load_key(3, mee_pkg::KIND_DATA_DEC, fips_key);
    load_key(3, mee_pkg::KIND_TWEAK, random_block());
    load_key(3, mee_pkg::KIND_MAC, random_block());
    foreach (keys[i]) begin
      if (i == 0 || i == 17 || i == 31) begin
        block_t data_key;
        data_key = random_block();
        load_key(i, mee_pkg::KIND_DATA_ENC, data_key);
        load_key(i, mee_pkg::KIND_DATA_DEC, data_key);
        load_key(i, mee_pkg::KIND_TWEAK, random_block());
        load_key(i, mee_pkg::KIND_MAC, random_block());
      end
    end

    $display("ring: FIPS 197 C.1 both directions");
    offer(3, mee_pkg::KIND_DATA_ENC, fips_plaintext);
    repeat (LATENCY) @(negedge clk);
    expect_equal("FIPS 197 C.1 encryption", exit_state, fips_ciphertext);
    offer(3, mee_pkg::KIND_DATA_DEC, fips_ciphertext);
    repeat (LATENCY) @(negedge clk);
    expect_equal("FIPS 197 C.1 decryption", exit_state, fips_plaintext);
    drain();

    $display("ring: full load, mixed keys, kinds and directions");
    @(negedge clk);
    entry_valid = 1'b1;
    accepted = 0;
    start_cycle = cycle;
    for (int n = 0; n < 400; n++) begin
      random_block_of_any_kind(id, kind);
      entry_meta.kind = kind;
      entry_meta.key = 5'(id);
      entry_meta.line = 6'(n);
      entry_meta.active = 4'($urandom());
      entry_meta.block = 2'($urandom());
      entry_meta.pass = mee_pkg::pass_t'($urandom_range(0, 2));
      entry_state = random_block();
      @(posedge clk);
      while (!entry_ready) begin
        @(posedge clk);
      end
      accepted++;
      @(negedge clk);
    end
    entry_valid = 1'b0;
    checks++;
    $display("ring: %0d blocks accepted in %0d cycles", accepted, cycle - start_cycle);
    if ((cycle - start_cycle) > 2 * accepted + 12) begin
      fail($sformatf("full load took %0d cycles for %0d blocks", cycle - start_cycle, accepted));
    end
    drain();

    $display("ring: random gaps");
    for (int n = 0; n < 300; n++) begin
      random_block_of_any_kind(id, kind);
      offer(id, kind, random_block());
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    drain();

    $display("ring: reset in mid-traffic");
    fork
      begin
        for (int n = 0; n < 15; n++) begin
          random_block_of_any_kind(id, kind);
          offer(id, kind, random_block());
        end
      end
    join
    @(negedge clk);
    rst_n = 1'b0;
    pending.delete();
    repeat (2) @(negedge clk);
    for (int s = 0; s < 5; s++) begin
      for (int k = 0; k < 16; k++) begin
        checks++;
        if (sbox_register[s][k] !== '0) begin
          fail($sformatf("S-box register %0d of stage %0d holds %h in reset", k, s, sbox_register[s][k]));
        end
      end
    end
    expect_equal("stage 0 state in reset", u_ring.u_stage0.out_state, '0);
    expect_equal("stage 1 state in reset", u_ring.u_stage1.out_state, '0);
    expect_equal("stage 2 state in reset", u_ring.u_stage2.out_state, '0);
    expect_equal("stage 3 state in reset", u_ring.u_stage3.out_state, '0);
    expect_equal("stage 4 state in reset", u_ring.u_stage4.out_state, '0);
    expect_equal("entry state in reset", u_ring.entry_state_q, '0);
    expect_equal("whitened state in reset", u_ring.white_state, '0);
    expect_equal("stage meta in reset", 128'({u_ring.u_stage0.out_meta, u_ring.u_stage1.sbox_meta, u_ring.u_stage4.out_meta, u_ring.white_meta, u_ring.entry_meta_q}), '0);
    checks++;
    if (exit_valid !== 1'b0) begin
      fail("exit_valid in reset");
    end
    accepted_at.delete();
    rst_n = 1'b1;
    offer(3, mee_pkg::KIND_DATA_DEC, fips_ciphertext);
    repeat (LATENCY) @(negedge clk);
    expect_equal("FIPS 197 C.1 decryption after reset", exit_state, fips_plaintext);
    drain();

    checks++;
    if (pending.size() != 0) begin
      fail($sformatf("%0d blocks never left", pending.size()));
    end
    if (named == 0 || early_named == 0) begin
      fail("no look-up was seen");
    end
    $display("ring: %0d exits, %0d named a cycle ahead, %0d look-ups named an edge ahead and %0d two edges ahead, %0d checks, %0d errors", exits, announced, named, early_named, checks, errors);
    if (errors != 0) begin
      $fatal(1, "ring: FAIL");
    end
    $display("ring: PASS");
    $finish;
  end

endmodule
