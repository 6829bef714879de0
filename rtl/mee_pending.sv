// Pending-line table
module mee_pending
  import mee_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Allocation from the mesh request register
  input  logic alloc_valid,
  input  logic [1:0] alloc_op,
  input  logic alloc_loaded,
  input  logic [4:0] alloc_key,
  input  logic [39:0] alloc_address,
  input  logic [7:0] alloc_mesh_id,
  output logic [5:0] alloc_index,
  output logic [6:0] free_count,

  // Read tweak queue
  output logic read_tweak_valid,
  output logic [5:0] read_tweak_index,
  input  logic read_tweak_pop,

  // Write tweak queue
  output logic write_tweak_valid,
  output logic write_tweak_promoted,
  output logic write_tweak_near,
  output logic [5:0] write_tweak_index,
  input  logic write_tweak_pop,

  // Shared look-up of key and address
  input  logic [5:0] lookup_index,
  output logic [4:0] lookup_key,
  output logic [39:0] lookup_address,

  // Memory response match
  // The match is looked up by the incoming id as the response is taken, the key by the registered id, and the
  // address by the line starting its hash.
  input  logic [5:0] arrival_index,
  output logic arrival_match,
  output logic arrival_parked,
  output logic [4:0] arrival_key,
  input  logic [5:0] hash_index,
  output logic [39:0] hash_address,
  input  logic arrival_take,
  input  logic [5:0] arrival_take_index,

  // Tweak parked in the line buffer
  input  logic park_valid,
  input  logic [5:0] park_index,

  // Next request for memory
  output logic send_valid,
  output logic [5:0] send_index,
  output logic send_write,
  input  logic send_take,

  // Request transferred on the memory link
  input  logic transfer_valid,
  input  logic [5:0] transfer_index,

  // Write tag finished
  input  logic tagged_valid,
  input  logic [5:0] tagged_index,

  // Read answered by the tag check
  // A read whose release is taken in the same cycle is not queued for an answer.
  input  logic read_answer_valid,
  input  logic [5:0] read_answer_index,
  input  logic read_answer_poison,

  // Write transferred to memory
  input  logic write_answer_valid,
  input  logic [5:0] write_answer_index,

  // Next mesh response
  output logic reply_valid,
  output logic [5:0] reply_index,
  output logic reply_data,
  input  logic reply_take,
  input  logic [5:0] reply_take_index,

  // Response fields of the staged line
  input  logic [5:0] response_index,
  output logic [1:0] response_op,
  output logic response_poison,
  output logic [7:0] response_mesh_id,

  // Entry freed by a transferred mesh response
  input  logic release_valid,
  input  logic [5:0] release_index,

  // No line in flight
  output logic drained
);

  localparam int WRITE_WAIT = 160;

  // Line fields, written once at allocation
  logic [1:0] op_q [LINES];
  logic [4:0] key_q [LINES];
  logic [23:0] address_high_q [LINES];
  logic [15:0] fold_q [LINES];
  logic [7:0] mesh_id_q [LINES];
  logic [LINES-1:0] read_line;
  logic [LINES-1:0] write_line;

  // Line state
  logic [LINES-1:0] busy_q;
  logic [LINES-1:0] sent_q;
  logic [LINES-1:0] transferred_q;
  logic [LINES-1:0] arrived_q;
  logic [LINES-1:0] parked_q;
  logic [LINES-1:0] tagged_q;
  logic [LINES-1:0] answer_q;
  logic [LINES-1:0] poison_q;

  // Fold chains
  logic [LINES-1:0] hold_q;
  logic [LINES-1:0] tail_q;
  logic [LINES-1:0] has_successor_q;
  logic [5:0] successor_q [LINES];

  // Tweak queue links
  logic [5:0] queue_next_q [LINES];

  logic [LINES-1:0] alloc_select;
  logic [LINES-1:0] send_select;
  logic [LINES-1:0] transfer_select;
  logic [LINES-1:0] successor_select;
  logic [LINES-1:0] park_select;
  logic [LINES-1:0] tagged_select;
  logic [LINES-1:0] arrival_select;
  logic [LINES-1:0] read_answer_select;
  logic [LINES-1:0] write_answer_select;
  logic [LINES-1:0] reply_select;
  logic [LINES-1:0] release_select;
  logic [LINES-1:0] fold_match;
  logic [LINES-1:0] send_request;
  logic [LINES-1:0] reply_request;
  logic [LINES-1:0] link_select;
  logic [15:0] alloc_fold;
  logic alloc_work;
  logic alloc_read;
  logic alloc_write;

  // Turn a line index into a one-hot select
  function automatic logic [LINES-1:0] decode(input logic [5:0] index);
    logic [LINES-1:0] result;
    for (int e = 0; e < LINES; e++) begin
      result[e] = index == 6'(e);
    end
    return result;
  endfunction

  // Turn a one-hot select into a line index
  function automatic logic [5:0] encode(input logic [LINES-1:0] select);
    logic [5:0] result;
    result = '0;
    for (int e = 0; e < LINES; e++) begin
      if (select[e]) begin
        result = result | 6'(e);
      end
    end
    return result;
  endfunction

  // Keep the lowest request of a set
  function automatic logic [LINES-1:0] lowest(input logic [LINES-1:0] request);
    logic [LINES-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < LINES; e++) begin
      result[e] = request[e] && !seen;
      seen = seen || request[e];
    end
    return result;
  endfunction

  // Decode the single-entry updates
  logic [LINES-1:0] send_line;
  logic [5:0] successor;
  logic has_successor;

  assign send_line = decode(send_index);
  assign successor = read_field_6(send_line, successor_q);
  assign has_successor = |(send_line & has_successor_q);
  assign alloc_select = {LINES{alloc_valid}} & decode(alloc_index);
  assign send_select = {LINES{send_take}} & send_line;
  assign transfer_select = {LINES{transfer_valid}} & decode(transfer_index);
  assign successor_select = {LINES{send_take && has_successor}} & decode(successor);
  assign park_select = {LINES{park_valid}} & decode(park_index);
  assign tagged_select = {LINES{tagged_valid}} & decode(tagged_index);
  assign arrival_select = {LINES{arrival_take}} & decode(arrival_take_index);
  assign read_answer_select = {LINES{read_answer_valid}} & decode(read_answer_index);
  assign write_answer_select = {LINES{write_answer_valid}} & decode(write_answer_index);
  assign reply_select = {LINES{reply_take}} & decode(reply_take_index);
  assign release_select = {LINES{release_valid}} & decode(release_index);

  // Fold and kind of the new line
  assign alloc_fold = alloc_address[15:0] ^ alloc_address[31:16] ^ {8'b0, alloc_address[39:32]};
  assign alloc_work = alloc_valid && alloc_loaded && (alloc_op == OP_READ || alloc_op == OP_WRITE);
  assign alloc_read = alloc_work && alloc_op == OP_READ;
  assign alloc_write = alloc_work && alloc_op == OP_WRITE;

  // Find the unsent youngest line of the same fold
  always_comb begin
    for (int e = 0; e < LINES; e++) begin
      fold_match[e] = busy_q[e] && !sent_q[e] && tail_q[e] && !send_select[e] && (fold_q[e] == alloc_fold);
    end
  end

  // Store the line fields
  for (genvar e = 0; e < LINES; e++) begin : g_entry
    logic entry_clk;

    mee_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_select[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [1:0] op;
    logic [4:0] key;
    logic [23:0] address_high;
    logic [15:0] fold;
    logic [7:0] mesh_id;

    always_ff @(posedge entry_clk) begin
      op <= alloc_op;
      key <= alloc_key;
      address_high <= alloc_address[39:16];
      fold <= alloc_fold;
      mesh_id <= alloc_mesh_id;
    end

    assign op_q[e] = op;
    assign key_q[e] = key;
    assign address_high_q[e] = address_high;
    assign fold_q[e] = fold;
    assign mesh_id_q[e] = mesh_id;
    assign read_line[e] = op == OP_READ;
    assign write_line[e] = op == OP_WRITE;
  end

  // Track each line's state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      sent_q <= '0;
      transferred_q <= '0;
      arrived_q <= '0;
      parked_q <= '0;
      tagged_q <= '0;
      answer_q <= '0;
      poison_q <= '0;
      hold_q <= '0;
      tail_q <= '0;
      has_successor_q <= '0;
    end else begin
      for (int e = 0; e < LINES; e++) begin
        if (alloc_select[e]) begin
          busy_q[e] <= 1'b1;
          sent_q[e] <= !alloc_work;
          transferred_q[e] <= !alloc_work;
          arrived_q[e] <= !alloc_work;
          parked_q[e] <= 1'b0;
          tagged_q[e] <= 1'b0;
          answer_q[e] <= !alloc_work;
          poison_q[e] <= !alloc_work;
          hold_q[e] <= alloc_work && (|fold_match);
          tail_q[e] <= alloc_work;
          has_successor_q[e] <= 1'b0;
        end else begin
          if (release_select[e]) begin
            busy_q[e] <= 1'b0;
          end
          if (send_select[e]) begin
            sent_q[e] <= 1'b1;
          end
          if (transfer_select[e]) begin
            transferred_q[e] <= 1'b1;
          end
          if (arrival_select[e]) begin
            arrived_q[e] <= 1'b1;
          end
          if (park_select[e]) begin
            parked_q[e] <= 1'b1;
          end
          if (tagged_select[e]) begin
            tagged_q[e] <= 1'b1;
          end
          if (read_answer_select[e]) begin
            poison_q[e] <= read_answer_poison;
          end
          if (read_answer_select[e] && !reply_select[e]) begin
            answer_q[e] <= 1'b1;
          end else if (write_answer_select[e]) begin
            answer_q[e] <= 1'b1;
          end else if (reply_select[e]) begin
            answer_q[e] <= 1'b0;
          end
          if (successor_select[e]) begin
            hold_q[e] <= 1'b0;
          end
          if (alloc_work && fold_match[e]) begin
            tail_q[e] <= 1'b0;
            has_successor_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Pick the next free entry
  // The release comes from the mesh port's transfer, late in the cycle, so it only selects between two counts.
  logic [LINES-1:0] taken;
  logic [6:0] free_after_alloc;

  assign free_after_alloc = free_count - 7'(alloc_valid);

  assign taken = busy_q | alloc_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= '0;
      free_count <= 7'(LINES);
    end else begin
      alloc_index <= encode(lowest(~taken));
      free_count <= release_valid ? free_after_alloc + 7'd1 : free_after_alloc;
    end
  end

  assign drained = free_count == 7'(LINES);

  // Tweak queues in acceptance order
  logic [5:0] read_head_q;
  logic [5:0] read_tail_q;
  logic [6:0] read_count_q;
  logic [5:0] write_head_q;
  logic [5:0] write_tail_q;
  logic [6:0] write_count_q;
  logic [5:0] read_head_next;
  logic [5:0] write_head_next;

  assign read_head_next = read_field_6(decode(read_head_q), queue_next_q);
  assign write_head_next = read_field_6(decode(write_head_q), queue_next_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head_q <= '0;
      read_tail_q <= '0;
      read_count_q <= '0;
    end else begin
      if (alloc_read) begin
        read_tail_q <= alloc_index;
      end
      if (alloc_read && (read_count_q == 7'd0 || (read_tweak_pop && read_count_q == 7'd1))) begin
        read_head_q <= alloc_index;
      end else if (read_tweak_pop) begin
        read_head_q <= read_head_next;
      end
      read_count_q <= read_count_q + 7'(alloc_read) - 7'(read_tweak_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head_q <= '0;
      write_tail_q <= '0;
      write_count_q <= '0;
    end else begin
      if (alloc_write) begin
        write_tail_q <= alloc_index;
      end
      if (alloc_write && (write_count_q == 7'd0 || (write_tweak_pop && write_count_q == 7'd1))) begin
        write_head_q <= alloc_index;
      end else if (write_tweak_pop) begin
        write_head_q <= write_head_next;
      end
      write_count_q <= write_count_q + 7'(alloc_write) - 7'(write_tweak_pop);
    end
  end

  // Link the new line behind its queue and fold tails
  assign link_select = ({LINES{alloc_read && read_count_q != 7'd0}} & decode(read_tail_q)) | ({LINES{alloc_write && write_count_q != 7'd0}} & decode(write_tail_q));

  for (genvar e = 0; e < LINES; e++) begin : g_link
    logic queue_clk;
    logic successor_clk;
    logic [5:0] queue_next;
    logic [5:0] successor;

    mee_clock_gate u_queue_gate (
      .clk(clk),
      .enable(link_select[e]),
      .scan_en(scan_en),
      .gated_clk(queue_clk)
    );

    mee_clock_gate u_successor_gate (
      .clk(clk),
      .enable(alloc_work && fold_match[e]),
      .scan_en(scan_en),
      .gated_clk(successor_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_next <= alloc_index;
    end

    always_ff @(posedge successor_clk) begin
      successor <= alloc_index;
    end

    assign queue_next_q[e] = queue_next;
    assign successor_q[e] = successor;
  end

  assign read_tweak_valid = read_count_q != 7'd0;
  assign read_tweak_index = read_head_q;
  assign write_tweak_valid = write_count_q != 7'd0;
  assign write_tweak_index = write_head_q;

  // Age the queued writes
  // A token enters the delay line with each queued write and leaves it when the write has waited 160 cycles since its
  // acceptance (two of them in the request register and the count). Writes leave the queue in order, so the head
  // has waited that long when some token has left for a write that is still queued. A second tap 32 cycles earlier
  // warns the active-line table, which then keeps its general entries for the write.
  localparam int AGE_LINE = WRITE_WAIT - 2;
  localparam int WARNING = 32;

  logic [AGE_LINE-1:0] write_age_q;
  logic [13:0] old_counts_q;
  logic [13:0] near_counts_q;

  // Count the writes past a tap
  // A write that leaves the queue before its token reaches the tap is counted as gone, and the token cancels it.
  function automatic logic [13:0] age_count(input logic [13:0] counts, input logic token, input logic pop);
    logic [6:0] old;
    logic [6:0] gone;
    {old, gone} = counts;
    if (token) begin
      if (gone != 7'd0) begin
        gone = gone - 7'd1;
      end else begin
        old = old + 7'd1;
      end
    end
    if (pop) begin
      if (old != 7'd0) begin
        old = old - 7'd1;
      end else begin
        gone = gone + 7'd1;
      end
    end
    return {old, gone};
  endfunction

  // Shift the delay line without a reset
  // No write is queued in reset, so the 260-cycle minimum reset shifts zeros through all 158 stages.
  always_ff @(posedge clk) begin
    write_age_q <= {write_age_q[AGE_LINE-2:0], alloc_write};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_counts_q <= '0;
      near_counts_q <= '0;
    end else begin
      old_counts_q <= age_count(old_counts_q, write_age_q[AGE_LINE-1], write_tweak_pop);
      near_counts_q <= age_count(near_counts_q, write_age_q[AGE_LINE-1-WARNING], write_tweak_pop);
    end
  end

  assign write_tweak_promoted = old_counts_q[13:7] != 7'd0;
  assign write_tweak_near = near_counts_q[13:7] != 7'd0;

  // Read a field as an AND-OR tree
  // The one-hot form maps to far fewer cells than an indexed array read.
  function automatic logic [5:0] read_field_6(input logic [LINES-1:0] select, input logic [5:0] field [LINES]);
    logic [5:0] result;
    result = '0;
    for (int e = 0; e < LINES; e++) begin
      result = result | ({6{select[e]}} & field[e]);
    end
    return result;
  endfunction

  // Read the key and address of a line
  function automatic logic [44:0] read_line_fields(input logic [LINES-1:0] select, input logic [4:0] key [LINES], input logic [23:0] high [LINES], input logic [15:0] fold [LINES]);
    logic [4:0] key_value;
    logic [23:0] high_value;
    logic [15:0] fold_value;
    key_value = '0;
    high_value = '0;
    fold_value = '0;
    for (int e = 0; e < LINES; e++) begin
      key_value = key_value | ({5{select[e]}} & key[e]);
      high_value = high_value | ({24{select[e]}} & high[e]);
      fold_value = fold_value | ({16{select[e]}} & fold[e]);
    end
    return {key_value, high_value, fold_value ^ high_value[15:0] ^ {8'b0, high_value[23:16]}};
  endfunction

  // Look up key and address
  logic [44:0] lookup_fields;
  logic [44:0] hash_fields;

  assign lookup_fields = read_line_fields(decode(lookup_index), key_q, address_high_q, fold_q);
  assign lookup_key = lookup_fields[44:40];
  assign lookup_address = lookup_fields[39:0];
  assign hash_fields = read_line_fields(decode(hash_index), key_q, address_high_q, fold_q);
  assign hash_address = hash_fields[39:0];

  // Match a memory response to a waiting read
  // A read matches only after its request has left on the memory link. A response that names a read still in the
  // memory port's registers is dropped.
  logic [LINES-1:0] arrival_line;
  logic [LINES-1:0] arrival_take_line;

  assign arrival_line = decode(arrival_index);
  assign arrival_match = |(arrival_line & busy_q & read_line & transferred_q & ~arrived_q);
  assign arrival_parked = |(arrival_line & parked_q);
  assign arrival_take_line = decode(arrival_take_index);

  always_comb begin
    arrival_key = '0;
    for (int e = 0; e < LINES; e++) begin
      arrival_key = arrival_key | ({5{arrival_take_line[e]}} & key_q[e]);
    end
  end

  // Choose round-robin
  function automatic logic [LINES-1:0] round_robin(input logic [LINES-1:0] request, input logic [5:0] last);
    logic [LINES-1:0] above;
    for (int e = 0; e < LINES; e++) begin
      above[e] = request[e] && 6'(e) > last;
    end
    return (|above) ? lowest(above) : lowest(request);
  endfunction

  // Choose the next request for memory
  // The choice is made from the registered state and not in a cycle that takes the previous one, so it cannot name
  // a request already taken.
  // A tagged write goes ahead of every read. Reads that arrive in every cycle take rising indices just ahead of the
  // round-robin pointer, and a write behind it would otherwise wait for the pointer to wrap, 150 cycles or more.
  // Writes are tagged no faster than the ring's line rate, so the reads keep nearly every send cycle.
  logic [LINES-1:0] send_choice;
  logic [LINES-1:0] write_request;
  logic [5:0] send_last_q;

  always_comb begin
    for (int e = 0; e < LINES; e++) begin
      send_request[e] = busy_q[e] && !sent_q[e] && !hold_q[e] && (read_line[e] || tagged_q[e]);
    end
  end

  assign write_request = send_request & write_line;
  assign send_choice = (|write_request) ? round_robin(write_request, send_last_q) : round_robin(send_request, send_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_index <= '0;
      send_write <= 1'b0;
      send_last_q <= '0;
    end else begin
      send_valid <= (|send_choice) && !send_take;
      send_index <= encode(send_choice);
      send_write <= |(send_choice & write_line);
      if (send_take) begin
        send_last_q <= send_index;
      end
    end
  end

  // Choose the next line to answer
  logic [LINES-1:0] reply_choice;
  logic [5:0] reply_last_q;

  assign reply_request = answer_q;

  assign reply_choice = round_robin(reply_request, reply_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_index <= '0;
      reply_data <= 1'b0;
      reply_last_q <= '0;
    end else begin
      reply_valid <= (|reply_choice) && !reply_take;
      reply_index <= encode(reply_choice);
      reply_data <= |(reply_choice & read_line & ~poison_q);
      if (reply_take) begin
        reply_last_q <= reply_take_index;
      end
    end
  end

  // Read the response fields
  logic [LINES-1:0] response_line;

  assign response_line = decode(response_index);

  always_comb begin
    response_op = '0;
    response_mesh_id = '0;
    for (int e = 0; e < LINES; e++) begin
      response_op = response_op | ({2{response_line[e]}} & op_q[e]);
      response_mesh_id = response_mesh_id | ({8{response_line[e]}} & mesh_id_q[e]);
    end
  end

  assign response_poison = |(response_line & poison_q);

endmodule
