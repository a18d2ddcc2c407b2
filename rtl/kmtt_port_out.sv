// ============================================================================
// kmtt_port_out.sv : port output, answer merge and response queue
// ============================================================================

module kmtt_port_out
  import kmtt_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Bank results at S4
  input  logic        b0_res_valid,
  input  logic        b0_res_port,
  input  logic        b0_res_hit,
  // verilator lint_off UNUSEDSIGNAL
  input  lookup_t     b0_res_lookup,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [51:0] b0_res_pa,
  input  logic [3:0]  b0_res_perm,
  input  logic [1:0]  b0_res_fault,
  input  logic        b1_res_valid,
  input  logic        b1_res_port,
  input  logic        b1_res_hit,
  // verilator lint_off UNUSEDSIGNAL
  input  lookup_t     b1_res_lookup,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [51:0] b1_res_pa,
  input  logic [3:0]  b1_res_perm,
  input  logic [1:0]  b1_res_fault,

  // Answer tokens and miss-queue read
  input  logic        tok_valid,
  input  logic [5:0]  tok_index,
  output logic [5:0]  rd_index,
  input  answer_t     rd_answer,
  output logic        free_valid,
  output logic [5:0]  free_index,

  // Response pins
  output logic        rsp_valid,
  output logic [51:0] rsp_pa,
  output logic [3:0]  rsp_perm,
  output logic [1:0]  rsp_fault,
  output logic [7:0]  rsp_tag,
  input  logic        rsp_ready,

  output logic        rsp_leave,
  output logic [2:0]  occupancy,
  output logic        ev_fault
);

  localparam logic PORT_BIT = 1'(PORT);
  localparam int   STORE    = 5;

  // Token delay line
  logic       tok1_valid_q;
  logic       tok2_valid_q;
  logic       tok3_valid_q;
  logic [5:0] tok1_index_q;
  logic [5:0] tok2_index_q;
  logic [5:0] tok3_index_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tok1_valid_q <= 1'b0;
      tok2_valid_q <= 1'b0;
      tok3_valid_q <= 1'b0;
    end else begin
      tok1_valid_q <= tok_valid;
      tok2_valid_q <= tok1_valid_q;
      tok3_valid_q <= tok2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    tok1_index_q <= tok_index;
    tok2_index_q <= tok1_index_q;
    tok3_index_q <= tok2_index_q;
  end

  // Answer read at S3, merged at S4
  // The entry is DELIVERING from the token on and is not written again, so
  // reading it a cycle early keeps the miss-queue read out of S4. Its pa is
  // zeroed here for faults.
  answer_t token_answer_q;
  logic    token_clk;

  assign rd_index = tok2_index_q;

  kmtt_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (tok2_valid_q),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_answer_q <= rd_answer;
  end

  assign free_valid = tok3_valid_q;
  assign free_index = tok3_index_q;

  // Crossbar select and merge
  logic    b0_sel;
  logic    b1_sel;
  logic    enq_valid;
  answer_t b0_answer;
  answer_t b1_answer;
  answer_t token_answer;
  answer_t enq_answer;

  assign b0_sel = b0_res_valid & (b0_res_port == PORT_BIT) & b0_res_hit;
  assign b1_sel = b1_res_valid & (b1_res_port == PORT_BIT) & b1_res_hit;

  assign b0_answer.pa    = b0_res_pa;
  assign b0_answer.perm  = b0_res_perm;
  assign b0_answer.fault = b0_res_fault;
  assign b0_answer.tag   = b0_res_lookup.tag;
  assign b1_answer.pa    = b1_res_pa;
  assign b1_answer.perm  = b1_res_perm;
  assign b1_answer.fault = b1_res_fault;
  assign b1_answer.tag   = b1_res_lookup.tag;

  assign token_answer.pa    = (token_answer_q.fault == FAULT_NONE) ? token_answer_q.pa : '0;
  assign token_answer.perm  = token_answer_q.perm;
  assign token_answer.fault = token_answer_q.fault;
  assign token_answer.tag   = token_answer_q.tag;

  assign enq_valid  = b0_sel | b1_sel | tok3_valid_q;
  assign enq_answer = b0_sel ? b0_answer : (b1_sel ? b1_answer : token_answer);

  // Response queue: head register and five stored entries
  logic       head_valid_q;
  answer_t    head_q;
  logic [2:0] store_count_q;
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [2:0] occupancy_q;
  answer_t    store_q [STORE];
  logic       head_free;
  logic       stored;
  logic       head_load;
  logic       store_write;
  logic       store_read;
  logic       head_clk;
  logic [STORE-1:0] store_clk;

  assign rsp_leave   = head_valid_q & rsp_ready;
  assign head_free   = ~head_valid_q | rsp_ready;
  assign stored      = (store_count_q != 3'd0);
  assign head_load   = head_free & (stored | enq_valid);
  assign store_read  = head_free & stored;
  assign store_write = enq_valid & ~(head_free & ~stored);

  // Head register
  kmtt_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= stored ? store_q[read_ptr_q] : enq_answer;
  end

  // Stored entries
  for (genvar i = 0; i < STORE; i++) begin : g_store
    kmtt_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (store_write & (write_ptr_q == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (store_clk[i])
    );

    answer_t entry_r;

    always_ff @(posedge store_clk[i]) begin
      entry_r <= enq_answer;
    end

    assign store_q[i] = entry_r;
  end

  // Queue control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid_q  <= 1'b0;
      store_count_q <= 3'd0;
      write_ptr_q   <= 3'd0;
      read_ptr_q    <= 3'd0;
      occupancy_q   <= 3'd0;
      ev_fault      <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= stored | enq_valid;
      end
      store_count_q <= store_count_q + {2'b00, store_write} - {2'b00, store_read};
      if (store_write) begin
        write_ptr_q <= (write_ptr_q == 3'(STORE - 1)) ? 3'd0 : write_ptr_q + 3'd1;
      end
      if (store_read) begin
        read_ptr_q <= (read_ptr_q == 3'(STORE - 1)) ? 3'd0 : read_ptr_q + 3'd1;
      end
      occupancy_q <= occupancy_q + {2'b00, enq_valid} - {2'b00, rsp_leave};
      ev_fault    <= enq_valid & (enq_answer.fault != FAULT_NONE);
    end
  end

  // Response pins
  assign rsp_valid = head_valid_q;
  assign rsp_pa    = head_q.pa;
  assign rsp_perm  = head_q.perm;
  assign rsp_fault = head_q.fault;
  assign rsp_tag   = head_q.tag;
  assign occupancy = occupancy_q;

endmodule
