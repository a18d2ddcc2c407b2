// ============================================================================
// kmtt_port_in.sv : lookup port input, skid buffer and credits
// ============================================================================

module kmtt_port_in
  import kmtt_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int PORT     = 0,
  // verilator lint_on UNUSEDPARAM
  parameter int MQ_DEPTH = 32
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cache_ready,

  // Request pins
  input  logic        req_valid,
  input  logic [47:0] req_va,
  input  logic [7:0]  req_dom,
  input  logic [1:0]  req_type,
  input  logic [7:0]  req_tag,
  output logic        req_ready,

  // Issue to the banks
  output logic        iss_valid,
  output logic        iss_bank,
  output lookup_t     iss_lookup,
  input  logic        iss_grant,

  // Credit returns
  input  logic        res_hit_event,
  input  logic        res_miss_event,
  input  logic        rsp_leave,
  input  logic        mq_free,
  input  logic [6:0]  other_held,
  output logic [6:0]  held,

  // Answer tokens
  input  logic        ans_valid,
  input  logic [5:0]  ans_index,
  input  logic [6:0]  ans_count,
  output logic        ans_take,
  output logic        tok_valid,
  output logic [5:0]  tok_index,

  output logic        ev_accept
);

  localparam int         SLOTS      = 6;
  localparam logic [7:0] HELD_CAP   = 8'(MQ_DEPTH - 6);
  localparam logic [7:0] SHARED_CAP = 8'(MQ_DEPTH - 2);

  // Skid buffer
  lookup_t    head_q;
  lookup_t    second_q;
  lookup_t    incoming;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       accept;
  logic       accept_q;
  logic       issue;
  logic       head_load;
  logic       second_load;

  // Credits
  logic [2:0] slots_q;
  logic [2:0] slots_next;
  logic [6:0] held_q;
  logic [6:0] held_next;
  logic       ready_q;
  logic       ready_next;
  logic       token;
  logic [6:0] claim;
  logic [1:0] count_idle;
  logic [1:0] count_busy;
  logic [2:0] slots_idle;
  logic [2:0] slots_busy;
  logic [6:0] held_idle;
  logic [6:0] held_busy;
  logic       ready_idle;
  logic       ready_busy;

  assign incoming.va  = req_va;
  assign incoming.dom = req_dom;
  assign incoming.typ = req_type;
  assign incoming.tag = req_tag;

  assign req_ready = ready_q;
  assign accept    = req_valid & ready_q;

  // Answer token
  // A token may use a slot only when the slot kept for this cycle's
  // possible acceptance is left alone: ready was promised a cycle ago.
  assign token     = ans_valid & (slots_q > {2'b00, ready_q});
  assign ans_take  = token;
  assign tok_valid = token;
  assign tok_index = ans_index;

  // Issue of the oldest lookup
  assign iss_valid  = (count_q != 2'd0) & ~token;
  assign iss_bank   = head_q.va[16];
  assign iss_lookup = head_q;
  assign issue      = iss_valid & iss_grant;

  // Skid buffer update
  // Payload registers load whenever the port is ready, not only on a
  // transfer, so that req_valid (a late input) reaches the count alone.
  assign count_next  = count_q + {1'b0, accept} - {1'b0, issue};
  assign head_load   = issue ? (count_q[1] | ready_q) : (ready_q & (count_q == 2'd0));
  assign second_load = ready_q & (count_q == 2'd1) & ~issue;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= count_q[1] ? second_q : incoming;
    end
    if (second_load) begin
      second_q <= incoming;
    end
  end

  // Slot and miss-queue counters
  assign slots_next = slots_q - {2'b00, accept} - {2'b00, token} + {2'b00, rsp_leave} + {2'b00, res_miss_event};
  assign held_next  = held_q + {6'd0, accept} - {6'd0, res_hit_event} - {6'd0, mq_free};

  // Readiness for the next cycle
  // Every answered entry of the port that is left without a slot claims
  // one, not only the entry on offer. Readiness is formed for both
  // outcomes of this cycle's acceptance, so that req_valid, a late input,
  // only selects between them.
  assign claim      = ans_count - {6'd0, token};
  assign count_idle = count_q - {1'b0, issue};
  assign count_busy = count_idle + 2'd1;
  assign slots_idle = slots_q - {2'b00, token} + {2'b00, rsp_leave} + {2'b00, res_miss_event};
  assign slots_busy = slots_idle - 3'd1;
  assign held_idle  = held_q - {6'd0, res_hit_event} - {6'd0, mq_free};
  assign held_busy  = held_idle + 7'd1;

  assign ready_idle = cache_ready
                    & (count_idle != 2'd2)
                    & ({4'd0, slots_idle} > claim)
                    & ({1'b0, held_idle} < HELD_CAP)
                    & ({1'b0, held_idle} + {1'b0, other_held} <= SHARED_CAP);
  assign ready_busy = cache_ready
                    & (count_busy != 2'd2)
                    & ({4'd0, slots_busy} > claim)
                    & ({1'b0, held_busy} < HELD_CAP)
                    & ({1'b0, held_busy} + {1'b0, other_held} <= SHARED_CAP);
  assign ready_next = accept ? ready_busy : ready_idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_q  <= 2'd0;
      slots_q  <= 3'(SLOTS);
      held_q   <= 7'd0;
      ready_q  <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      count_q  <= count_next;
      slots_q  <= slots_next;
      held_q   <= held_next;
      ready_q  <= ready_next;
      accept_q <= accept;
    end
  end

  // Held count offered to the other port
  // It includes the acceptance that this cycle may still make, so that the
  // two ports together never promise more than MQ_DEPTH entries.
  assign held = held_q + {6'd0, ready_q};

  // Counted a cycle late, so that the input port does not reach the counter
  assign ev_accept = accept_q;

endmodule
