// ============================================================================
// kmtt_inv_queue.sv : invalidation queue, poison and completion
// ============================================================================

module kmtt_inv_queue
  import kmtt_pkg::*;
#(
  parameter int MQ_DEPTH = 32
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // Invalidation pins
  input  logic                inv_valid,
  input  logic [7:0]          inv_dom,
  input  logic [35:0]         inv_va_page,
  input  logic [3:0]          inv_count,
  input  logic                inv_all,
  output logic                inv_ready,
  output logic                inv_done,

  input  logic                cache_ready,

  // Operations to the maintenance engines
  output logic                b0_iop_valid,
  output logic                b1_iop_valid,
  output logic [7:0]          iop_dom,
  output logic                iop_all,
  output logic [31:0]         b0_iop_region,
  output logic [31:0]         b1_iop_region,
  output logic [3:0]          b0_iop_lo,
  output logic [3:0]          b0_iop_hi,
  output logic [3:0]          b1_iop_lo,
  output logic [3:0]          b1_iop_hi,
  input  logic                b0_iop_take,
  input  logic                b1_iop_take,
  input  logic                b0_iop_done,
  input  logic                b1_iop_done,

  // Poison to the miss queue
  output logic                poison_valid,
  output logic                poison_deferred,
  output logic [7:0]          poison_dom,
  output logic                poison_all,
  output logic [31:0]         poison_region,
  output logic [3:0]          poison_lo,
  output logic [3:0]          poison_hi,

  // Drain of answers and responses
  input  logic [MQ_DEPTH-1:0] answered_mask,
  input  logic [MQ_DEPTH-1:0] freed_mask,
  input  logic                rx_rsp_leave,
  input  logic [2:0]          rx_occupancy,
  input  logic                tx_rsp_leave,
  input  logic [2:0]          tx_occupancy,

  output logic                ev_inv
);

  localparam int ENTRIES = 8;

  typedef struct packed {
    logic [7:0]  dom;
    logic [35:0] page;
    logic [3:0]  count;
    logic        all;
  } inv_entry_t;

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    OPERATE   = 2'd1,
    DRAIN_MQ  = 2'd2,
    DRAIN_RSP = 2'd3
  } inv_state_t;

  // Queue storage
  inv_entry_t entry_q [ENTRIES];
  inv_entry_t incoming;
  inv_entry_t head;
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic       ready_q;
  logic       push;
  logic       pop;
  logic [ENTRIES-1:0] entry_clk;

  assign incoming.dom   = inv_dom;
  assign incoming.page  = inv_va_page;
  assign incoming.count = inv_count;
  assign incoming.all   = inv_all;

  assign push = inv_valid & ready_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    kmtt_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_ptr_q == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    inv_entry_t entry_r;

    always_ff @(posedge entry_clk[i]) begin
      entry_r <= incoming;
    end

    assign entry_q[i] = entry_r;
  end

  assign head       = entry_q[read_ptr_q];
  assign count_next = count_q + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
      ready_q     <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + {2'd0, push};
      read_ptr_q  <= read_ptr_q + {2'd0, pop};
      count_q     <= count_next;
      ready_q     <= cache_ready & (count_next != 4'(ENTRIES));
    end
  end

  assign inv_ready = ready_q;

  // Operations of the head invalidation
  // A range that crosses a region boundary continues in the next region,
  // which lies in the other bank, so each bank gets at most one operation.
  logic [4:0]  last_offset;
  logic        crosses;
  logic [31:0] first_region;
  logic [31:0] next_region;
  logic [1:0]  need;
  logic [31:0] region [2];
  logic [3:0]  lo [2];
  logic [3:0]  hi [2];

  assign last_offset  = {1'b0, head.page[3:0]} + {1'b0, head.count};
  assign crosses      = last_offset[4];
  assign first_region = head.page[35:4];
  assign next_region  = first_region + 32'd1;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic first_here;

    assign first_here = (head.page[4] == 1'(b));
    assign need[b]    = head.all | first_here | crosses;
    assign region[b]  = first_here ? first_region : next_region;
    assign lo[b]      = (head.all | ~first_here) ? 4'd0 : head.page[3:0];
    assign hi[b]      = (head.all | (first_here & crosses)) ? 4'd15 : last_offset[3:0];
  end

  // Control
  inv_state_t          state_q;
  logic [1:0]          pending_q;
  logic [1:0]          waiting_q;
  logic                defer_q;
  logic [7:0]          op_dom_q;
  logic                op_all_q;
  logic [31:0]         op_region_q [2];
  logic [3:0]          op_lo_q [2];
  logic [3:0]          op_hi_q [2];
  logic [MQ_DEPTH-1:0] drain_q;
  logic [MQ_DEPTH-1:0] drain_next;
  logic [2:0]          rx_left_q;
  logic [2:0]          tx_left_q;
  logic [2:0]          rx_left_next;
  logic [2:0]          tx_left_next;
  logic                start;
  logic                ops_done;
  logic                answers_done;
  logic                responses_done;
  logic [1:0]          take;
  logic [1:0]          done;
  logic                inv_done_q;
  logic                rx_leave_q;
  logic                tx_leave_q;

  assign take           = {b1_iop_take, b0_iop_take};
  assign done           = {b1_iop_done, b0_iop_done};
  assign start          = (state_q == IDLE) & (count_q != 4'd0);
  assign ops_done       = (pending_q == 2'b00) & (waiting_q == 2'b00);
  assign drain_next     = drain_q & ~freed_mask;
  assign answers_done   = (drain_next == '0);
  assign rx_left_next   = rx_left_q - {2'd0, rx_leave_q & (rx_left_q != 3'd0)};
  assign tx_left_next   = tx_left_q - {2'd0, tx_leave_q & (tx_left_q != 3'd0)};
  assign responses_done = (rx_left_next == 3'd0) & (tx_left_next == 3'd0);
  assign pop            = (state_q == DRAIN_RSP) & responses_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q    <= IDLE;
      pending_q  <= 2'b00;
      waiting_q  <= 2'b00;
      defer_q    <= 1'b0;
      inv_done_q <= 1'b0;
    end else begin
      inv_done_q <= pop;
      defer_q    <= take[0] & take[1];
      unique case (state_q)
        IDLE: begin
          if (start) begin
            pending_q <= need;
            state_q   <= OPERATE;
          end
        end
        OPERATE: begin
          pending_q <= pending_q & ~take;
          waiting_q <= (waiting_q | take) & ~done;
          if (ops_done) begin
            state_q <= DRAIN_MQ;
          end
        end
        DRAIN_MQ: begin
          if (answers_done) begin
            state_q <= DRAIN_RSP;
          end
        end
        DRAIN_RSP: begin
          if (responses_done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Operation fields and drain snapshots
  always_ff @(posedge clk) begin
    if (start) begin
      op_dom_q       <= head.dom;
      op_all_q       <= head.all;
      op_region_q[0] <= region[0];
      op_region_q[1] <= region[1];
      op_lo_q[0]     <= lo[0];
      op_lo_q[1]     <= lo[1];
      op_hi_q[0]     <= hi[0];
      op_hi_q[1]     <= hi[1];
    end
    if (state_q == OPERATE) begin
      drain_q <= answered_mask;
    end else begin
      drain_q <= drain_next;
    end
    // Responses counted a cycle late
    // rsp_ready is a late input, so leaves are registered first. The
    // snapshot holds the occupancy after last cycle's leave, and each leave
    // from the snapshot cycle on is counted one cycle after it.
    rx_leave_q <= rx_rsp_leave;
    tx_leave_q <= tx_rsp_leave;
    if (state_q == DRAIN_MQ) begin
      rx_left_q <= rx_occupancy;
      tx_left_q <= tx_occupancy;
    end else begin
      rx_left_q <= rx_left_next;
      tx_left_q <= tx_left_next;
    end
  end

  assign b0_iop_valid  = (state_q == OPERATE) & pending_q[0];
  assign b1_iop_valid  = (state_q == OPERATE) & pending_q[1];
  assign iop_dom       = op_dom_q;
  assign iop_all       = op_all_q;
  assign b0_iop_region = op_region_q[0];
  assign b1_iop_region = op_region_q[1];
  assign b0_iop_lo     = op_lo_q[0];
  assign b0_iop_hi     = op_hi_q[0];
  assign b1_iop_lo     = op_lo_q[1];
  assign b1_iop_hi     = op_hi_q[1];

  // Poison at the take
  // When both banks take in one cycle, bank 1's range is poisoned a cycle
  // later. Its engine holds the set until the write, so no fill of that bank
  // can be taken in between. The late cycle is flagged so that a miss taken
  // in it, after the start, is not poisoned.
  logic poison_b1;

  assign poison_b1       = ~take[0];
  assign poison_valid    = take[0] | take[1] | defer_q;
  assign poison_deferred = defer_q;
  assign poison_dom    = op_dom_q;
  assign poison_all    = op_all_q;
  assign poison_region = poison_b1 ? op_region_q[1] : op_region_q[0];
  assign poison_lo     = poison_b1 ? op_lo_q[1] : op_lo_q[0];
  assign poison_hi     = poison_b1 ? op_hi_q[1] : op_hi_q[0];

  assign inv_done = inv_done_q;
  assign ev_inv   = inv_done_q;

endmodule
