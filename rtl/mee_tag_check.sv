// Ring exit, collector, hash feed and tag check
module mee_tag_check
  import mee_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Ring exit
  input  logic exit_valid,
  input  logic [127:0] exit_state,
  input  ring_meta_t exit_meta,

  output logic [3:0] exit_entry,

  // Active-line entry of the block that leaves next
  input  logic lookahead_valid,
  input  logic [3:0] lookahead_entry,
  input  logic [127:0] lookahead_mask,
  input  logic [31:0] lookahead_tag,
  input  logic [4:0] lookahead_key,
  input  logic lookahead_write,
  input  logic lookahead_collected,
  input  logic lookahead_checked,
  input  logic lookahead_matched,

  // Tweak results
  output logic tweak_valid,
  input  logic tweak_hit,
  output logic park_valid,
  output logic [5:0] park_index,

  // Line-buffer write at the exit
  output logic buffer_valid,
  output logic buffer_write,
  output logic buffer_low_only,
  output logic [5:0] buffer_address,
  output logic [511:0] buffer_data,

  // Collected lines and tags
  output logic collected_valid,
  output logic [3:0] collected_entry,
  output logic tag_done_valid,
  output logic tag_done_write,
  output logic [31:0] tag_done_value,
  output logic tag_done_match,
  output logic tagged_valid,
  output logic [5:0] tagged_index,

  // Read release, a cycle after the check
  output logic release_valid,
  output logic [3:0] release_entry,
  output logic [5:0] release_index,
  output logic release_poison,
  output logic release_read,

  // Hash feed
  input  logic hash_ready,
  output logic hash_start,
  output logic [4:0] hash_key,
  output logic [511:0] hash_line,
  output logic [3:0] hash_entry,
  input  logic arrival_hash_request,
  output logic arrival_hash_grant,
  input  logic [3:0] arrival_entry,
  input  logic [5:0] arrival_line,
  input  logic [4:0] arrival_key,
  output logic [5:0] hash_index,
  input  logic [511:0] arrival_data,
  input  logic waiting_valid,
  input  logic [3:0] waiting_entry,
  input  logic [5:0] waiting_line,
  output logic waiting_request,
  output logic [5:0] waiting_address,
  input  logic waiting_grant,
  output logic [3:0] hash_info_entry,
  input  logic [4:0] hash_info_key,
  output logic active_hash_start,
  output logic [3:0] active_hash_entry,
  input  logic [511:0] line_data
);

  logic exit_tweak_pass;
  logic exit_data;
  logic exit_tag;
  logic [127:0] block_value;
  logic last_block;
  logic [511:0] line_value;
  logic [31:0] tag_value;
  logic tag_match;
  logic lookahead_clk;
  logic same_entry;
  logic [127:0] exit_mask_q;
  logic [31:0] exit_tag_q;
  logic [4:0] exit_key_q;
  logic exit_write_q;
  logic exit_collected_q;
  logic exit_checked_q;
  logic exit_matched_q;

  assign exit_tweak_pass = exit_valid && exit_meta.pass == PASS_TWEAK;
  assign exit_data = exit_valid && exit_meta.pass == PASS_DATA;
  assign exit_tag = exit_valid && exit_meta.pass == PASS_TAG;
  assign exit_entry = exit_meta.active;
  assign block_value = exit_state ^ exit_mask_q;
  assign last_block = exit_data && exit_meta.block == 2'd3;

  // Register the exit's entry fields a cycle ahead
  // The table read and the wire to it take the whole cycle before the exit, so the exit only XORs with a registered
  // mask. A read's block 3 and its tag can leave in adjacent cycles, and the first one's update of the collected,
  // checked or matched flag reaches the table only as the second one leaves, so that update is taken from this exit.
  mee_clock_gate u_lookahead_gate (
    .clk(clk),
    .enable(lookahead_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(lookahead_clk)
  );

  assign same_entry = exit_meta.active == lookahead_entry;

  always_ff @(posedge lookahead_clk) begin
    if (!rst_n) begin
      exit_mask_q <= '0;
      exit_tag_q <= '0;
      exit_key_q <= '0;
      exit_write_q <= 1'b0;
      exit_collected_q <= 1'b0;
      exit_checked_q <= 1'b0;
      exit_matched_q <= 1'b0;
    end else begin
      exit_mask_q <= lookahead_mask;
      exit_tag_q <= lookahead_tag;
      exit_key_q <= lookahead_key;
      exit_write_q <= lookahead_write;
      exit_collected_q <= lookahead_collected || (last_block && same_entry);
      exit_checked_q <= lookahead_checked || (exit_tag && same_entry);
      exit_matched_q <= (exit_tag && same_entry) ? tag_match : lookahead_matched;
    end
  end

  // Send or park a tweak
  assign tweak_valid = exit_tweak_pass;
  assign park_valid = exit_tweak_pass && !tweak_hit;
  assign park_index = exit_meta.line;

  // Collect blocks 0 to 2
  logic [383:0] collected_q;
  logic collect_clk;

  mee_clock_gate u_collect_gate (
    .clk(clk),
    .enable((exit_data && !last_block) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(collect_clk)
  );

  // Write each block to its own slot
  // The slots are written with fixed selects because Yosys mis-sizes the mask of a variable part-select write
  // into a vector wider than the part, which cleared blocks 1 and 2 in the netlist.
  for (genvar block = 0; block < 3; block++) begin : g_collect
    always_ff @(posedge collect_clk) begin
      if (!rst_n) begin
        collected_q[128*block +: 128] <= '0;
      end else if (exit_meta.block == 2'(block)) begin
        collected_q[128*block +: 128] <= block_value;
      end
    end
  end

  assign line_value = {block_value, collected_q};

  // Drive the line-buffer port at the exit
  logic plain_read;

  assign buffer_valid = park_valid || last_block || plain_read;
  assign buffer_write = !plain_read;
  assign buffer_low_only = exit_tweak_pass;
  assign buffer_address = exit_meta.line;
  assign buffer_data = exit_tweak_pass ? {384'b0, exit_state} : line_value;

  assign collected_valid = last_block;
  assign collected_entry = exit_meta.active;

  // Compare a read's tag, keep a write's
  logic answer_valid;
  logic [5:0] answer_index;
  logic answer_poison;
  logic [3:0] answer_entry;

  assign tag_value = exit_state[127:96];
  assign tag_match = tag_value == exit_tag_q;
  assign tag_done_valid = exit_tag;
  assign tag_done_write = exit_write_q;
  assign tag_done_value = tag_value;
  assign tag_done_match = tag_match;
  assign tagged_valid = exit_tag && exit_write_q;
  assign tagged_index = exit_meta.line;

  // Answer a read once both its plaintext and its tag are in
  assign answer_valid = (exit_tag && !exit_write_q && exit_collected_q) || (last_block && !exit_write_q && exit_checked_q);
  assign answer_index = exit_meta.line;
  assign answer_poison = exit_tag ? !tag_match : !exit_matched_q;
  assign answer_entry = exit_meta.active;
  assign plain_read = exit_tag && !exit_write_q && exit_collected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_entry <= '0;
      release_index <= '0;
      release_poison <= 1'b0;
      release_read <= 1'b0;
    end else begin
      release_valid <= answer_valid;
      release_entry <= answer_entry;
      release_index <= answer_index;
      release_poison <= answer_poison;
      release_read <= plain_read;
    end
  end

  // Feed the hash
  // A line read back for the hash comes first. A line waiting in the line buffer holds its active-line entry, so it is
  // older than an arriving read and goes ahead of it. An arriving read goes ahead of a collected write, which then
  // waits in the line buffer.
  logic reading_q;
  logic [3:0] reading_entry_q;
  logic [5:0] reading_line_q;
  logic collector_request;
  logic collector_grant;

  assign collector_request = last_block && exit_write_q;
  assign collector_grant = collector_request && hash_ready && !reading_q && !arrival_hash_request;
  assign waiting_request = waiting_valid && hash_ready && !reading_q && !collector_request;
  assign arrival_hash_grant = arrival_hash_request && hash_ready && !reading_q && !waiting_request;
  assign waiting_address = waiting_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      reading_entry_q <= '0;
      reading_line_q <= '0;
    end else begin
      reading_q <= waiting_grant;
      if (waiting_grant) begin
        reading_entry_q <= waiting_entry;
        reading_line_q <= waiting_line;
      end
    end
  end

  // Select the hash inputs by request
  // Selecting by request rather than by grant keeps the exit's look-ups off the hash inputs. An arrival's request
  // always wins over the collector.
  assign hash_info_entry = reading_entry_q;
  assign hash_start = reading_q || arrival_hash_grant || collector_grant;
  assign hash_entry = reading_q ? reading_entry_q : (arrival_hash_request ? arrival_entry : exit_meta.active);
  assign hash_key = reading_q ? hash_info_key : (arrival_hash_request ? arrival_key : exit_key_q);
  assign hash_index = reading_q ? reading_line_q : (arrival_hash_request ? arrival_line : exit_meta.line);
  assign hash_line = reading_q ? line_data : (arrival_hash_request ? arrival_data : line_value);

  // Mark the line hashed
  // An arrival is marked when it takes its entry.
  assign active_hash_start = reading_q || collector_grant;
  assign active_hash_entry = reading_q ? reading_entry_q : exit_meta.active;

endmodule
