// SRAM wrapper
module mee_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0] write_data,
  output logic [BITS-1:0] read_data
);

  logic chip_enable;
  logic write_enable;
  logic [BITS-1:0] macro_data;

  // Keep the macro idle in test
  assign chip_enable = enable & ~scan_mode & ~scan_en;
  assign write_enable = write & ~scan_mode & ~scan_en;

  // Pick the macro of this shape
  // Every branch carries the same block name, so the macro is always at g_macro.u_macro below the wrapper.
  if (WORDS == 256 && BITS == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(macro_data)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(macro_data)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_macro
    fakeram7_64x256 u_macro (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(macro_data)
    );
  end else begin : g_macro
    $fatal(1, "mee_sram: no macro holds %0d words of %0d bits", WORDS, BITS);
  end

  // Show zeros in test
  assign read_data = macro_data & {BITS{~scan_mode}};

endmodule
