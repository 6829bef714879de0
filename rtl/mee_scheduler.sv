// Ring slot scheduler and data feeder
module mee_scheduler
  import mee_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Ring entry
  input  logic entry_ready,
  output logic entry_valid,
  output logic [127:0] entry_state,
  output ring_meta_t entry_meta,

  // Line-buffer use by ring exits
  output logic line_buffer_exit_soon,
  output logic line_buffer_exit_now,

  // Tweak queues
  input  logic read_tweak_valid,
  input  logic [5:0] read_tweak_index,
  output logic read_tweak_pop,
  input  logic write_tweak_valid,
  input  logic write_tweak_promoted,
  input  logic [5:0] write_tweak_index,
  output logic write_tweak_pop,

  // Active-line entry for a write
  input  logic write_room,
  input  logic [3:0] write_entry,
  output logic write_alloc,
  output logic [5:0] write_line,

  // Shared look-up of key and address
  output logic lookup_busy,
  output logic [5:0] lookup_index,
  input  logic [4:0] lookup_key,
  input  logic [127:0] tweak_input,
  output logic write_info_valid,
  output logic [3:0] write_info_entry,

  // Tag blocks
  input  logic tag_valid,
  input  logic [3:0] tag_entry,
  input  logic hash_done,
  input  logic [3:0] hash_done_entry,
  output logic tag_take,
  output logic [3:0] tag_take_entry,
  output logic [3:0] tag_read_entry,
  input  logic [63:0] tag_hash,
  input  logic [4:0] tag_key,
  input  logic [5:0] tag_line,
  input  logic tag_write,

  // Data lines for the feeder
  input  logic feed_valid,
  input  logic [3:0] feed_entry,
  input  logic [5:0] feed_line,
  input  logic [4:0] feed_key,
  input  logic feed_write,
  output logic feed_take,
  output logic [3:0] feed_tweak_entry,
  input  logic [127:0] feed_tweak,
  output logic feed_request,
  output logic [5:0] feed_address,
  input  logic feed_grant,
  input  logic clear_busy,
  input  logic mesh_write,
  output logic feed_early_request,
  input  logic feed_early_grant,
  input  logic [511:0] line_data,

  // Tweak mask of the block being formed
  output logic [127:0] entry_tweak,
  output logic [1:0] entry_block,
  input  logic [127:0] entry_mask
);

  localparam int EXIT_LEAD = RING_LATENCY - 3;
  localparam int EXIT_NOW = RING_LATENCY - 1;

  // Block classes
  localparam logic [1:0] CLASS_READ_TWEAK = 2'd0;
  localparam logic [1:0] CLASS_WRITE_TWEAK = 2'd1;
  localparam logic [1:0] CLASS_TAG = 2'd2;
  localparam logic [1:0] CLASS_DATA = 2'd3;

  // Record the slot history
  logic [RING_RANKS-1:0] entered_q;
  logic [EXIT_NOW:0] buffer_use_q;
  logic entry_buffer_use_q;
  logic slot_free;
  logic feed_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered_q <= '0;
      buffer_use_q <= '0;
    end else begin
      entered_q <= {entered_q[RING_RANKS-2:0], entry_valid && entry_ready};
      buffer_use_q <= {buffer_use_q[EXIT_NOW-1:0], entry_valid && entry_ready && entry_buffer_use_q};
    end
  end

  // Find the free slots
  // The slot two cycles ahead is taken by a block that entered eight cycles ago.
  assign slot_free = !entered_q[RING_RANKS-3];
  assign line_buffer_exit_soon = buffer_use_q[EXIT_LEAD];
  assign line_buffer_exit_now = buffer_use_q[EXIT_NOW];

  // Free the line buffer for the feeder
  // The exit is taken from the slot history rather than from the exit itself to keep the exit's look-ups off this path.
  assign feed_free = !clear_busy && !mesh_write && !line_buffer_exit_now;

  // Feeder state
  logic [511:0] feed_data_q;
  logic [127:0] feed_tweak_q;
  logic [5:0] feed_line_q;
  logic [3:0] feed_entry_q;
  logic [4:0] feed_key_q;
  logic feed_write_q;
  logic [2:0] feed_left_q;
  logic loading_q;
  logic [3:0] loading_entry_q;
  logic [5:0] loading_line_q;
  logic [4:0] loading_key_q;
  logic loading_write_q;
  logic last_pending_q;
  logic data_ready;
  logic [1:0] data_block;

  logic feed_start;
  logic feed_now;

  // Offer a data block while one is left
  // A line whose load starts now can give its block 0 at once, because the second stage then takes it from the line
  // buffer's output.
  assign data_ready = last_pending_q || (feed_left_q != 3'd0) || (feed_now && feed_free);
  assign data_block = last_pending_q ? 2'd3 : 2'(3'd4 - feed_left_q);

  // Choose the block for the slot two cycles ahead
  logic pick_promoted;
  logic pick_read;
  logic pick_tag;
  logic pick_data;
  logic pick_write;
  logic tag_ready;
  logic [3:0] tag_choice;

  assign tag_ready = tag_valid || hash_done;
  assign tag_choice = tag_valid ? tag_entry : hash_done_entry;

  always_comb begin
    pick_promoted = 1'b0;
    pick_read = 1'b0;
    pick_tag = 1'b0;
    pick_data = 1'b0;
    pick_write = 1'b0;
    if (slot_free) begin
      if (write_tweak_valid && write_tweak_promoted && write_room) begin
        pick_promoted = 1'b1;
      end else if (read_tweak_valid) begin
        pick_read = 1'b1;
      end else if (tag_ready) begin
        pick_tag = 1'b1;
      end else if (data_ready) begin
        pick_data = 1'b1;
      end else if (write_tweak_valid && write_room) begin
        pick_write = 1'b1;
      end
    end
  end

  assign read_tweak_pop = pick_read;
  assign write_tweak_pop = pick_promoted || pick_write;
  assign write_alloc = write_tweak_pop;
  assign write_line = write_tweak_index;
  assign tag_take = pick_tag;
  assign tag_take_entry = tag_choice;

  // Load the next line
  // A load is asked for once the current line has no block left, and early in every cycle in which only the last
  // block is left, because ring exits and mesh writes often took both the pick cycle and the one after it. A load
  // that lands before that block is picked moves the block, masked, to a register of its own.
  assign feed_now = feed_valid && !loading_q && feed_left_q == 3'd0;
  assign feed_request = feed_now;
  assign feed_early_request = feed_valid && !loading_q && feed_left_q == 3'd1 && !last_pending_q;
  assign feed_address = feed_line;
  assign feed_start = (feed_request && feed_grant) || (feed_early_request && feed_early_grant);
  assign feed_take = feed_start;
  assign feed_tweak_entry = loading_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      loading_entry_q <= '0;
      loading_line_q <= '0;
      loading_key_q <= '0;
      loading_write_q <= 1'b0;
      feed_left_q <= '0;
      last_pending_q <= 1'b0;
    end else begin
      loading_q <= feed_start;
      if (feed_start) begin
        loading_entry_q <= feed_entry;
        loading_line_q <= feed_line;
        loading_key_q <= feed_key;
        loading_write_q <= feed_write;
      end
      if (feed_start) begin
        feed_left_q <= (pick_data && feed_left_q == 3'd0) ? 3'd3 : 3'd4;
        last_pending_q <= feed_left_q == 3'd1 && !pick_data;
      end else if (pick_data && last_pending_q) begin
        last_pending_q <= 1'b0;
      end else if (pick_data) begin
        feed_left_q <= feed_left_q - 3'd1;
      end
    end
  end

  // Capture the line and its tweak, zeroed in reset
  logic feed_clk;

  mee_clock_gate u_feed_gate (
    .clk(clk),
    .enable(loading_q || !rst_n),
    .scan_en(scan_en),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (!rst_n) begin
      feed_data_q <= '0;
      feed_tweak_q <= '0;
      feed_line_q <= '0;
      feed_entry_q <= '0;
      feed_key_q <= '0;
      feed_write_q <= 1'b0;
    end else begin
      feed_data_q <= line_data;
      feed_tweak_q <= feed_tweak;
      feed_line_q <= loading_line_q;
      feed_entry_q <= loading_entry_q;
      feed_key_q <= loading_key_q;
      feed_write_q <= loading_write_q;
    end
  end

  // Keep the last block, masked
  logic last_clk;
  logic [127:0] last_mask;
  logic [127:0] last_data_q;
  logic [5:0] last_line_q;
  logic [3:0] last_entry_q;
  logic [4:0] last_key_q;
  logic last_write_q;

  assign last_mask = {feed_tweak_q[124:0], 3'b0} ^ ({128{feed_tweak_q[127]}} & 128'h21c) ^ ({128{feed_tweak_q[126]}} & 128'h10e) ^ ({128{feed_tweak_q[125]}} & 128'h87);

  mee_clock_gate u_last_gate (
    .clk(clk),
    .enable((loading_q && last_pending_q) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (!rst_n) begin
      last_data_q <= '0;
      last_line_q <= '0;
      last_entry_q <= '0;
      last_key_q <= '0;
      last_write_q <= 1'b0;
    end else begin
      last_data_q <= feed_data_q[511:384] ^ last_mask;
      last_line_q <= feed_line_q;
      last_entry_q <= feed_entry_q;
      last_key_q <= feed_key_q;
      last_write_q <= feed_write_q;
    end
  end

  // Record the pick for the second stage
  logic form_valid_q;
  logic [1:0] form_class_q;
  logic [5:0] form_line_q;
  logic [3:0] form_entry_q;
  logic [1:0] form_block_q;
  logic form_fresh_q;
  logic form_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_fresh_q <= 1'b0;
      form_last_q <= 1'b0;
    end else begin
      form_fresh_q <= pick_data && feed_start && feed_left_q == 3'd0;
      form_last_q <= pick_data && last_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid_q <= 1'b0;
      form_class_q <= CLASS_READ_TWEAK;
      form_line_q <= '0;
      form_entry_q <= '0;
      form_block_q <= '0;
    end else begin
      form_valid_q <= pick_promoted || pick_read || pick_tag || pick_data || pick_write;
      form_block_q <= data_block;
      if (pick_read) begin
        form_class_q <= CLASS_READ_TWEAK;
        form_line_q <= read_tweak_index;
      end else if (pick_promoted || pick_write) begin
        form_class_q <= CLASS_WRITE_TWEAK;
        form_line_q <= write_tweak_index;
        form_entry_q <= write_entry;
      end else if (pick_tag) begin
        form_class_q <= CLASS_TAG;
        form_entry_q <= tag_choice;
      end else begin
        form_class_q <= CLASS_DATA;
      end
    end
  end

  // Form the entry state and description
  logic form_tweak;
  logic [127:0] form_state;
  ring_meta_t form_meta;

  assign form_tweak = form_valid_q && (form_class_q == CLASS_READ_TWEAK || form_class_q == CLASS_WRITE_TWEAK);
  assign lookup_busy = form_tweak;
  assign lookup_index = form_line_q;
  assign write_info_valid = form_valid_q && form_class_q == CLASS_WRITE_TWEAK;
  assign write_info_entry = form_entry_q;
  assign tag_read_entry = form_entry_q;

  // Zero the kept block's mask
  // The block was masked when it was kept.
  assign entry_tweak = form_fresh_q ? feed_tweak : feed_tweak_q & {128{!form_last_q}};
  assign entry_block = form_block_q;

  always_comb begin
    form_meta.block = '0;
    form_meta.active = form_entry_q;
    if (form_class_q == CLASS_TAG) begin
      form_state = {64'b0, tag_hash};
      form_meta.pass = PASS_TAG;
      form_meta.kind = KIND_MAC;
      form_meta.key = tag_key;
      form_meta.line = tag_line;
    end else if (form_class_q == CLASS_DATA) begin
      form_state = (form_fresh_q ? line_data[127:0] : (form_last_q ? last_data_q : feed_data_q[128*form_block_q +: 128])) ^ entry_mask;
      form_meta.pass = PASS_DATA;
      form_meta.kind = (form_fresh_q ? loading_write_q : (form_last_q ? last_write_q : feed_write_q)) ? KIND_DATA_ENC : KIND_DATA_DEC;
      form_meta.key = form_fresh_q ? loading_key_q : (form_last_q ? last_key_q : feed_key_q);
      form_meta.line = form_fresh_q ? loading_line_q : (form_last_q ? last_line_q : feed_line_q);
      form_meta.active = form_fresh_q ? loading_entry_q : (form_last_q ? last_entry_q : feed_entry_q);
      form_meta.block = form_block_q;
    end else begin
      form_state = tweak_input;
      form_meta.pass = PASS_TWEAK;
      form_meta.kind = KIND_TWEAK;
      form_meta.key = lookup_key;
      form_meta.line = form_line_q;
    end
  end

  // Present the block to the ring
  logic entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_buffer_use_q <= 1'b0;
    end else begin
      entry_valid <= form_valid_q;
      entry_buffer_use_q <= form_valid_q && (form_class_q == CLASS_READ_TWEAK || (form_class_q == CLASS_TAG && !tag_write) || (form_class_q == CLASS_DATA && form_block_q == 2'd3));
    end
  end

  mee_clock_gate u_entry_gate (
    .clk(clk),
    .enable(form_valid_q || !rst_n),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_state <= '0;
      entry_meta <= '0;
    end else begin
      entry_state <= form_state;
      entry_meta <= form_meta;
    end
  end

endmodule
