// Simulation shell of fakeram7_64x256

// Take the shared model unless the test names its own
`ifndef FAKERAM_MODEL
`define FAKERAM_MODEL fakeram_model
`endif

module fakeram7_64x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
   output [255:0]  rd_out;
   input  [5:0]    addr_in;
   input           we_in;
   input  [255:0]  wd_in;
   input           clk;
   input           ce_in;

   `FAKERAM_MODEL #(.BITS(256), .WORD_DEPTH(64), .ADDR_WIDTH(6)) array (rd_out, addr_in, we_in, wd_in, clk, ce_in);

endmodule
