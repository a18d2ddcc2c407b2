// ============================================================================
// kmtt_sram_256x64.sv : data macro wrapper, 256 words of 64 bits
// ============================================================================

module kmtt_sram_256x64 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic           scan_en,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  // Chip enable held off during scan shift
  logic ce_in;

  assign ce_in = ce & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
