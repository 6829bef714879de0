// Simulation shell of fakeram_256x64

// Take the shared model unless the test names its own
`ifndef FAKERAM_MODEL
`define FAKERAM_MODEL fakeram_model
`endif

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
   output [63:0]   rd_out;
   input  [7:0]    addr_in;
   input           we_in;
   input  [63:0]   wd_in;
   input           clk;
   input           ce_in;

   `FAKERAM_MODEL #(.BITS(64), .WORD_DEPTH(256), .ADDR_WIDTH(8)) array (rd_out, addr_in, we_in, wd_in, clk, ce_in);

endmodule
