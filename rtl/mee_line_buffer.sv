// Line buffer and its port arbiter
module mee_line_buffer (
  input  logic clk,
  input  logic scan_mode,
  input  logic scan_en,

  // Memory clear in reset
  input  logic clear_valid,
  input  logic [5:0] clear_address,

  // Ring exit writes and plaintext reads
  input  logic exit_valid,
  input  logic exit_expected,
  input  logic exit_write,
  input  logic exit_low_only,
  input  logic [5:0] exit_address,
  input  logic [511:0] exit_data,
  input  logic exit_last_next,

  // Plaintext of an accepted write
  input  logic mesh_valid,
  input  logic [5:0] mesh_address,
  input  logic [511:0] mesh_data,

  // Line for the ring feeder
  input  logic feed_request,
  input  logic [5:0] feed_address,
  output logic feed_grant,

  // Plaintext for a mesh response
  input  logic reply_request,
  input  logic [5:0] reply_address,
  output logic reply_grant,

  // Arriving read, tweak out or ciphertext in
  input  logic arrival_request,
  input  logic arrival_write,
  input  logic [5:0] arrival_address,
  input  logic [511:0] arrival_data,
  output logic arrival_grant,
  input  logic tweak_held,

  // Ciphertext for a memory request
  input  logic send_request,
  input  logic [5:0] send_address,
  output logic send_grant,

  // Ciphertext for the hash
  input  logic hash_request,
  input  logic [5:0] hash_address,
  output logic hash_grant,

  // Early load for the feeder
  input  logic feed_early_request,
  output logic feed_early_grant,

  output logic [511:0] read_data
);

  logic fixed_busy;
  logic arrival_active;
  logic enable_low;
  logic enable_high;
  logic write;
  logic [5:0] address;
  logic [255:0] low_write_data;

  // Grant by fixed priority
  // Clear, ring exit and mesh accesses are never refused, because the mesh port lowers its ready a cycle ahead of
  // every ring exit that may use the port. The response read yields to the exit that the scheduler predicts
  // (exit_expected), a superset of the real one, to keep the exit's own look-ups off the response choice.
  // The feeder's early load ranks with its normal load, since a load that comes too late leaves a ring slot empty.
  // The hash read ranks above arrivals because a waiting line's hash read also keeps arriving reads off the hash, and
  // a run of arrivals ahead of it left the hash idle for 17 cycles.
  assign fixed_busy = clear_valid || exit_valid || mesh_valid;
  assign feed_grant = feed_request && !fixed_busy;
  assign feed_early_grant = feed_early_request && !fixed_busy;
  assign reply_grant = reply_request && !(clear_valid || exit_expected || mesh_valid) && !feed_request && !feed_early_request;
  assign hash_grant = hash_request && !fixed_busy && !feed_request && !feed_early_request && !reply_request;
  assign arrival_grant = arrival_active && !fixed_busy && !feed_request && !feed_early_request && !reply_request && !hash_request;
  assign send_grant = send_request && !fixed_busy && !feed_request && !feed_early_request && !reply_request && !hash_request && !arrival_active;

  // Hold back a parked tweak's read
  assign arrival_active = arrival_request && (arrival_write || !tweak_held);

  // Drive the macro port
  always_comb begin
    enable_low = 1'b1;
    enable_high = 1'b1;
    write = 1'b1;
    address = clear_address;
    low_write_data = '0;
    if (clear_valid) begin
      address = clear_address;
    end else if (exit_valid) begin
      enable_high = !exit_low_only;
      write = exit_write;
      address = exit_address;
      low_write_data = exit_data[255:0];
    end else if (mesh_valid) begin
      address = mesh_address;
      low_write_data = mesh_data[255:0];
    end else if (feed_request || feed_early_request) begin
      write = 1'b0;
      address = feed_address;
    end else if (reply_request) begin
      write = 1'b0;
      address = reply_address;
    end else if (hash_request) begin
      write = 1'b0;
      address = hash_address;
    end else if (arrival_active) begin
      enable_high = arrival_write;
      write = arrival_write;
      address = arrival_address;
      low_write_data = arrival_data[255:0];
    end else if (send_request) begin
      write = 1'b0;
      address = send_address;
    end else begin
      enable_low = 1'b0;
      enable_high = 1'b0;
      write = 1'b0;
    end
  end

  // Select the upper half's write data from registers
  // Only a line's block 3 writes the upper macro at the exit, because a parked tweak enables the lower macro alone
  // and a plaintext read writes nothing. That block is named in stage 4's first rank a cycle ahead, so kept copies
  // of the select, one for every 64 bits, keep the exit's decode and the tag check's flags off the upper data pins.
  // The copies load at every edge and hold no data.
  logic [3:0] high_exit_select;
  logic [255:0] high_write_data;

  for (genvar w = 0; w < 4; w++) begin : g_high_select
    (* keep *) always_ff @(posedge clk) begin
      high_exit_select[w] <= exit_last_next;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_high_data
    always_comb begin
      if (clear_valid) begin
        high_write_data[64 * w +: 64] = '0;
      end else if (high_exit_select[w]) begin
        high_write_data[64 * w +: 64] = exit_data[256 + 64 * w +: 64];
      end else if (mesh_valid) begin
        high_write_data[64 * w +: 64] = mesh_data[256 + 64 * w +: 64];
      end else begin
        high_write_data[64 * w +: 64] = arrival_data[256 + 64 * w +: 64];
      end
    end
  end

  mee_sram #(.WORDS(64), .BITS(256)) u_line_lo (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .enable(enable_low),
    .write(write),
    .address(address),
    .write_data(low_write_data),
    .read_data(read_data[255:0])
  );

  mee_sram #(.WORDS(64), .BITS(256)) u_line_hi (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .enable(enable_high),
    .write(write),
    .address(address),
    .write_data(high_write_data),
    .read_data(read_data[511:256])
  );

endmodule
