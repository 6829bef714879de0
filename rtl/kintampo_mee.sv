// Kintampo-MEE top level
module kintampo_mee
  import mee_pkg::*;
(
  input  logic mesh_req_valid,
  output logic mesh_req_ready,
  input  logic [1:0] mesh_req_op,
  input  logic [7:0] mesh_req_id,
  input  logic [39:0] mesh_req_addr,
  input  logic [4:0] mesh_req_key,
  input  logic [511:0] mesh_req_data,
  output logic mesh_rsp_valid,
  input  logic mesh_rsp_ready,
  output logic [1:0] mesh_rsp_op,
  output logic [7:0] mesh_rsp_id,
  output logic mesh_rsp_poison,
  output logic [511:0] mesh_rsp_data,
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic mem_req_write,
  output logic [6:0] mem_req_id,
  output logic [39:0] mem_req_addr,
  output logic [4:0] mem_req_key,
  output logic [511:0] mem_req_data,
  output logic [31:0] mem_req_tag,
  input  logic mem_rsp_valid,
  output logic mem_rsp_ready,
  input  logic [6:0] mem_rsp_id,
  input  logic [511:0] mem_rsp_data,
  input  logic [31:0] mem_rsp_tag,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Register the reset
  // The ready outputs take the pin itself, and every other register takes this copy.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // Tie the scan outputs
  // The chains are stitched after placement.
  assign scan_out = '0;

  // Mesh request register
  logic [1:0] request_op;
  logic [39:0] request_address;
  logic [4:0] request_key;
  logic [511:0] request_data;
  logic [7:0] request_id;
  logic reply_data;
  logic request_loaded;
  logic alloc_valid;
  logic write_valid;
  logic packet_valid;
  logic packet_done;

  // Pending-line table
  logic [5:0] alloc_index;
  logic [6:0] free_count;
  logic drained;
  logic read_tweak_valid;
  logic [5:0] read_tweak_index;
  logic read_tweak_pop;
  logic write_tweak_valid;
  logic write_tweak_promoted;
  logic write_tweak_near;
  logic [5:0] write_tweak_index;
  logic write_tweak_pop;
  logic [5:0] lookup_index;
  logic [4:0] lookup_key;
  logic [39:0] lookup_address;
  logic [5:0] arrival_index;
  logic [5:0] lookup_arrival_index;
  logic lookup_match;
  logic lookup_parked;
  logic [4:0] arrival_key;
  logic [5:0] hash_index;
  logic [39:0] hash_line_address;
  logic arrival_take;
  logic send_valid;
  logic [5:0] send_index;
  logic send_write;
  logic send_take;
  logic reply_valid;
  logic [5:0] reply_index;
  logic reply_take;
  logic [5:0] reply_take_index;
  logic [5:0] response_index;
  logic [1:0] response_op;
  logic response_poison;
  logic [7:0] response_mesh_id;
  logic free_valid;
  logic [5:0] free_index;

  // Configuration
  logic config_answer_valid;
  logic config_answer_poison;
  logic config_answer_sent;
  logic [KEY_IDS-1:0] key_loaded;
  logic [5:0] ring_key_write;
  logic [7:0] ring_key_address;
  logic [127:0] ring_key_data;
  logic hash_key_write;
  logic [7:0] hash_key_address;
  logic [63:0] hash_key_data;
  logic clear_valid;
  logic [5:0] clear_address;
  logic clear_done;
  logic generation;

  // Scheduler and ring
  logic entry_ready;
  logic entry_valid;
  logic [127:0] entry_state;
  ring_meta_t entry_meta;
  logic exit_valid;
  logic [127:0] exit_state;
  ring_meta_t exit_meta;
  logic lookahead_valid;
  ring_meta_t lookahead_meta;
  ring_meta_t next_lookahead_meta;
  logic early_lookahead_valid;
  ring_meta_t early_lookahead_meta;
  logic line_buffer_exit_soon;
  logic line_buffer_exit_now;
  logic tweak_held;
  logic lookup_busy;
  logic [5:0] schedule_lookup_index;
  logic [127:0] tweak_input;
  logic [127:0] entry_tweak;
  logic [1:0] entry_block;
  logic [127:0] entry_mask;

  // Active-line table
  logic [1:0] arrival_claims;
  logic [4:0] arrival_room;
  logic [5:0] arrival_buffer_index;
  logic [511:0] arrival_buffer_line;
  logic [3:0] arrival_entry;
  logic [31:0] arrival_tag;
  logic arrival_tweak_valid;
  logic [3:0] arrival_tweak_entry;
  logic arrival_done;
  logic [3:0] arrival_done_entry;
  logic write_room;
  logic [3:0] write_entry;
  logic write_alloc;
  logic [5:0] write_line;
  logic write_info_valid;
  logic [3:0] write_info_entry;
  logic tweak_valid;
  logic tweak_hit;
  logic lookahead_tweak_pass;
  logic feed_valid;
  logic [3:0] feed_entry;
  logic feed_take;
  logic [5:0] feed_line;
  logic [4:0] feed_key;
  logic feed_write;
  logic [3:0] feed_tweak_entry;
  logic [127:0] feed_tweak;
  logic waiting_valid;
  logic [3:0] waiting_entry;
  logic [5:0] waiting_line;
  logic [3:0] hash_info_entry;
  logic [4:0] hash_info_key;
  logic active_hash_start;
  logic [3:0] active_hash_entry;
  logic tag_valid;
  logic [3:0] tag_entry;
  logic tag_take;
  logic [3:0] tag_take_entry;
  logic [3:0] tag_read_entry;
  logic [63:0] tag_hash;
  logic [4:0] tag_key;
  logic [5:0] tag_line;
  logic [3:0] exit_entry;
  logic [127:0] lookahead_tweak;
  logic [127:0] lookahead_mask;
  logic [31:0] lookahead_tag;
  logic [4:0] lookahead_key;
  logic lookahead_write;
  logic lookahead_collected;
  logic lookahead_checked;
  logic lookahead_matched;
  logic collected_valid;
  logic [3:0] collected_entry;
  logic tag_done_valid;
  logic tag_done_write;
  logic [31:0] tag_done_value;
  logic tag_done_match;
  logic tagged_valid;
  logic [5:0] tagged_index;
  logic [3:0] release_entry;
  logic release_valid;
  logic [5:0] release_index;
  logic release_poison;
  logic release_read;
  logic buffer_write;
  logic tag_write;
  logic park_valid;
  logic [5:0] park_index;
  logic [5:0] send_line;
  logic [3:0] send_entry;
  logic [31:0] send_tag;
  logic write_sent;
  logic [5:0] write_sent_index;
  logic [3:0] write_sent_entry;

  // Hash
  logic hash_ready;
  logic hash_start;
  logic [4:0] hash_key;
  logic [5:0] hash_line_index;
  logic [511:0] hash_line;
  logic [3:0] hash_entry;
  logic hash_select_valid;
  logic [2:0] hash_select_index;
  logic [4:0] hash_select_key;
  logic [63:0] hash_word;
  logic [63:0] hash_address_term;
  logic hash_done;
  logic [63:0] hash_value;
  logic [3:0] hash_done_entry;
  logic arrival_hash_request;
  logic arrival_hash_grant;
  logic [511:0] arrival_line;

  // Line buffer
  logic buffer_valid;
  logic buffer_low_only;
  logic [5:0] buffer_address;
  logic [511:0] buffer_data;
  logic feed_request;
  logic [5:0] feed_address;
  logic feed_grant;
  logic feed_early_request;
  logic feed_early_grant;
  logic reply_request;
  logic [5:0] reply_address;
  logic reply_grant;
  logic arrival_buffer_request;
  logic arrival_buffer_write;
  logic arrival_buffer_grant;
  logic send_read_request;
  logic [5:0] send_read_address;
  logic send_read_grant;
  logic waiting_request;
  logic [5:0] waiting_address;
  logic waiting_grant;
  logic [511:0] line_data;

  mee_mesh_port u_mesh_port (
    .clk(clk),
    .rst_n(reset_q),
    .reset_pin(rst_n),
    .scan_en(scan_en),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_ready(mesh_req_ready),
    .mesh_req_op(mesh_req_op),
    .mesh_req_id(mesh_req_id),
    .mesh_req_addr(mesh_req_addr),
    .mesh_req_key(mesh_req_key),
    .mesh_req_data(mesh_req_data),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_ready(mesh_rsp_ready),
    .mesh_rsp_op(mesh_rsp_op),
    .mesh_rsp_id(mesh_rsp_id),
    .mesh_rsp_poison(mesh_rsp_poison),
    .mesh_rsp_data(mesh_rsp_data),
    .request_op(request_op),
    .request_address(request_address),
    .request_key(request_key),
    .request_data(request_data),
    .request_id(request_id),
    .request_loaded(request_loaded),
    .alloc_valid(alloc_valid),
    .free_count(free_count),
    .key_loaded(key_loaded),
    .clear_done(clear_done),
    .line_buffer_exit_soon(line_buffer_exit_soon),
    .write_valid(write_valid),
    .packet_valid(packet_valid),
    .packet_done(packet_done),
    .config_answer_valid(config_answer_valid),
    .config_answer_poison(config_answer_poison),
    .config_answer_sent(config_answer_sent),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_poison(release_poison),
    .release_read(release_read),
    .reply_valid(reply_valid),
    .reply_index(reply_index),
    .reply_data(reply_data),
    .reply_take(reply_take),
    .reply_take_index(reply_take_index),
    .response_index(response_index),
    .response_op(response_op),
    .response_poison(response_poison),
    .response_mesh_id(response_mesh_id),
    .reply_request(reply_request),
    .reply_address(reply_address),
    .reply_grant(reply_grant),
    .reply_line(line_data),
    .free_valid(free_valid),
    .free_index(free_index)
  );

  mee_pending u_pending (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_op(request_op),
    .alloc_loaded(request_loaded),
    .alloc_key(request_key),
    .alloc_address(request_address),
    .alloc_mesh_id(request_id),
    .alloc_index(alloc_index),
    .free_count(free_count),
    .read_tweak_valid(read_tweak_valid),
    .read_tweak_index(read_tweak_index),
    .read_tweak_pop(read_tweak_pop),
    .write_tweak_valid(write_tweak_valid),
    .write_tweak_promoted(write_tweak_promoted),
    .write_tweak_near(write_tweak_near),
    .write_tweak_index(write_tweak_index),
    .write_tweak_pop(write_tweak_pop),
    .lookup_index(lookup_index),
    .lookup_key(lookup_key),
    .lookup_address(lookup_address),
    .arrival_index(lookup_arrival_index),
    .arrival_match(lookup_match),
    .arrival_parked(lookup_parked),
    .arrival_key(arrival_key),
    .hash_index(hash_index),
    .hash_address(hash_line_address),
    .arrival_take(arrival_take),
    .arrival_take_index(arrival_index),
    .park_valid(park_valid),
    .park_index(park_index),
    .send_valid(send_valid),
    .send_index(send_index),
    .send_write(send_write),
    .send_take(send_take),
    .transfer_valid(mem_req_valid && mem_req_ready),
    .transfer_index(mem_req_id[5:0]),
    .tagged_valid(tagged_valid),
    .tagged_index(tagged_index),
    .read_answer_valid(release_valid),
    .read_answer_index(release_index),
    .read_answer_poison(release_poison),
    .write_answer_valid(write_sent),
    .write_answer_index(write_sent_index),
    .reply_valid(reply_valid),
    .reply_index(reply_index),
    .reply_data(reply_data),
    .reply_take(reply_take),
    .reply_take_index(reply_take_index),
    .response_index(response_index),
    .response_op(response_op),
    .response_poison(response_poison),
    .response_mesh_id(response_mesh_id),
    .release_valid(free_valid),
    .release_index(free_index),
    .drained(drained)
  );

  // Share the look-up, ring tweaks first
  logic [5:0] memory_lookup_index;

  assign lookup_index = lookup_busy ? schedule_lookup_index : memory_lookup_index;

  mee_config u_config (
    .clk(clk),
    .rst_n(reset_q),
    .packet_valid(packet_valid),
    .packet_key(request_key),
    .packet_command(request_address[5:0]),
    .packet_data(request_data),
    .drained(drained),
    .answer_valid(config_answer_valid),
    .answer_poison(config_answer_poison),
    .answer_sent(config_answer_sent),
    .packet_done(packet_done),
    .key_loaded(key_loaded),
    .ring_key_write(ring_key_write),
    .ring_key_address(ring_key_address),
    .ring_key_data(ring_key_data),
    .hash_key_write(hash_key_write),
    .hash_key_address(hash_key_address),
    .hash_key_data(hash_key_data),
    .clear_valid(clear_valid),
    .clear_address(clear_address),
    .clear_done(clear_done),
    .generation(generation)
  );

  mee_mem_port u_mem_port (
    .clk(clk),
    .rst_n(reset_q),
    .reset_pin(rst_n),
    .scan_en(scan_en),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_id(mem_req_id),
    .mem_req_addr(mem_req_addr),
    .mem_req_key(mem_req_key),
    .mem_req_data(mem_req_data),
    .mem_req_tag(mem_req_tag),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_tag(mem_rsp_tag),
    .generation(generation),
    .clear_done(clear_done),
    .send_valid(send_valid),
    .send_index(send_index),
    .send_write(send_write),
    .send_take(send_take),
    .lookup_index(memory_lookup_index),
    .lookup_busy(lookup_busy),
    .lookup_key(lookup_key),
    .lookup_address(lookup_address),
    .send_line(send_line),
    .send_entry(send_entry),
    .send_tag(send_tag),
    .send_read_request(send_read_request),
    .send_read_address(send_read_address),
    .send_read_grant(send_read_grant),
    .line_data(line_data),
    .write_sent(write_sent),
    .write_sent_index(write_sent_index),
    .write_sent_entry(write_sent_entry),
    .lookup_arrival_index(lookup_arrival_index),
    .lookup_match(lookup_match),
    .lookup_parked(lookup_parked),
    .park_valid(park_valid),
    .park_index(park_index),
    .arrival_index(arrival_index),
    .arrival_take(arrival_take),
    .arrival_claims(arrival_claims),
    .arrival_room(arrival_room),
    .arrival_entry(arrival_entry),
    .arrival_tag(arrival_tag),
    .arrival_hash_request(arrival_hash_request),
    .arrival_line(arrival_line),
    .arrival_buffer_request(arrival_buffer_request),
    .arrival_buffer_write(arrival_buffer_write),
    .arrival_buffer_index(arrival_buffer_index),
    .arrival_buffer_line(arrival_buffer_line),
    .arrival_buffer_grant(arrival_buffer_grant),
    .arrival_tweak_valid(arrival_tweak_valid),
    .arrival_tweak_entry(arrival_tweak_entry),
    .arrival_done(arrival_done),
    .arrival_done_entry(arrival_done_entry)
  );

  mee_active u_active (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .arrival_claims(arrival_claims),
    .write_urgent(write_tweak_valid && write_tweak_near),
    .arrival_alloc(arrival_take),
    .arrival_line(arrival_index),
    .arrival_key(arrival_key),
    .arrival_tag(arrival_tag),
    .arrival_hashed(arrival_hash_grant),
    .arrival_entry(arrival_entry),
    .arrival_room(arrival_room),
    .arrival_tweak_valid(arrival_tweak_valid),
    .arrival_tweak_entry(arrival_tweak_entry),
    .arrival_tweak(line_data[127:0]),
    .tweak_held(tweak_held),
    .arrival_done(arrival_done),
    .arrival_done_entry(arrival_done_entry),
    .write_room(write_room),
    .write_entry(write_entry),
    .write_alloc(write_alloc),
    .write_line(write_line),
    .write_info_valid(write_info_valid),
    .write_info_entry(write_info_entry),
    .write_info_key(lookup_key),
    .lookahead_tweak_pass(lookahead_tweak_pass),
    .lookahead_line(lookahead_meta.line),
    .exit_tweak(exit_state),
    .exit_tweak_hit(tweak_hit),
    .feed_valid(feed_valid),
    .feed_entry(feed_entry),
    .feed_take(feed_take),
    .feed_line(feed_line),
    .feed_key(feed_key),
    .feed_write(feed_write),
    .feed_tweak_entry(feed_tweak_entry),
    .feed_tweak(feed_tweak),
    .hash_valid(waiting_valid),
    .hash_entry(waiting_entry),
    .hash_line(waiting_line),
    .hash_start(active_hash_start),
    .hash_start_entry(active_hash_entry),
    .hash_info_entry(hash_info_entry),
    .hash_key(hash_info_key),
    .hash_done(hash_done),
    .hash_done_entry(hash_done_entry),
    .hash_value(hash_value),
    .tag_valid(tag_valid),
    .tag_entry(tag_entry),
    .tag_take(tag_take),
    .tag_take_entry(tag_take_entry),
    .tag_read_entry(tag_read_entry),
    .tag_hash(tag_hash),
    .tag_key(tag_key),
    .tag_line(tag_line),
    .tag_write(tag_write),
    .early_lookahead_valid(early_lookahead_valid),
    .early_lookahead_entry(early_lookahead_meta.active),
    .next_lookahead_entry(next_lookahead_meta.active),
    .lookahead_tweak(lookahead_tweak),
    .lookahead_tag(lookahead_tag),
    .lookahead_key(lookahead_key),
    .lookahead_write(lookahead_write),
    .lookahead_collected(lookahead_collected),
    .lookahead_checked(lookahead_checked),
    .lookahead_matched(lookahead_matched),
    .collected_valid(collected_valid),
    .collected_entry(collected_entry),
    .tag_done_valid(tag_done_valid),
    .tag_done_entry(exit_entry),
    .tag_done_write(tag_done_write),
    .tag_done_value(tag_done_value),
    .tag_done_match(tag_done_match),
    .send_line(send_line),
    .send_entry(send_entry),
    .send_tag(send_tag),
    .free_read_valid(release_valid),
    .free_read_entry(release_entry),
    .free_write_valid(write_sent),
    .free_write_entry(write_sent_entry)
  );

  mee_scheduler u_scheduler (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .entry_ready(entry_ready),
    .entry_valid(entry_valid),
    .entry_state(entry_state),
    .entry_meta(entry_meta),
    .line_buffer_exit_soon(line_buffer_exit_soon),
    .line_buffer_exit_now(line_buffer_exit_now),
    .read_tweak_valid(read_tweak_valid),
    .read_tweak_index(read_tweak_index),
    .read_tweak_pop(read_tweak_pop),
    .write_tweak_valid(write_tweak_valid),
    .write_tweak_promoted(write_tweak_promoted),
    .write_tweak_index(write_tweak_index),
    .write_tweak_pop(write_tweak_pop),
    .write_room(write_room),
    .write_entry(write_entry),
    .write_alloc(write_alloc),
    .write_line(write_line),
    .lookup_busy(lookup_busy),
    .lookup_index(schedule_lookup_index),
    .lookup_key(lookup_key),
    .tweak_input(tweak_input),
    .write_info_valid(write_info_valid),
    .write_info_entry(write_info_entry),
    .tag_valid(tag_valid),
    .tag_entry(tag_entry),
    .hash_done(hash_done),
    .hash_done_entry(hash_done_entry),
    .tag_take(tag_take),
    .tag_take_entry(tag_take_entry),
    .tag_read_entry(tag_read_entry),
    .tag_hash(tag_hash),
    .tag_key(tag_key),
    .tag_line(tag_line),
    .tag_write(tag_write),
    .feed_valid(feed_valid),
    .feed_entry(feed_entry),
    .feed_line(feed_line),
    .feed_key(feed_key),
    .feed_write(feed_write),
    .feed_take(feed_take),
    .feed_tweak_entry(feed_tweak_entry),
    .feed_tweak(feed_tweak),
    .feed_request(feed_request),
    .feed_address(feed_address),
    .feed_grant(feed_grant),
    .clear_busy(clear_valid),
    .mesh_write(write_valid),
    .feed_early_request(feed_early_request),
    .feed_early_grant(feed_early_grant),
    .line_data(line_data),
    .entry_tweak(entry_tweak),
    .entry_block(entry_block),
    .entry_mask(entry_mask)
  );

  mee_tweak u_tweak_entry (
    .address(lookup_address),
    .tweak_input(tweak_input),
    .entry_tweak(entry_tweak),
    .entry_block(entry_block),
    .entry_mask(entry_mask),
    .exit_tweak('0),
    .exit_block('0),
    .exit_mask()
  );

  mee_tweak u_tweak_exit (
    .address('0),
    .tweak_input(),
    .entry_tweak('0),
    .entry_block('0),
    .entry_mask(),
    .exit_tweak(lookahead_tweak),
    .exit_block(lookahead_meta.block),
    .exit_mask(lookahead_mask)
  );

  // Name a tweak that leaves the ring next
  assign lookahead_tweak_pass = lookahead_valid && lookahead_meta.pass == PASS_TWEAK;

  mee_ring u_ring (
    .clk(clk),
    .rst_n(reset_q),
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
    .key_write(ring_key_write),
    .key_address(ring_key_address),
    .key_data(ring_key_data)
  );

  mee_tag_check u_tag_check (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .exit_valid(exit_valid),
    .exit_state(exit_state),
    .exit_meta(exit_meta),
    .exit_entry(exit_entry),
    .lookahead_valid(lookahead_valid),
    .lookahead_entry(lookahead_meta.active),
    .lookahead_mask(lookahead_mask),
    .lookahead_tag(lookahead_tag),
    .lookahead_key(lookahead_key),
    .lookahead_write(lookahead_write),
    .lookahead_collected(lookahead_collected),
    .lookahead_checked(lookahead_checked),
    .lookahead_matched(lookahead_matched),
    .tweak_valid(tweak_valid),
    .tweak_hit(tweak_hit),
    .park_valid(park_valid),
    .park_index(park_index),
    .buffer_valid(buffer_valid),
    .buffer_write(buffer_write),
    .buffer_low_only(buffer_low_only),
    .buffer_address(buffer_address),
    .buffer_data(buffer_data),
    .collected_valid(collected_valid),
    .collected_entry(collected_entry),
    .tag_done_valid(tag_done_valid),
    .tag_done_write(tag_done_write),
    .tag_done_value(tag_done_value),
    .tag_done_match(tag_done_match),
    .tagged_valid(tagged_valid),
    .tagged_index(tagged_index),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .release_index(release_index),
    .release_poison(release_poison),
    .release_read(release_read),
    .hash_ready(hash_ready),
    .hash_start(hash_start),
    .hash_key(hash_key),
    .hash_line(hash_line),
    .hash_entry(hash_entry),
    .arrival_hash_request(arrival_hash_request),
    .arrival_hash_grant(arrival_hash_grant),
    .arrival_entry(arrival_entry),
    .arrival_line(arrival_index),
    .arrival_key(arrival_key),
    .hash_index(hash_line_index),
    .arrival_data(arrival_line),
    .waiting_valid(waiting_valid),
    .waiting_entry(waiting_entry),
    .waiting_line(waiting_line),
    .waiting_request(waiting_request),
    .waiting_address(waiting_address),
    .waiting_grant(waiting_grant),
    .hash_info_entry(hash_info_entry),
    .hash_info_key(hash_info_key),
    .active_hash_start(active_hash_start),
    .active_hash_entry(active_hash_entry),
    .line_data(line_data)
  );

  mee_hash_feed u_hash_feed (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .in_ready(hash_ready),
    .in_valid(hash_start),
    .in_key(hash_key),
    .in_index(hash_line_index),
    .in_line(hash_line),
    .in_active(hash_entry),
    .lookup_index(hash_index),
    .lookup_address(hash_line_address),
    .select_valid(hash_select_valid),
    .select_index(hash_select_index),
    .select_key(hash_select_key),
    .word(hash_word),
    .address_term(hash_address_term),
    .done_active(hash_done_entry)
  );

  mee_hash u_hash (
    .clk(clk),
    .rst_n(reset_q),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .select_valid(hash_select_valid),
    .select_index(hash_select_index),
    .select_key(hash_select_key),
    .word(hash_word),
    .address_term(hash_address_term),
    .out_valid(hash_done),
    .out_hash(hash_value),
    .key_write(hash_key_write),
    .key_address(hash_key_address),
    .key_data(hash_key_data)
  );

  mee_line_buffer u_line_buffer (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clear_valid(clear_valid),
    .clear_address(clear_address),
    .exit_valid(buffer_valid),
    .exit_expected(line_buffer_exit_now),
    .exit_write(buffer_write),
    .exit_low_only(buffer_low_only),
    .exit_address(buffer_address),
    .exit_data(buffer_data),
    .exit_last_next(lookahead_valid && lookahead_meta.pass == PASS_DATA && lookahead_meta.block == 2'd3),
    .mesh_valid(write_valid),
    .mesh_address(alloc_index),
    .mesh_data(request_data),
    .feed_request(feed_request),
    .feed_address(feed_address),
    .feed_grant(feed_grant),
    .feed_early_request(feed_early_request),
    .feed_early_grant(feed_early_grant),
    .reply_request(reply_request),
    .reply_address(reply_address),
    .reply_grant(reply_grant),
    .arrival_request(arrival_buffer_request),
    .arrival_write(arrival_buffer_write),
    .arrival_address(arrival_buffer_index),
    .arrival_data(arrival_buffer_line),
    .arrival_grant(arrival_buffer_grant),
    .tweak_held(tweak_held),
    .send_request(send_read_request),
    .send_address(send_read_address),
    .send_grant(send_read_grant),
    .hash_request(waiting_request),
    .hash_address(waiting_address),
    .hash_grant(waiting_grant),
    .read_data(line_data)
  );

endmodule
