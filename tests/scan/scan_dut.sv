// Engine with idle functional ports
`timescale 1ns/1ps
module scan_dut (
  input clk,
  input rst_n,
  input scan_en,
  input scan_mode,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  // Functional outputs
  wire mesh_req_ready;
  wire mesh_rsp_valid;
  wire [1:0] mesh_rsp_op;
  wire [7:0] mesh_rsp_id;
  wire mesh_rsp_poison;
  wire [511:0] mesh_rsp_data;
  wire mem_req_valid;
  wire mem_req_write;
  wire [6:0] mem_req_id;
  wire [39:0] mem_req_addr;
  wire [4:0] mem_req_key;
  wire [511:0] mem_req_data;
  wire [31:0] mem_req_tag;
  wire mem_rsp_ready;

  // Hold both links idle and every ready high
  kintampo_mee dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_req_valid(1'b0),
    .mesh_req_ready(mesh_req_ready),
    .mesh_req_op(2'd0),
    .mesh_req_id(8'd0),
    .mesh_req_addr(40'd0),
    .mesh_req_key(5'd0),
    .mesh_req_data(512'd0),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_ready(1'b1),
    .mesh_rsp_op(mesh_rsp_op),
    .mesh_rsp_id(mesh_rsp_id),
    .mesh_rsp_poison(mesh_rsp_poison),
    .mesh_rsp_data(mesh_rsp_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b1),
    .mem_req_write(mem_req_write),
    .mem_req_id(mem_req_id),
    .mem_req_addr(mem_req_addr),
    .mem_req_key(mem_req_key),
    .mem_req_data(mem_req_data),
    .mem_req_tag(mem_req_tag),
    .mem_rsp_valid(1'b0),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_id(7'd0),
    .mem_rsp_data(512'd0),
    .mem_rsp_tag(32'd0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
