// Memory request and response ports
module mee_mem_port
  import mee_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_pin,
  input  logic scan_en,

  // Memory request link
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic mem_req_write,
  output logic [6:0] mem_req_id,
  output logic [39:0] mem_req_addr,
  output logic [4:0] mem_req_key,
  output logic [511:0] mem_req_data,
  output logic [31:0] mem_req_tag,

  // Memory response link
  input  logic mem_rsp_valid,
  output logic mem_rsp_ready,
  input  logic [6:0] mem_rsp_id,
  input  logic [511:0] mem_rsp_data,
  input  logic [31:0] mem_rsp_tag,

  input  logic generation,
  input  logic clear_done,

  // Next request from the pending-line table
  input  logic send_valid,
  input  logic [5:0] send_index,
  input  logic send_write,
  output logic send_take,

  // Key and address, through the shared look-up
  output logic [5:0] lookup_index,
  input  logic lookup_busy,
  input  logic [4:0] lookup_key,
  input  logic [39:0] lookup_address,

  // Tag of a write from its active-line entry
  output logic [5:0] send_line,
  input  logic [3:0] send_entry,
  input  logic [31:0] send_tag,

  // Ciphertext of a write from the line buffer
  output logic send_read_request,
  output logic [5:0] send_read_address,
  input  logic send_read_grant,
  input  logic [511:0] line_data,

  // Write transferred
  output logic write_sent,
  output logic [5:0] write_sent_index,
  output logic [3:0] write_sent_entry,

  // Arrival match, looked up by the incoming id
  output logic [5:0] lookup_arrival_index,
  input  logic lookup_match,
  input  logic lookup_parked,
  input  logic park_valid,
  input  logic [5:0] park_index,
  output logic [5:0] arrival_index,
  output logic arrival_take,

  // Arrival entry
  output logic [1:0] arrival_claims,
  input  logic [4:0] arrival_room,
  input  logic [3:0] arrival_entry,
  output logic [31:0] arrival_tag,

  // Arrival hash start
  output logic arrival_hash_request,
  output logic [511:0] arrival_line,

  // Arrival line-buffer access
  output logic arrival_buffer_request,
  output logic arrival_buffer_write,
  output logic [5:0] arrival_buffer_index,
  output logic [511:0] arrival_buffer_line,
  input  logic arrival_buffer_grant,
  output logic arrival_tweak_valid,
  output logic [3:0] arrival_tweak_entry,
  output logic arrival_done,
  output logic [3:0] arrival_done_entry
);

  // Send stage
  logic stage_valid_q;
  logic stage_write_q;
  logic stage_data_q;
  logic [5:0] stage_index_q;
  logic register_free;
  logic load_read;
  logic load_write;
  logic load;
  logic load_header;
  logic transfer;

  assign transfer = mem_req_valid && mem_req_ready;

  // Load only an empty request register
  // This keeps mem_req_ready off every path but the register and the write's release.
  assign register_free = !mem_req_valid;
  assign send_take = send_valid && !stage_valid_q;

  assign lookup_index = stage_index_q;
  assign load_read = stage_valid_q && !stage_write_q && !lookup_busy && register_free;
  assign send_read_request = stage_valid_q && stage_write_q && !stage_data_q && !lookup_busy && register_free;
  assign load_header = load_read || send_read_grant;
  assign send_read_address = stage_index_q;
  assign load_write = stage_valid_q && stage_data_q;
  assign load = load_read || load_write;
  assign send_line = stage_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_write_q <= 1'b0;
      stage_data_q <= 1'b0;
      stage_index_q <= '0;
    end else begin
      if (send_take) begin
        stage_valid_q <= 1'b1;
        stage_write_q <= send_write;
        stage_data_q <= 1'b0;
        stage_index_q <= send_index;
      end else if (load) begin
        stage_valid_q <= 1'b0;
      end else if (send_read_grant) begin
        stage_data_q <= 1'b1;
      end
    end
  end

  // Request register
  // A write's key and address are taken from the shared look-up in the cycle
  // that reads its ciphertext, and its data and tag in the next cycle.
  logic request_clk;
  logic header_clk;
  logic [3:0] request_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else if (load) begin
      mem_req_valid <= 1'b1;
    end else if (transfer) begin
      mem_req_valid <= 1'b0;
    end
  end

  mee_clock_gate u_request_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  mee_clock_gate u_header_gate (
    .clk(clk),
    .enable(load_header || !rst_n),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      mem_req_id <= '0;
      mem_req_addr <= '0;
      mem_req_key <= '0;
    end else begin
      mem_req_id <= {generation, stage_index_q};
      mem_req_addr <= lookup_address;
      mem_req_key <= lookup_key;
    end
  end

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      mem_req_write <= 1'b0;
      mem_req_data <= '0;
      mem_req_tag <= '0;
      request_entry_q <= '0;
    end else begin
      mem_req_write <= load_write;
      mem_req_data <= load_write ? line_data : '0;
      mem_req_tag <= load_write ? send_tag : '0;
      request_entry_q <= send_entry;
    end
  end

  assign write_sent = transfer && mem_req_write;
  assign write_sent_index = mem_req_id[5:0];
  assign write_sent_entry = request_entry_q;

  // Arrival stage
  // The response register looks up its read, and a work register finishes the line-buffer accesses, so that the
  // response register is free again after one cycle.
  localparam logic [1:0] WORK_TWEAK_READ = 2'd0;
  localparam logic [1:0] WORK_TWEAK_DATA = 2'd1;
  localparam logic [1:0] WORK_WRITE = 2'd2;

  logic arrival_valid_q;
  logic [6:0] arrival_id_q;
  logic match_q;
  logic parked_q;
  logic park_seen_q;
  logic [5:0] park_seen_index_q;
  logic first_q;
  logic last_take_q;
  logic [5:0] last_index_q;
  logic repeated;
  logic arrival_parked;
  logic work_valid_q;
  logic [1:0] work_phase_q;
  logic [5:0] work_index_q;
  logic [3:0] work_entry_q;
  logic [511:0] work_line_q;
  logic accept;
  logic matched;
  logic look_request;
  logic look_done;
  logic to_work;
  logic leave;
  logic work_done;
  logic response_clk;
  logic work_clk;

  assign accept = mem_rsp_valid && mem_rsp_ready;
  assign lookup_arrival_index = mem_rsp_id[5:0];
  assign arrival_index = arrival_id_q[5:0];

  // Drop a repeated match and catch a late park
  // The look-up is made as the response is taken. A line that the response before it took in that cycle, and a
  // tweak parked in that cycle or since, are therefore checked here.
  assign repeated = first_q && last_take_q && last_index_q == arrival_index;
  assign matched = arrival_valid_q && match_q && !repeated && arrival_id_q[6] == generation;
  assign arrival_parked = parked_q || (park_valid && park_index == arrival_index) || (park_seen_q && park_seen_index_q == arrival_index);

  // Take the line when the work register is free
  // An entry is always kept for an admitted arrival.
  assign arrival_take = matched && !work_valid_q;
  assign arrival_hash_request = arrival_take;
  assign leave = arrival_valid_q && (!matched || arrival_take);
  assign arrival_claims = 2'(mem_rsp_ready) + 2'(arrival_valid_q);

  // Read a parked tweak first, then write the ciphertext over it
  assign look_request = arrival_take;
  assign look_done = arrival_take && !arrival_parked && arrival_buffer_grant;
  assign to_work = arrival_take && !look_done;

  always_comb begin
    arrival_buffer_request = 1'b0;
    arrival_buffer_write = 1'b1;
    arrival_buffer_index = arrival_index;
    arrival_buffer_line = arrival_line;
    if (work_valid_q) begin
      arrival_buffer_request = 1'b1;
      arrival_buffer_write = work_phase_q != WORK_TWEAK_READ;
      arrival_buffer_index = work_index_q;
      arrival_buffer_line = work_line_q;
    end else if (look_request) begin
      arrival_buffer_request = 1'b1;
      arrival_buffer_write = !arrival_parked;
    end
  end

  assign work_done = work_valid_q && work_phase_q != WORK_TWEAK_READ && arrival_buffer_grant;
  assign arrival_tweak_valid = work_valid_q && work_phase_q == WORK_TWEAK_DATA;
  assign arrival_tweak_entry = work_entry_q;
  assign arrival_done = look_done || work_done;
  assign arrival_done_entry = work_valid_q ? work_entry_q : arrival_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= 1'b0;
      parked_q <= 1'b0;
      park_seen_q <= 1'b0;
      park_seen_index_q <= '0;
      first_q <= 1'b0;
      last_take_q <= 1'b0;
      last_index_q <= '0;
    end else begin
      if (accept) begin
        match_q <= lookup_match;
        parked_q <= lookup_parked;
      end else begin
        match_q <= match_q && !repeated;
        parked_q <= arrival_parked;
      end
      first_q <= accept;
      last_take_q <= arrival_take;
      last_index_q <= arrival_index;
      park_seen_q <= park_valid;
      park_seen_index_q <= park_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= 1'b0;
      work_valid_q <= 1'b0;
      work_phase_q <= WORK_TWEAK_READ;
      work_index_q <= '0;
      work_entry_q <= '0;
    end else begin
      if (accept) begin
        arrival_valid_q <= 1'b1;
      end else if (leave) begin
        arrival_valid_q <= 1'b0;
      end
      if (to_work) begin
        work_valid_q <= 1'b1;
        work_phase_q <= !arrival_parked ? WORK_WRITE : (arrival_buffer_grant ? WORK_TWEAK_DATA : WORK_TWEAK_READ);
        work_index_q <= arrival_index;
        work_entry_q <= arrival_entry;
      end else if (work_done) begin
        work_valid_q <= 1'b0;
      end else if (work_phase_q == WORK_TWEAK_DATA) begin
        work_phase_q <= WORK_WRITE;
      end else if (arrival_buffer_grant) begin
        work_phase_q <= WORK_TWEAK_DATA;
      end
    end
  end

  // Response register
  // The register loads in every cycle with mem_rsp_ready high, valid or not, which keeps the input port off the
  // gate's enable. Ready is raised only when the register is empty or its arrival leaves in that cycle, and
  // arrival_valid_q marks the loads that hold a response.
  mee_clock_gate u_response_gate (
    .clk(clk),
    .enable(mem_rsp_ready || !rst_n),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      arrival_id_q <= '0;
      arrival_line <= '0;
      arrival_tag <= '0;
    end else begin
      arrival_id_q <= mem_rsp_id;
      arrival_line <= mem_rsp_data;
      arrival_tag <= mem_rsp_tag;
    end
  end

  // Ciphertext waiting for the line buffer
  // The register loads at every take, also when the line goes straight to the line buffer, so that the buffer's
  // grant stays off the gate's enable. A take needs an empty work register.
  mee_clock_gate u_work_gate (
    .clk(clk),
    .enable(arrival_take || !rst_n),
    .scan_en(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_line_q <= rst_n ? arrival_line : '0;
  end

  // Raise mem_rsp_ready while a register and entries are free
  logic arrival_next;
  logic work_next;
  logic [4:0] needed;

  assign arrival_next = accept || (arrival_valid_q && !leave);
  assign work_next = to_work || (work_valid_q && !work_done);
  assign needed = arrival_next ? 5'd2 : 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_pin) begin
      mem_rsp_ready <= 1'b0;
    end else begin
      mem_rsp_ready <= clear_done && !(arrival_next && work_next) && arrival_room >= needed;
    end
  end

endmodule
