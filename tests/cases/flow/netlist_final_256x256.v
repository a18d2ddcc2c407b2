// ============================================================================
// netlist_final_256x256.v : bad case, write_verilog format with a 256x256
// ============================================================================
module klamath_mtt (clk,
    rd_out);
 input clk;
 output [255:0] rd_out;

 fakeram_256x64 \u_bank0/u_data0/u_macro  (.clk(clk));
 fakeram_256x64 \u_bank0/u_data1/u_macro  (.clk(clk));
 fakeram_256x64 \u_bank0/u_data2/u_macro  (.clk(clk));
 fakeram_256x64 \u_bank0/u_data3/u_macro  (.clk(clk));
 fakeram7_256x256 \u_bank0/u_tag/u_macro  (.clk(clk),
    .rd_out(rd_out));
 fakeram_256x64 \u_bank1/u_data0/u_macro  (.clk(clk));
 fakeram_256x64 \u_bank1/u_data1/u_macro  (.clk(clk));
 fakeram_256x64 \u_bank1/u_data2/u_macro  (.clk(clk));
 fakeram_256x64 \u_bank1/u_data3/u_macro  (.clk(clk));
 fakeram_256x128 \u_bank1/u_tag/u_macro  (.clk(clk));
endmodule
