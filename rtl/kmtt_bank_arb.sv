// ============================================================================
// kmtt_bank_arb.sv : macro port arbiter of one bank
// ============================================================================

module kmtt_bank_arb (
  input  logic clk,
  input  logic core_rst_n,
  input  logic rx_request,
  input  logic tx_request,
  input  logic maint_read_request,
  input  logic maint_write,
  output logic rx_grant,
  output logic tx_grant,
  output logic maint_read_grant
);

  logic       tx_priority;
  logic [2:0] maint_wait;
  logic       maint_urgent;
  logic       port_request;
  logic       port_slot;
  logic       rx_first;

  // Write slot, then urgent or unopposed engine read, then round robin
  assign maint_urgent     = maint_wait[2];
  assign port_request     = rx_request | tx_request;
  assign maint_read_grant = ~maint_write & maint_read_request & (maint_urgent | ~port_request);
  assign port_slot        = ~maint_write & ~maint_read_grant;
  assign rx_first         = ~tx_request | ~tx_priority;
  assign rx_grant         = port_slot & rx_request & rx_first;
  assign tx_grant         = port_slot & tx_request & ~(rx_request & rx_first);

  // Round robin pointer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tx_priority <= 1'b0;
    end else if (rx_grant) begin
      tx_priority <= 1'b1;
    end else if (tx_grant) begin
      tx_priority <= 1'b0;
    end
  end

  // Engine read wait, saturating at 4 cycles
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      maint_wait <= 3'd0;
    end else if (!maint_read_request || maint_read_grant) begin
      maint_wait <= 3'd0;
    end else if (!maint_urgent) begin
      maint_wait <= maint_wait + 3'd1;
    end
  end

endmodule
