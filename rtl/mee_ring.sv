// Five-stage AES ring
module mee_ring (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic entry_ready,
  input  logic entry_valid,
  input  logic [127:0] entry_state,
  input  mee_pkg::ring_meta_t entry_meta,
  output logic exit_valid,
  output logic [127:0] exit_state,
  output mee_pkg::ring_meta_t exit_meta,
  output logic lookahead_valid,
  output mee_pkg::ring_meta_t lookahead_meta,
  output mee_pkg::ring_meta_t next_lookahead_meta,
  output logic early_lookahead_valid,
  output mee_pkg::ring_meta_t early_lookahead_meta,
  input  logic [5:0] key_write,
  input  logic [7:0] key_address,
  input  logic [127:0] key_data
);

  logic accept;
  logic entry_clk;
  logic entry_held;
  mee_pkg::ring_meta_t entry_meta_q;
  logic [127:0] entry_state_q;
  logic [127:0] white_key;
  logic white_clk;
  logic white_valid;
  mee_pkg::ring_meta_t white_meta;
  logic [127:0] white_state;
  logic stage_valid [5];
  logic stage_lap [5];
  mee_pkg::ring_meta_t stage_meta [5];
  logic [127:0] stage_state [5];
  logic key_read [5];
  logic [7:0] key_read_address [5];
  logic [127:0] round_key [5];
  logic stage3_first_valid;
  logic stage3_first_lap;
  logic stage4_first_valid;
  logic stage4_first_lap;
  logic rank_valid [5];
  logic rank_lap [5];
  mee_pkg::ring_meta_t rank_meta [5];
  logic [127:0] rank_state [5];

  // Refuse an entry that would collide
  // A first-lap block in stage 3 reaches stage 0 together with a block accepted now.
  assign entry_ready = ~(rank_valid[3] & ~rank_lap[3]);
  assign accept = entry_valid & entry_ready;

  // Hold the accepted block while its whitening key is read
  mee_clock_gate u_entry_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held <= 1'b0;
    end else begin
      entry_held <= accept;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_meta_q <= '0;
      entry_state_q <= '0;
    end else begin
      entry_meta_q <= entry_meta;
      entry_state_q <= entry_state;
    end
  end

  mee_key_store u_key_white (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .read(accept),
    .read_address({1'b0, entry_meta.key, entry_meta.kind}),
    .read_key(white_key),
    .write(key_write[0]),
    .write_address(key_address),
    .write_data(key_data)
  );

  // Add round key 0
  // The whitening has a register of its own, because the key arrives too late to precede an S-box.
  mee_clock_gate u_white_gate (
    .clk(clk),
    .enable(entry_held | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(white_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      white_valid <= 1'b0;
    end else begin
      white_valid <= entry_held;
    end
  end

  always_ff @(posedge white_clk) begin
    if (!rst_n) begin
      white_meta <= '0;
      white_state <= '0;
    end else begin
      white_meta <= entry_meta_q;
      white_state <= entry_state_q ^ white_key;
    end
  end

  // Copy the entry select for each byte
  // The whitening lies a stack away from stage 0, and one register with a buffer tree to 128 multiplexers missed
  // setup. Each kept copy can be placed beside its byte's multiplexers.
  logic [15:0] white_select;

  for (genvar b = 0; b < 16; b++) begin : g_white_select
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        white_select[b] <= 1'b0;
      end else begin
        white_select[b] <= entry_held;
      end
    end
  end

  // Feed stage 0 from the entry or from stage 4 on the first lap
  assign stage_valid[0] = white_valid | (rank_valid[4] & ~rank_lap[4]);
  assign stage_lap[0] = ~white_valid;
  assign stage_meta[0] = white_valid ? white_meta : rank_meta[4];

  for (genvar b = 0; b < 16; b++) begin : g_entry_byte
    assign stage_state[0][8 * b +: 8] = white_select[b] ? white_state[8 * b +: 8] : rank_state[4][8 * b +: 8];
  end

  // Chain the other stages
  for (genvar s = 1; s < 5; s++) begin : g_chain
    assign stage_valid[s] = rank_valid[s - 1];
    assign stage_lap[s] = rank_lap[s - 1];
    assign stage_meta[s] = rank_meta[s - 1];
    assign stage_state[s] = rank_state[s - 1];
  end

  mee_key_store u_key_stage0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .read(key_read[0]),
    .read_address(key_read_address[0]),
    .read_key(round_key[0]),
    .write(key_write[1]),
    .write_address(key_address),
    .write_data(key_data)
  );

  mee_round_stage u_stage0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid[0]),
    .in_lap(stage_lap[0]),
    .last_round(1'b0),
    .in_meta(stage_meta[0]),
    .in_state(stage_state[0]),
    .key_read(key_read[0]),
    .key_address(key_read_address[0]),
    .round_key(round_key[0]),
    .first_valid(),
    .first_lap(),
    .first_meta(),
    .out_valid(rank_valid[0]),
    .out_lap(rank_lap[0]),
    .out_meta(rank_meta[0]),
    .out_state(rank_state[0])
  );

  mee_key_store u_key_stage1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .read(key_read[1]),
    .read_address(key_read_address[1]),
    .read_key(round_key[1]),
    .write(key_write[2]),
    .write_address(key_address),
    .write_data(key_data)
  );

  mee_round_stage u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid[1]),
    .in_lap(stage_lap[1]),
    .last_round(1'b0),
    .in_meta(stage_meta[1]),
    .in_state(stage_state[1]),
    .key_read(key_read[1]),
    .key_address(key_read_address[1]),
    .round_key(round_key[1]),
    .first_valid(),
    .first_lap(),
    .first_meta(),
    .out_valid(rank_valid[1]),
    .out_lap(rank_lap[1]),
    .out_meta(rank_meta[1]),
    .out_state(rank_state[1])
  );

  mee_key_store u_key_stage2 (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .read(key_read[2]),
    .read_address(key_read_address[2]),
    .read_key(round_key[2]),
    .write(key_write[3]),
    .write_address(key_address),
    .write_data(key_data)
  );

  mee_round_stage u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid[2]),
    .in_lap(stage_lap[2]),
    .last_round(1'b0),
    .in_meta(stage_meta[2]),
    .in_state(stage_state[2]),
    .key_read(key_read[2]),
    .key_address(key_read_address[2]),
    .round_key(round_key[2]),
    .first_valid(),
    .first_lap(),
    .first_meta(),
    .out_valid(rank_valid[2]),
    .out_lap(rank_lap[2]),
    .out_meta(rank_meta[2]),
    .out_state(rank_state[2])
  );

  mee_key_store u_key_stage3 (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .read(key_read[3]),
    .read_address(key_read_address[3]),
    .read_key(round_key[3]),
    .write(key_write[4]),
    .write_address(key_address),
    .write_data(key_data)
  );

  mee_round_stage u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid[3]),
    .in_lap(stage_lap[3]),
    .last_round(1'b0),
    .in_meta(stage_meta[3]),
    .in_state(stage_state[3]),
    .key_read(key_read[3]),
    .key_address(key_read_address[3]),
    .round_key(round_key[3]),
    .first_valid(stage3_first_valid),
    .first_lap(stage3_first_lap),
    .first_meta(early_lookahead_meta),
    .out_valid(rank_valid[3]),
    .out_lap(rank_lap[3]),
    .out_meta(rank_meta[3]),
    .out_state(rank_state[3])
  );

  mee_key_store u_key_stage4 (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .read(key_read[4]),
    .read_address(key_read_address[4]),
    .read_key(round_key[4]),
    .write(key_write[5]),
    .write_address(key_address),
    .write_data(key_data)
  );

  mee_round_stage u_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid[4]),
    .in_lap(stage_lap[4]),
    .last_round(stage_lap[4]),
    .in_meta(stage_meta[4]),
    .in_state(stage_state[4]),
    .key_read(key_read[4]),
    .key_address(key_read_address[4]),
    .round_key(round_key[4]),
    .first_valid(stage4_first_valid),
    .first_lap(stage4_first_lap),
    .first_meta(lookahead_meta),
    .out_valid(rank_valid[4]),
    .out_lap(rank_lap[4]),
    .out_meta(rank_meta[4]),
    .out_state(rank_state[4])
  );

  // Leave after round 10
  assign exit_valid = rank_valid[4] & rank_lap[4];
  assign exit_state = rank_state[4];
  assign exit_meta = rank_meta[4];

  // Name the block that leaves in the next cycle
  assign lookahead_valid = stage4_first_valid & stage4_first_lap;

  // Name the block of the next look-up
  // Stage 3's end rank moves into stage 4's first rank at every edge, so on lap 1 it holds the next look-up's block.
  assign next_lookahead_meta = rank_meta[3];

  // Name the block that leaves three cycles ahead
  // The ring never stalls, so a block in stage 3's first rank on lap 1 leaves after stage 4's end rank.
  assign early_lookahead_valid = stage3_first_valid & stage3_first_lap;

endmodule
