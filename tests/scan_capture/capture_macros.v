// Macro model for the capture check
`timescale 1ns/1ps
module capture_sram (rd_out, addr_in, we_in, wd_in, clk, ce_in);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output [BITS-1:0]        rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   wire   [BITS-1:0]        array_out;
   reg                      read_valid;

   fakeram_model #(.BITS(BITS), .WORD_DEPTH(WORD_DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) array
      (array_out, addr_in, we_in, wd_in, clk, ce_in);

   always @(posedge clk)
   begin
      // Count enables seen in scan mode
      if (scan_tb.scan_mode === 1'b1 && (ce_in !== 1'b0 || we_in !== 1'b0))
      begin
         if (scan_tb.enabled_edges < scan_tb.REPORT_LIMIT)
            $display("scan_capture: %m enabled in scan mode at %0d ns (ce %b, we %b)", $time, ce_in, we_in);
         scan_tb.enabled_edges = scan_tb.enabled_edges + 1;
      end

      // Note whether this edge reads on known controls
      read_valid <= ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx;
   end

   // Give unknown data after every edge without a valid read
   // The shared model holds its output instead, but a macro that test treats as a black box gives nothing at capture.
   assign rd_out = read_valid ? array_out : {BITS{1'bx}};

endmodule
