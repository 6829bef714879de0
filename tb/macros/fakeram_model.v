// Simulation model of the fakeram macros
module fakeram_model (rd_out, addr_in, we_in, wd_in, clk, ce_in);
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

   integer j;

   always @(posedge clk)
   begin
      // Spoil the array on unknown controls
      if (ce_in === 1'bx || (ce_in && ^{we_in, addr_in} === 1'bx))
      begin
         for (j = 0; j < WORD_DEPTH; j = j + 1)
            mem[j] <= {BITS{1'bx}};
         rd_out <= {BITS{1'bx}};
      end
      else if (ce_in)
      begin
         // Overwrite the word and read its old content
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
   end

endmodule
