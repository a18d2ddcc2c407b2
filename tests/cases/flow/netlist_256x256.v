// ============================================================================
// netlist_256x256.v : bad case, a netlist with a withdrawn 256x256 macro
// ============================================================================

module klamath_mtt (
  input  clk,
  output [255:0] rd_out
);

  fakeram7_256x256 u_macro (
    .clk    (clk),
    .rd_out (rd_out)
  );

endmodule
