// Macro models for the capture check
`timescale 1ns/1ps
module capture_sram
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   always @(posedge clk)
   begin
      // Count enables seen in scan mode
      if (scan_capture_tb.scan_mode === 1'b1 && (ce_in !== 1'b0 || we_in !== 1'b0))
      begin
         if (scan_capture_tb.enabled_edges < scan_capture_tb.REPORT_LIMIT)
            $display("scan_capture: %m enabled in scan mode at %0d ns (ce %b, we %b)", $time, ce_in, we_in);
         scan_capture_tb.enabled_edges = scan_capture_tb.enabled_edges + 1;
      end

      // Read only on known controls
      // The output turns unknown after every edge without a valid read, as a macro that test treats as a
      // black box gives nothing at capture.
      if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx)
      begin
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
      else
         rd_out <= {BITS{1'bx}};
   end

endmodule

module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output [127:0] rd_out;
   input  [7:0]   addr_in;
   input          we_in;
   input  [127:0] wd_in;
   input          clk;
   input          ce_in;

   capture_sram #(.BITS(128), .WORD_DEPTH(256), .ADDR_WIDTH(8)) array (rd_out, addr_in, we_in, wd_in, clk, ce_in);

endmodule

module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output [63:0]  rd_out;
   input  [7:0]   addr_in;
   input          we_in;
   input  [63:0]  wd_in;
   input          clk;
   input          ce_in;

   capture_sram #(.BITS(64), .WORD_DEPTH(256), .ADDR_WIDTH(8)) array (rd_out, addr_in, we_in, wd_in, clk, ce_in);

endmodule

module fakeram7_64x256
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output [255:0] rd_out;
   input  [5:0]   addr_in;
   input          we_in;
   input  [255:0] wd_in;
   input          clk;
   input          ce_in;

   capture_sram #(.BITS(256), .WORD_DEPTH(64), .ADDR_WIDTH(6)) array (rd_out, addr_in, we_in, wd_in, clk, ce_in);

endmodule
