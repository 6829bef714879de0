// Active-line table
module mee_active
  import mee_pkg::*;
#(
  // Under full load a write holds its entry for about 104 cycles, from its tweak to its memory request, so writes alone
  // need nine entries to start a line every 12 cycles, and the tenth keeps that rate through 24-cycle memory stalls.
  parameter int GENERAL_ENTRIES = 10,
  parameter int READ_ENTRIES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Entry for an arriving read
  input  logic [1:0] arrival_claims,
  input  logic write_urgent,
  input  logic arrival_alloc,
  input  logic [5:0] arrival_line,
  input  logic [4:0] arrival_key,
  input  logic [31:0] arrival_tag,
  input  logic arrival_hashed,
  output logic [3:0] arrival_entry,
  output logic [4:0] arrival_room,

  // Parked tweak from the line buffer
  input  logic arrival_tweak_valid,
  input  logic [3:0] arrival_tweak_entry,
  input  logic [127:0] arrival_tweak,
  output logic tweak_held,

  // Arriving ciphertext written
  input  logic arrival_done,
  input  logic [3:0] arrival_done_entry,

  // Entry for a write's tweak
  output logic write_room,
  output logic [3:0] write_entry,
  input  logic write_alloc,
  input  logic [5:0] write_line,

  // Key of a write, a cycle after its entry
  input  logic write_info_valid,
  input  logic [3:0] write_info_entry,
  input  logic [4:0] write_info_key,

  // Tweak result from the ring exit, matched a cycle ahead
  input  logic lookahead_tweak_pass,
  input  logic [5:0] lookahead_line,
  input  logic [127:0] exit_tweak,
  output logic exit_tweak_hit,

  // Next line for the data feeder
  output logic feed_valid,
  output logic [3:0] feed_entry,
  input  logic feed_take,
  output logic [5:0] feed_line,
  output logic [4:0] feed_key,
  output logic feed_write,
  input  logic [3:0] feed_tweak_entry,
  output logic [127:0] feed_tweak,

  // Hash start from the line buffer
  output logic hash_valid,
  output logic [3:0] hash_entry,
  output logic [5:0] hash_line,
  input  logic hash_start,
  input  logic [3:0] hash_start_entry,
  input  logic [3:0] hash_info_entry,
  output logic [4:0] hash_key,

  // Hash result
  input  logic hash_done,
  input  logic [3:0] hash_done_entry,
  input  logic [63:0] hash_value,

  // Tag blocks
  output logic tag_valid,
  output logic [3:0] tag_entry,
  input  logic tag_take,
  input  logic [3:0] tag_take_entry,
  input  logic [3:0] tag_read_entry,
  output logic [63:0] tag_hash,
  output logic [4:0] tag_key,
  output logic [5:0] tag_line,
  output logic tag_write,

  // Look-up for the block that leaves the ring next
  input  logic early_lookahead_valid,
  input  logic [3:0] early_lookahead_entry,
  input  logic [3:0] next_lookahead_entry,
  output logic [127:0] lookahead_tweak,
  output logic [31:0] lookahead_tag,
  output logic [4:0] lookahead_key,
  output logic lookahead_write,
  output logic lookahead_collected,
  output logic lookahead_checked,
  output logic lookahead_matched,

  // Exit events
  input  logic collected_valid,
  input  logic [3:0] collected_entry,
  input  logic tag_done_valid,
  input  logic [3:0] tag_done_entry,
  input  logic tag_done_write,
  input  logic [31:0] tag_done_value,
  input  logic tag_done_match,

  // Tag of a write's memory request
  input  logic [5:0] send_line,
  output logic [3:0] send_entry,
  output logic [31:0] send_tag,

  // Entries freed
  input  logic free_read_valid,
  input  logic [3:0] free_read_entry,
  input  logic free_write_valid,
  input  logic [3:0] free_write_entry
);

  localparam int ENTRIES = GENERAL_ENTRIES + READ_ENTRIES;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Line fields
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] write_q;
  logic [5:0] line_q [ENTRIES];
  logic [4:0] key_q [ENTRIES];

  // Progress of each line
  logic [ENTRIES-1:0] data_in_q;
  logic [ENTRIES-1:0] tweak_ready_q;
  logic [ENTRIES-1:0] fed_q;
  logic [ENTRIES-1:0] hash_wait_q;
  logic [ENTRIES-1:0] hashed_q;
  logic [ENTRIES-1:0] hash_ready_q;
  logic [ENTRIES-1:0] tag_started_q;
  logic [ENTRIES-1:0] collected_q;
  logic [ENTRIES-1:0] checked_q;
  logic [ENTRIES-1:0] matched_q;

  // Secret and check values
  logic [127:0] tweak_q [ENTRIES];
  logic [63:0] hash_q [ENTRIES];
  logic [31:0] tag_q [ENTRIES];

  // Age order
  // The bit of pair i < j is set when entry i was taken before entry j.
  logic [PAIRS-1:0] older_q;
  logic [ENTRIES-1:0] age [ENTRIES];

  logic [ENTRIES-1:0] arrival_select;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] taken_select;
  logic [ENTRIES-1:0] write_info_select;
  logic [ENTRIES-1:0] arrival_tweak_select;
  logic [ENTRIES-1:0] tweak_load;
  logic [ENTRIES-1:0] arrival_done_select;
  logic [ENTRIES-1:0] exit_tweak_select;
  logic [ENTRIES-1:0] feed_select;
  logic [ENTRIES-1:0] hash_start_select;
  logic [ENTRIES-1:0] hash_done_select;
  logic [ENTRIES-1:0] tag_select;
  logic [ENTRIES-1:0] collected_select;
  logic [ENTRIES-1:0] tag_done_select;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] line_next_hit;
  logic [ENTRIES-1:0] line_hit_q;
  logic tweak_hit_q;

  // Decode an entry number
  function automatic logic [ENTRIES-1:0] decode(input logic [3:0] entry);
    logic [ENTRIES-1:0] result;
    for (int e = 0; e < ENTRIES; e++) begin
      result[e] = entry == 4'(e);
    end
    return result;
  endfunction

  // Number the pair i < j in the age vector
  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Decode the single-entry updates
  always_comb begin
    arrival_select = {ENTRIES{arrival_alloc}} & decode(arrival_entry);
    write_select = {ENTRIES{write_alloc}} & decode(write_entry);
    write_info_select = {ENTRIES{write_info_valid}} & decode(write_info_entry);
    arrival_tweak_select = {ENTRIES{arrival_tweak_valid}} & decode(arrival_tweak_entry);
    arrival_done_select = {ENTRIES{arrival_done}} & decode(arrival_done_entry);
    feed_select = {ENTRIES{feed_take}} & decode(feed_entry);
    hash_start_select = {ENTRIES{hash_start}} & decode(hash_start_entry);
    hash_done_select = {ENTRIES{hash_done}} & decode(hash_done_entry);
    tag_select = {ENTRIES{tag_take}} & decode(tag_take_entry);
    collected_select = {ENTRIES{collected_valid}} & decode(collected_entry);
    tag_done_select = {ENTRIES{tag_done_valid}} & decode(tag_done_entry);
    free_select = ({ENTRIES{free_read_valid}} & decode(free_read_entry)) | ({ENTRIES{free_write_valid}} & decode(free_write_entry));
  end

  assign taken_select = arrival_select | write_select;

  // Match a leaving tweak to its line a cycle ahead
  // A read that takes its entry in the look-up cycle must still find its tweak at the exit, so its arrival line is
  // matched directly. A tweak whose line takes its entry in the exit cycle itself is parked and read back.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (arrival_select[e]) begin
        line_next_hit[e] = arrival_line == lookahead_line;
      end else begin
        line_next_hit[e] = valid_q[e] && line_q[e] == lookahead_line;
      end
    end
  end

  // Keep the match only for a tweak, so that it also stands for the tweak's exit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_hit_q <= '0;
      tweak_hit_q <= 1'b0;
    end else begin
      line_hit_q <= {ENTRIES{lookahead_tweak_pass}} & line_next_hit;
      tweak_hit_q <= |line_next_hit;
    end
  end

  assign exit_tweak_select = line_hit_q;
  assign exit_tweak_hit = tweak_hit_q;

  // Count free entries of each class
  logic [ENTRIES-1:0] free_now;
  logic [3:0] free_general;
  logic [3:0] free_reserved;
  logic [3:0] lowest_read;
  logic [3:0] lowest_general;
  logic [3:0] highest_general;

  assign free_now = ~valid_q;

  always_comb begin
    free_general = '0;
    free_reserved = '0;
    lowest_read = '0;
    lowest_general = '0;
    highest_general = '0;
    for (int e = 0; e < GENERAL_ENTRIES; e++) begin
      free_general = free_general + 4'(free_now[e]);
      if (free_now[e]) begin
        highest_general = 4'(e);
      end
    end
    for (int e = GENERAL_ENTRIES - 1; e >= 0; e--) begin
      if (free_now[e]) begin
        lowest_general = 4'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= GENERAL_ENTRIES; e--) begin
      free_reserved = free_reserved + 4'(free_now[e]);
      if (free_now[e]) begin
        lowest_read = 4'(e);
      end
    end
  end

  // Choose an arriving read's entry, read entries first
  assign arrival_entry = (free_reserved != 4'd0) ? lowest_read : lowest_general;

  // Reserve general entries for claimed arrivals
  logic [3:0] reserve_general;

  assign reserve_general = (4'(arrival_claims) > free_reserved) ? 4'(arrival_claims) - free_reserved : 4'd0;
  assign write_room = free_general > reserve_general;
  assign write_entry = highest_general;

  // Count the room left for arrivals
  // From 32 cycles before a write's promotion, arrivals are left the read entries only.
  logic [4:0] room_usable;
  logic [4:0] room_used;

  assign room_usable = write_urgent ? 5'(free_reserved) : 5'(free_general) + 5'(free_reserved);
  assign room_used = 5'(arrival_alloc) + 5'(write_alloc);
  assign arrival_room = (room_usable > room_used) ? room_usable - room_used : 5'd0;

  // Update the entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      write_q <= '0;
      data_in_q <= '0;
      tweak_ready_q <= '0;
      fed_q <= '0;
      hash_wait_q <= '0;
      hashed_q <= '0;
      hash_ready_q <= '0;
      tag_started_q <= '0;
      collected_q <= '0;
      checked_q <= '0;
      matched_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (arrival_select[e]) begin
          valid_q[e] <= 1'b1;
          write_q[e] <= 1'b0;
          data_in_q[e] <= arrival_done_select[e];
          tweak_ready_q[e] <= 1'b0;
          fed_q[e] <= 1'b0;
          hash_wait_q[e] <= !arrival_hashed;
          hashed_q[e] <= arrival_hashed;
          hash_ready_q[e] <= 1'b0;
          tag_started_q[e] <= 1'b0;
          collected_q[e] <= 1'b0;
          checked_q[e] <= 1'b0;
          matched_q[e] <= 1'b0;
        end else if (write_select[e]) begin
          valid_q[e] <= 1'b1;
          write_q[e] <= 1'b1;
          data_in_q[e] <= 1'b1;
          tweak_ready_q[e] <= 1'b0;
          fed_q[e] <= 1'b0;
          hash_wait_q[e] <= 1'b0;
          hashed_q[e] <= 1'b0;
          hash_ready_q[e] <= 1'b0;
          tag_started_q[e] <= 1'b0;
          collected_q[e] <= 1'b0;
          checked_q[e] <= 1'b0;
          matched_q[e] <= 1'b0;
        end else begin
          if (free_select[e]) begin
            valid_q[e] <= 1'b0;
          end
          if (arrival_done_select[e]) begin
            data_in_q[e] <= 1'b1;
          end
          if (tweak_load[e]) begin
            tweak_ready_q[e] <= 1'b1;
          end
          if (feed_select[e]) begin
            fed_q[e] <= 1'b1;
          end
          if (hash_start_select[e]) begin
            hash_wait_q[e] <= 1'b0;
            hashed_q[e] <= 1'b1;
          end else if (collected_select[e] && write_q[e]) begin
            hash_wait_q[e] <= 1'b1;
          end
          if (hash_done_select[e]) begin
            hash_ready_q[e] <= 1'b1;
          end
          if (tag_select[e]) begin
            tag_started_q[e] <= 1'b1;
          end
          if (collected_select[e]) begin
            collected_q[e] <= 1'b1;
          end
          if (tag_done_select[e]) begin
            checked_q[e] <= 1'b1;
            matched_q[e] <= tag_done_match;
          end
        end
      end
    end
  end

  // Track the age order
  // Only pairs of valid entries are ever compared, and their order is antisymmetric, so each pair keeps one bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (taken_select[j]) begin
          older_q[pair(i, j)] <= valid_q[i] || (arrival_select[i] && write_select[j]);
        end else if (taken_select[i]) begin
          older_q[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          age[i][j] = older_q[pair(i, j)];
        end else if (i > j) begin
          age[i][j] = !older_q[pair(j, i)];
        end else begin
          age[i][j] = 1'b0;
        end
      end
    end
  end

  // Store a new entry's line fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (arrival_select[e]) begin
        line_q[e] <= arrival_line;
        key_q[e] <= arrival_key;
      end else if (write_select[e]) begin
        line_q[e] <= write_line;
      end else if (write_info_select[e]) begin
        key_q[e] <= write_info_key;
      end
    end
  end

  // Hold a parked tweak back
  // One shared bus loads every tweak entry, and a tweak from the ring takes it first. A parked tweak moved in from
  // the line buffer in the same cycle waits here until a cycle without a ring tweak. Parked tweaks come at least
  // two cycles apart, and the line buffer holds back the next one while this register is full.
  logic exit_tweak_load;
  logic held_load;
  logic held_valid_q;
  logic [3:0] held_entry_q;
  logic [127:0] held_tweak_q;
  logic held_clk;

  assign exit_tweak_load = |exit_tweak_select;
  assign held_load = arrival_tweak_valid && exit_tweak_load;
  assign tweak_held = held_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_entry_q <= '0;
    end else if (held_load) begin
      held_valid_q <= 1'b1;
      held_entry_q <= arrival_tweak_entry;
    end else if (!exit_tweak_load) begin
      held_valid_q <= 1'b0;
    end
  end

  mee_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_tweak_q <= rst_n ? arrival_tweak : '0;
  end

  // Choose the tweak to load, ring first
  logic [127:0] tweak_next;
  logic [127:0] tweak_bus;
  logic [63:0] hash_next;

  always_comb begin
    if (exit_tweak_load) begin
      tweak_load = exit_tweak_select;
      tweak_next = exit_tweak;
    end else if (held_valid_q) begin
      tweak_load = decode(held_entry_q);
      tweak_next = held_tweak_q;
    end else begin
      tweak_load = arrival_tweak_select;
      tweak_next = arrival_tweak;
    end
  end

  assign tweak_bus = rst_n ? tweak_next : '0;
  assign hash_next = rst_n ? hash_value : '0;

  // Store tweak, hash and tag, zeroed in reset
  for (genvar e = 0; e < ENTRIES; e++) begin : g_secret
    logic tweak_clk;
    logic hash_clk;
    logic tag_clk;
    logic tag_load;
    logic take_done;
    logic [127:0] tweak;
    logic [63:0] hash;
    logic [31:0] tag;

    mee_clock_gate u_tweak_gate (
      .clk(clk),
      .enable(tweak_load[e] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(tweak_clk)
    );

    always_ff @(posedge tweak_clk) begin
      tweak <= tweak_bus;
    end

    mee_clock_gate u_hash_gate (
      .clk(clk),
      .enable(hash_done_select[e] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(hash_clk)
    );

    always_ff @(posedge hash_clk) begin
      hash <= hash_next;
    end

    // Take a read's stored tag or a write's computed one
    assign tag_load = arrival_select[e] || (tag_done_select[e] && tag_done_write);
    assign take_done = rst_n && !arrival_select[e];

    mee_clock_gate u_tag_gate (
      .clk(clk),
      .enable(tag_load || !rst_n),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= ({32{rst_n && arrival_select[e]}} & arrival_tag) | ({32{take_done}} & tag_done_value);
    end

    assign tweak_q[e] = tweak;
    assign hash_q[e] = hash;
    assign tag_q[e] = tag;
  end

  // Pick the oldest request
  // Promotion only decides when a write takes its entry. Once in the table every line is served in entry order, so a
  // stream of promoted writes cannot pass a read that took its entry before them.
  function automatic logic [4:0] oldest(input logic [ENTRIES-1:0] request, input logic [ENTRIES-1:0] order [ENTRIES]);
    logic [4:0] choice;
    logic beaten;
    choice = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      beaten = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (request[j] && order[j][i]) begin
          beaten = 1'b1;
        end
      end
      if (request[i] && !beaten) begin
        choice = {1'b1, 4'(i)};
      end
    end
    return choice;
  endfunction

  // Pick the next line for the feeder
  // A line qualifies once its data is in the line buffer, its tweak is stored or leaving the ring now, and, for a
  // read, its ciphertext has been hashed.
  logic [ENTRIES-1:0] feed_request;
  logic [4:0] feed_choice;
  logic feed_valid_q;
  logic [3:0] feed_entry_q;
  logic hash_valid_q;
  logic [3:0] hash_entry_q;
  logic tag_valid_q;
  logic [3:0] tag_entry_q;

  assign feed_request = valid_q & data_in_q & (tweak_ready_q | exit_tweak_select) & ~fed_q & (write_q | hashed_q);
  assign feed_choice = oldest(feed_request, age);
  assign feed_valid = feed_valid_q;
  assign feed_entry = feed_entry_q;

  // Pick the next line to hash
  logic [ENTRIES-1:0] hash_request;
  logic [4:0] hash_choice;

  assign hash_request = valid_q & hash_wait_q & (data_in_q & ~write_q | collected_q & write_q);
  assign hash_choice = oldest(hash_request, age);
  assign hash_valid = hash_valid_q;
  assign hash_entry = hash_entry_q;

  // Pick the next tag block, counting a finishing hash
  logic [ENTRIES-1:0] tag_request;
  logic [4:0] tag_choice;

  assign tag_request = valid_q & (hash_ready_q | hash_done_select) & ~tag_started_q;
  assign tag_choice = oldest(tag_request, age);
  assign tag_valid = tag_valid_q;
  assign tag_entry = tag_entry_q;

  // Register the three choices
  // A choice is made from the registered flags and not in the cycle that takes the previous one, so it never names a line already served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
      feed_entry_q <= '0;
      hash_valid_q <= 1'b0;
      hash_entry_q <= '0;
      tag_valid_q <= 1'b0;
      tag_entry_q <= '0;
    end else begin
      feed_valid_q <= feed_choice[4] && !feed_take;
      feed_entry_q <= feed_choice[3:0];
      hash_valid_q <= hash_choice[4] && !hash_start;
      hash_entry_q <= hash_choice[3:0];
      tag_valid_q <= tag_choice[4] && !tag_take;
      tag_entry_q <= tag_choice[3:0];
    end
  end

  // Find a write's entry by its line
  logic [ENTRIES-1:0] send_hit;

  always_comb begin
    send_hit = '0;
    send_entry = '0;
    for (int e = 0; e < GENERAL_ENTRIES; e++) begin
      send_hit[e] = valid_q[e] && write_q[e] && line_q[e] == send_line;
      if (send_hit[e]) begin
        send_entry = 4'(e);
      end
    end
  end

  // Read the fields as AND-OR trees
  // The one-hot form maps to far fewer cells than an indexed array read.
  logic [ENTRIES-1:0] feed_read;
  logic [ENTRIES-1:0] feed_tweak_read;
  logic [ENTRIES-1:0] hash_read;
  logic [ENTRIES-1:0] hash_info_read;
  logic [ENTRIES-1:0] tag_read;
  logic [ENTRIES-1:0] lookahead_read;

  assign feed_read = decode(feed_entry_q);
  assign feed_tweak_read = decode(feed_tweak_entry);
  assign hash_read = decode(hash_entry_q);
  assign hash_info_read = decode(hash_info_entry);
  assign tag_read = decode(tag_read_entry);

  // Decode the look-up's entry a cycle ahead
  // The ring names the block one edge before it reaches the look-up, so the select leaves a register and the
  // decode stays out of the look-up cycle. The register has no reset, because it is loaded at every edge and read
  // only in a look-up cycle.
  always_ff @(posedge clk) begin
    lookahead_read <= decode(next_lookahead_entry);
  end

  // Select the look-up's tweak a cycle ahead
  // T is written once, before its line's data blocks enter the ring, so the copy taken while the block is in stage 3's
  // end rank equals the entry at the exit. The copy is a tweak, so reset clears it. The index and its valid bit load
  // at every edge, like the decode above.
  logic early_valid_q;
  logic [ENTRIES-1:0] early_read;
  logic [127:0] early_tweak;
  logic early_clk;

  always_ff @(posedge clk) begin
    early_valid_q <= early_lookahead_valid;
    early_read <= decode(early_lookahead_entry);
  end

  always_comb begin
    early_tweak = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      early_tweak = early_tweak | ({128{early_read[e]}} & tweak_q[e]);
    end
  end

  mee_clock_gate u_early_gate (
    .clk(clk),
    .enable(early_valid_q || !rst_n),
    .scan_en(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    lookahead_tweak <= rst_n ? early_tweak : '0;
  end

  always_comb begin
    feed_line = '0;
    feed_key = '0;
    feed_tweak = '0;
    hash_line = '0;
    hash_key = '0;
    tag_hash = '0;
    tag_key = '0;
    tag_line = '0;
    lookahead_tag = '0;
    lookahead_key = '0;
    send_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      feed_line = feed_line | ({6{feed_read[e]}} & line_q[e]);
      feed_key = feed_key | ({5{feed_read[e]}} & key_q[e]);
      feed_tweak = feed_tweak | ({128{feed_tweak_read[e]}} & tweak_q[e]);
      hash_line = hash_line | ({6{hash_read[e]}} & line_q[e]);
      hash_key = hash_key | ({5{hash_info_read[e]}} & key_q[e]);
      tag_hash = tag_hash | ({64{tag_read[e]}} & hash_q[e]);
      tag_key = tag_key | ({5{tag_read[e]}} & key_q[e]);
      tag_line = tag_line | ({6{tag_read[e]}} & line_q[e]);
      lookahead_tag = lookahead_tag | ({32{lookahead_read[e]}} & tag_q[e]);
      lookahead_key = lookahead_key | ({5{lookahead_read[e]}} & key_q[e]);
      send_tag = send_tag | ({32{send_hit[e]}} & tag_q[e]);
    end
  end

  assign feed_write = |(feed_read & write_q);
  assign tag_write = |(tag_read & write_q);
  assign lookahead_write = |(lookahead_read & write_q);
  assign lookahead_collected = |(lookahead_read & collected_q);
  assign lookahead_checked = |(lookahead_read & checked_q);
  assign lookahead_matched = |(lookahead_read & matched_q);

endmodule
