// Mesh request and response ports
module mee_mesh_port
  import mee_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_pin,
  input  logic scan_en,

  // Mesh request link
  input  logic mesh_req_valid,
  output logic mesh_req_ready,
  input  logic [1:0] mesh_req_op,
  input  logic [7:0] mesh_req_id,
  input  logic [39:0] mesh_req_addr,
  input  logic [4:0] mesh_req_key,
  input  logic [511:0] mesh_req_data,

  // Mesh response link
  output logic mesh_rsp_valid,
  input  logic mesh_rsp_ready,
  output logic [1:0] mesh_rsp_op,
  output logic [7:0] mesh_rsp_id,
  output logic mesh_rsp_poison,
  output logic [511:0] mesh_rsp_data,

  // Request register contents
  output logic [1:0] request_op,
  output logic [39:0] request_address,
  output logic [4:0] request_key,
  output logic [511:0] request_data,
  output logic [7:0] request_id,
  output logic request_loaded,

  // Pending-line allocation and room
  output logic alloc_valid,
  input  logic [6:0] free_count,
  input  logic [KEY_IDS-1:0] key_loaded,
  input  logic clear_done,
  input  logic line_buffer_exit_soon,

  // Plaintext of a write to the line buffer
  output logic write_valid,

  // Configuration packet
  output logic packet_valid,
  input  logic packet_done,
  input  logic config_answer_valid,
  input  logic config_answer_poison,
  output logic config_answer_sent,

  // Read released by the tag check this cycle
  input  logic release_valid,
  input  logic [5:0] release_index,
  input  logic release_poison,
  input  logic release_read,

  // Other answers from the pending-line table
  input  logic reply_valid,
  input  logic [5:0] reply_index,
  input  logic reply_data,
  output logic reply_take,
  output logic [5:0] reply_take_index,

  // Response fields of the chosen line
  output logic [5:0] response_index,
  input  logic [1:0] response_op,
  input  logic response_poison,
  input  logic [7:0] response_mesh_id,

  // Plaintext from the line buffer
  output logic reply_request,
  output logic [5:0] reply_address,
  input  logic reply_grant,
  input  logic [511:0] reply_line,

  // Entry freed by a transferred response
  output logic free_valid,
  output logic [5:0] free_index
);

  // Request register
  logic request_valid;
  logic accept;
  logic config_next;
  logic request_clk;
  logic [6:0] busy_soon;

  assign accept = mesh_req_valid && mesh_req_ready;
  assign packet_valid = request_valid && request_op == OP_CONFIG;
  assign alloc_valid = request_valid && request_op != OP_CONFIG;
  assign request_loaded = key_loaded[request_key];
  assign write_valid = alloc_valid && request_op == OP_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_op <= '0;
    end else if (accept) begin
      request_valid <= 1'b1;
      request_op <= mesh_req_op;
    end else if (!packet_valid || packet_done) begin
      request_valid <= 1'b0;
    end
  end

  mee_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_id <= '0;
      request_address <= '0;
      request_key <= '0;
      request_data <= '0;
    end else begin
      request_id <= mesh_req_id;
      request_address <= mesh_req_addr;
      request_key <= mesh_req_key;
      request_data <= mesh_req_data;
    end
  end

  // Raise mesh_req_ready
  assign busy_soon = 7'(alloc_valid) + 7'(accept);
  assign config_next = (accept && mesh_req_op == OP_CONFIG) || (packet_valid && !packet_done);

  always_ff @(posedge clk) begin
    if (!reset_pin) begin
      mesh_req_ready <= 1'b0;
    end else begin
      mesh_req_ready <= clear_done && (free_count > busy_soon) && !config_next && !line_buffer_exit_soon;
    end
  end

  // Pick the next response and read its plaintext
  logic stage_valid_q;
  logic stage_config_q;
  logic stage_data_q;
  logic [5:0] stage_index_q;
  logic register_free;
  logic pick_config;
  logic pick_release;
  logic pick_reply;
  logic pick;

  logic fast;

  // Wait for an empty response register
  // This keeps mesh_rsp_ready off the response choice. It reaches the response register, the entry release and,
  // through a configuration packet's answer, the packet state and mesh_req_ready.
  assign register_free = !mesh_rsp_valid;

  // Bypass the stage for a released read
  // A poisoned read, or one whose plaintext was read as its tag left the ring, goes straight to the response register.
  assign fast = release_valid && (release_poison || release_read) && !stage_valid_q && register_free;

  assign pick_config = config_answer_valid;
  assign pick_release = !pick_config && release_valid && (release_poison || reply_grant);
  assign pick_reply = !pick_config && !release_valid && reply_valid && (!reply_data || reply_grant);
  assign pick = !fast && !stage_valid_q && register_free && (pick_config || pick_release || pick_reply);

  assign reply_request = !fast && !stage_valid_q && register_free && !pick_config && (release_valid ? !release_poison : (reply_valid && reply_data));
  assign reply_address = release_valid ? release_index : reply_index;
  assign reply_take = fast || (pick && !pick_config);
  assign reply_take_index = release_valid ? release_index : reply_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_config_q <= 1'b0;
      stage_data_q <= 1'b0;
      stage_index_q <= '0;
    end else begin
      stage_valid_q <= pick;
      if (pick) begin
        stage_config_q <= pick_config;
        stage_data_q <= reply_request;
        stage_index_q <= reply_take_index;
      end
    end
  end

  assign response_index = stage_valid_q ? stage_index_q : release_index;

  // Response register
  logic response_clk;
  logic response_config_q;
  logic response_config;
  logic response_data;

  assign response_config = stage_valid_q && stage_config_q;
  assign response_data = stage_valid_q ? stage_data_q : !release_poison;

  logic transfer;

  assign transfer = mesh_rsp_valid && mesh_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_rsp_valid <= 1'b0;
      response_config_q <= 1'b0;
    end else if (stage_valid_q || fast) begin
      mesh_rsp_valid <= 1'b1;
      response_config_q <= stage_valid_q && stage_config_q;
    end else if (transfer) begin
      mesh_rsp_valid <= 1'b0;
    end
  end

  mee_clock_gate u_response_gate (
    .clk(clk),
    .enable(stage_valid_q || fast || !rst_n),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      mesh_rsp_op <= '0;
      mesh_rsp_id <= '0;
      mesh_rsp_poison <= 1'b0;
      mesh_rsp_data <= '0;
      free_index <= '0;
    end else begin
      mesh_rsp_op <= response_config ? OP_CONFIG : response_op;
      mesh_rsp_id <= response_config ? request_id : response_mesh_id;
      mesh_rsp_poison <= response_config ? config_answer_poison : (stage_valid_q ? response_poison : release_poison);
      mesh_rsp_data <= response_data ? reply_line : '0;
      free_index <= response_index;
    end
  end

  // Free the entry or finish the packet
  assign free_valid = transfer && !response_config_q;
  assign config_answer_sent = transfer && response_config_q;

endmodule
