// AES round stage
module mee_round_stage #(
  parameter int SBOX_COLUMNS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_lap,
  input  logic last_round,
  input  mee_pkg::ring_meta_t in_meta,
  input  logic [127:0] in_state,
  output logic key_read,
  output logic [7:0] key_address,
  input  logic [127:0] round_key,
  output logic first_valid,
  output logic first_lap,
  output mee_pkg::ring_meta_t first_meta,
  output logic out_valid,
  output logic out_lap,
  output mee_pkg::ring_meta_t out_meta,
  output logic [127:0] out_state
);

  logic in_decrypt;
  logic sbox_clk;
  logic sbox_valid;
  logic sbox_lap;
  logic sbox_last_round;
  mee_pkg::ring_meta_t sbox_meta;
  logic sbox_decrypt;
  logic [127:0] substituted;
  logic [127:0] pair;
  logic [127:0] opposite;
  logic [31:0] column_sum;
  logic [127:0] mixed;
  logic [127:0] round_out;
  logic end_clk;

  // Multiply by x in GF(2^8)
  function automatic logic [7:0] times_two(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Reject column counts that have no stage
  if (SBOX_COLUMNS != 4) begin : g_columns_unsupported
    $fatal(1, "mee_round_stage: SBOX_COLUMNS = %0d is not built, only 4", SBOX_COLUMNS);
  end

  // Read this round's key for the second cycle
  assign key_read = in_valid;
  assign key_address = {in_meta.key, in_meta.kind, in_lap};

  assign in_decrypt = in_meta.kind == mee_pkg::KIND_DATA_DEC;

  // Gate the first rank
  // The gate also opens in reset, so that the rank is cleared.
  mee_clock_gate u_sbox_gate (
    .clk(clk),
    .enable(in_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(sbox_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sbox_valid <= 1'b0;
    end else begin
      sbox_valid <= in_valid;
    end
  end

  always_ff @(posedge sbox_clk) begin
    if (!rst_n) begin
      sbox_lap <= 1'b0;
      sbox_last_round <= 1'b0;
      sbox_meta <= '0;
    end else begin
      sbox_lap <= in_lap;
      sbox_last_round <= last_round;
      sbox_meta <= in_meta;
    end
  end

  assign sbox_decrypt = sbox_meta.kind == mee_pkg::KIND_DATA_DEC;

  // Show the first rank's block, which reaches the end rank next
  assign first_valid = sbox_valid;
  assign first_lap = sbox_lap;
  assign first_meta = sbox_meta;

  for (genvar column = 0; column < SBOX_COLUMNS; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam int BYTE = 4 * column + row;
      localparam int FORWARD_SOURCE = 4 * ((column + row) % 4) + row;
      localparam int INVERSE_SOURCE = 4 * ((column - row + 4) % 4) + row;

      // Shift rows ahead of the S-boxes, since both act bytewise
      mee_sbox u_sbox (
        .clk(sbox_clk),
        .decrypt(in_decrypt),
        .forward_byte(in_state[8 * FORWARD_SOURCE +: 8]),
        .inverse_byte(in_state[8 * INVERSE_SOURCE +: 8]),
        .data_out(substituted[8 * BYTE +: 8])
      );

    end

    // Sum the column, kept only when decrypting
    assign column_sum[8 * column +: 8] = (pair[32 * column +: 8] ^ pair[32 * column + 16 +: 8]) & {8{sbox_decrypt}};

    for (genvar row = 0; row < 4; row++) begin : g_mix
      localparam int BYTE = 4 * column + row;
      localparam int NEXT = 4 * column + (row + 1) % 4;
      localparam int OPPOSITE = 4 * column + (row + 2) % 4;

      assign pair[8 * BYTE +: 8] = substituted[8 * BYTE +: 8] ^ substituted[8 * NEXT +: 8];
      assign opposite[8 * BYTE +: 8] = (substituted[8 * BYTE +: 8] ^ substituted[8 * OPPOSITE +: 8]) & {8{sbox_decrypt}};

      // Add 8(a0+a1+a2+a3) + 4(a0+a2) to MixColumns to get InvMixColumns
      assign mixed[8 * BYTE +: 8] = (times_two(pair[8 * BYTE +: 8]) ^ (substituted[8 * NEXT +: 8] ^ pair[8 * OPPOSITE +: 8])) ^ (times_two(times_two(times_two(column_sum[8 * column +: 8]))) ^ times_two(times_two(opposite[8 * BYTE +: 8])));
    end
  end

  // Skip the column mix in round 10 and add the round key last
  assign round_out = sbox_last_round ? substituted : mixed;

  mee_clock_gate u_end_gate (
    .clk(clk),
    .enable(sbox_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(end_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sbox_valid;
    end
  end

  always_ff @(posedge end_clk) begin
    if (!rst_n) begin
      out_lap <= 1'b0;
      out_meta <= '0;
      out_state <= '0;
    end else begin
      out_lap <= sbox_lap;
      out_meta <= sbox_meta;
      out_state <= round_out ^ round_key;
    end
  end

endmodule
