// ============================================================================
// kmtt_fill_in.sv : fill input, descriptor decode and routing
// ============================================================================

module kmtt_fill_in
  import kmtt_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  // Fill pins
  input  logic         fill_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] fill_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic         fill_ready,

  // Miss-queue query
  output logic [5:0]   query_tag,
  input  logic         query_leader_walk,
  input  logic [7:0]   query_dom,
  input  logic [35:0]  query_page,
  input  logic         query_poisoned,

  // Offer to the maintenance engines
  output logic         b0_fop_valid,
  output logic         b1_fop_valid,
  output logic [5:0]   fop_tag,
  output logic [7:0]   fop_dom,
  output logic [35:0]  fop_page,
  output logic [39:0]  fop_frame,
  output logic [3:0]   fop_perm,
  input  logic         b0_fop_take,
  input  logic         b1_fop_take,
  input  logic         b0_fdone,
  input  logic         b1_fdone,

  // Miss-queue updates
  output logic         filling_valid,
  output logic [5:0]   filling_tag,
  output logic         ans_set_valid,
  output logic [5:0]   ans_set_tag,
  output logic         ans_set_fault,
  output logic [39:0]  ans_set_frame,
  output logic [3:0]   ans_set_perm,
  output logic         rewalk_valid,
  output logic [5:0]   rewalk_tag,

  input  logic         cache_ready,
  output logic         ev_fill
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    CHECK   = 3'd1,
    RESOLVE = 3'd2,
    OFFER   = 3'd3,
    FILL    = 3'd4
  } fill_state_t;

  fill_state_t state_q;
  fill_state_t state_next;
  logic        ready_q;
  logic        accept;

  // Held descriptor
  logic [5:0]  tag_q;
  logic [7:0]  dom_q;
  logic [35:0] page_q;
  logic [39:0] frame_q;
  logic [3:0]  perm_q;
  logic        fault_q;

  assign accept = fill_valid & ready_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_q   <= fill_desc[127:122];
      dom_q   <= fill_desc[121:114];
      page_q  <= fill_desc[113:78];
      frame_q <= fill_desc[77:38];
      perm_q  <= fill_desc[37:34];
      fault_q <= fill_desc[33];
    end
  end

  // Check against the walk's leader, then act a cycle later
  // A poisoned leader or a fault fill goes to RESOLVE, never to OFFER. The
  // offer comes from the state register, so a poison that arrives while it
  // stands withdraws it a cycle later; the engine of that bank is then busy
  // with the invalidation and cannot take the fill.
  logic walk_match;
  logic take;
  logic done;

  assign query_tag  = tag_q;
  assign walk_match = query_leader_walk & (query_dom == dom_q) & (query_page == page_q);
  assign take       = page_q[4] ? b1_fop_take : b0_fop_take;
  assign done       = page_q[4] ? b1_fdone : b0_fdone;

  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE: begin
        if (accept) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (!walk_match) begin
          state_next = IDLE;
        end else if (fault_q | query_poisoned) begin
          state_next = RESOLVE;
        end else begin
          state_next = OFFER;
        end
      end
      RESOLVE: begin
        state_next = IDLE;
      end
      OFFER: begin
        if (take) begin
          state_next = FILL;
        end else if (query_poisoned) begin
          state_next = IDLE;
        end
      end
      FILL: begin
        if (done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= cache_ready & (state_next == IDLE);
    end
  end

  assign fill_ready = ready_q;
  assign ev_fill    = accept;

  // Offer to the bank of page[4]
  assign b0_fop_valid = (state_q == OFFER) & ~page_q[4];
  assign b1_fop_valid = (state_q == OFFER) & page_q[4];
  assign fop_tag      = tag_q;
  assign fop_dom      = dom_q;
  assign fop_page     = page_q;
  assign fop_frame    = frame_q;
  assign fop_perm     = perm_q;

  // Miss-queue updates
  assign filling_valid = (state_q == OFFER) & take;
  assign filling_tag   = tag_q;
  assign ans_set_valid = ((state_q == RESOLVE) & ~query_poisoned) | ((state_q == FILL) & done);
  assign ans_set_tag   = tag_q;
  assign ans_set_fault = fault_q;
  assign ans_set_frame = frame_q;
  assign ans_set_perm  = perm_q;
  assign rewalk_valid  = ((state_q == RESOLVE) | ((state_q == OFFER) & ~take)) & query_poisoned;
  assign rewalk_tag    = tag_q;

endmodule
