// ============================================================================
// kmtt_miss_queue.sv : waiting lookups, walk tags and answers
// ============================================================================

module kmtt_miss_queue
  import kmtt_pkg::*;
#(
  parameter int MQ_DEPTH = 32
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // Allocation from the banks at S4
  input  logic                b0_alloc_valid,
  input  logic                b0_alloc_port,
  input  lookup_t             b0_alloc_lookup,
  input  logic                b1_alloc_valid,
  input  logic                b1_alloc_port,
  input  lookup_t             b1_alloc_lookup,

  // Miss pins
  output logic                miss_valid,
  output logic [35:0]         miss_va_page,
  output logic [7:0]          miss_dom,
  output logic [1:0]          miss_type,
  output logic [5:0]          miss_tag,
  input  logic                miss_ready,

  // Fill path
  input  logic [5:0]          query_tag,
  output logic                query_leader_walk,
  output logic [7:0]          query_dom,
  output logic [35:0]         query_page,
  output logic                query_poisoned,
  input  logic                filling_valid,
  input  logic [5:0]          filling_tag,
  input  logic                ans_set_valid,
  input  logic [5:0]          ans_set_tag,
  input  logic                ans_set_fault,
  input  logic [39:0]         ans_set_frame,
  input  logic [3:0]          ans_set_perm,
  input  logic                rewalk_valid,
  input  logic [5:0]          rewalk_tag,

  // Invalidation poison
  input  logic                poison_valid,
  input  logic                poison_deferred,
  input  logic [7:0]          poison_dom,
  input  logic                poison_all,
  input  logic [31:0]         poison_region,
  input  logic [3:0]          poison_lo,
  input  logic [3:0]          poison_hi,

  // Answer offers and reads
  output logic                rx_ans_valid,
  output logic [5:0]          rx_ans_index,
  input  logic                rx_ans_take,
  output logic                tx_ans_valid,
  output logic [5:0]          tx_ans_index,
  input  logic                tx_ans_take,
  // Index bit 5 is unused below 33 entries
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]          rx_rd_index,
  output answer_t             rx_rd_answer,
  input  logic [5:0]          tx_rd_index,
  // verilator lint_on UNUSEDSIGNAL
  output answer_t             tx_rd_answer,
  input  logic                rx_free_valid,
  input  logic [5:0]          rx_free_index,
  input  logic                tx_free_valid,
  input  logic [5:0]          tx_free_index,

  output logic [6:0]          rx_ans_count,
  output logic [6:0]          tx_ans_count,

  output logic [MQ_DEPTH-1:0] answered_mask,
  output logic [MQ_DEPTH-1:0] freed_mask,
  output logic [6:0]          occupancy
);

  localparam int INDEX_W = $clog2(MQ_DEPTH);

  // Entry states
  typedef enum logic [2:0] {
    FREE       = 3'd0,
    SEND       = 3'd1,
    WALK       = 3'd2,
    FILLING    = 3'd3,
    ANSWERED   = 3'd4,
    DELIVERING = 3'd5,
    PRESENTED  = 3'd6
  } entry_state_t;

  // Fields written at allocation
  typedef struct packed {
    logic        port;
    logic [5:0]  leader;
    logic [7:0]  dom;
    logic [1:0]  typ;
    logic [7:0]  tag;
    logic [11:0] offset;
  } entry_lookup_t;

  // Fields written at allocation and at the answer
  // page_frame holds the page until the entry is answered, then the frame.
  typedef struct packed {
    logic [39:0] page_frame;
    logic [3:0]  perm;
    logic [1:0]  fault;
  } entry_answer_t;

  // Lowest set bit
  // The prefix OR is built in log2(MQ_DEPTH) levels; a ripple chain here
  // sets the depth of the allocation, miss and offer paths.
  function automatic logic [MQ_DEPTH-1:0] lowest_onehot(input logic [MQ_DEPTH-1:0] mask);
    logic [MQ_DEPTH-1:0] below;
    below = mask << 1;
    for (int span = 1; span < MQ_DEPTH; span = span * 2) begin
      below = below | (below << span);
    end
    return mask & ~below;
  endfunction

  // Highest set bit
  function automatic logic [MQ_DEPTH-1:0] highest_onehot(input logic [MQ_DEPTH-1:0] mask);
    logic [MQ_DEPTH-1:0] above;
    above = mask >> 1;
    for (int span = 1; span < MQ_DEPTH; span = span * 2) begin
      above = above | (above >> span);
    end
    return mask & ~above;
  endfunction

  // Round robin: first set bit at or above start, else the lowest
  function automatic logic [MQ_DEPTH-1:0] round_robin(input logic [MQ_DEPTH-1:0] mask,
                                                       input logic [5:0]          start);
    logic [MQ_DEPTH-1:0] upper;
    upper = mask & ({MQ_DEPTH{1'b1}} << start);
    return (upper != '0) ? lowest_onehot(upper) : lowest_onehot(mask);
  endfunction

  // One-hot to index
  function automatic logic [5:0] encode(input logic [MQ_DEPTH-1:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < MQ_DEPTH; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // Population count
  function automatic logic [6:0] count_ones(input logic [MQ_DEPTH-1:0] mask);
    logic [6:0] total;
    total = 7'd0;
    for (int i = 0; i < MQ_DEPTH; i++) begin
      total = total + {6'd0, mask[i]};
    end
    return total;
  endfunction

  // Entry storage
  entry_state_t                       state_q  [MQ_DEPTH];
  logic          [MQ_DEPTH-1:0]       poison_q;
  entry_lookup_t [MQ_DEPTH-1:0]       lookup_q;
  entry_answer_t [MQ_DEPTH-1:0]       answer_q;

  // Per-entry decode
  logic [MQ_DEPTH-1:0] leader_live;
  logic [MQ_DEPTH-1:0] b0_cam;
  logic [MQ_DEPTH-1:0] b1_cam;
  logic [MQ_DEPTH-1:0] send_mask;
  logic [MQ_DEPTH-1:0] rx_ready_mask;
  logic [MQ_DEPTH-1:0] tx_ready_mask;
  logic [MQ_DEPTH-1:0] free_mask;
  logic [MQ_DEPTH-1:0] take_mask;
  logic [MQ_DEPTH-1:0] rx_wait_next;
  logic [MQ_DEPTH-1:0] tx_wait_next;

  // Allocation
  logic [MQ_DEPTH-1:0] b0_slot;
  logic [MQ_DEPTH-1:0] b1_slot;
  logic                b0_join;
  logic                b1_join;
  logic [5:0]          b0_join_index;
  logic [5:0]          b1_join_index;

  // Miss send
  logic                miss_valid_q;
  logic [MQ_DEPTH-1:0] send_pick;
  logic [5:0]          send_index;
  logic [5:0]          send_ptr_q;
  logic                send_any;
  logic                miss_load;

  // Offers
  logic                rx_ans_valid_q;
  logic                tx_ans_valid_q;
  logic [5:0]          rx_ans_index_q;
  logic [5:0]          tx_ans_index_q;
  logic [5:0]          rx_ptr_q;
  logic [5:0]          tx_ptr_q;
  logic [5:0]          rx_ptr_next;
  logic [5:0]          tx_ptr_next;
  logic [6:0]          rx_ans_count_q;
  logic [6:0]          tx_ans_count_q;

  logic [6:0]          occupancy_q;

  for (genvar i = 0; i < MQ_DEPTH; i++) begin : g_entry
    localparam logic [5:0] INDEX = 6'(i);

    entry_state_t  state_next;
    entry_lookup_t lookup_r;
    entry_lookup_t lookup_next;
    entry_answer_t answer_r;
    entry_answer_t answer_next;
    logic          is_leader;
    logic [35:0]   page;
    logic [43:0]   key;
    logic          same;
    logic          b0_here;
    logic          b1_here;
    logic          alloc_here;
    logic          alloc_join;
    logic          send_here;
    logic          sent_here;
    logic          wait_next;
    logic          filling_here;
    logic          answer_here;
    logic          rewalk_here;
    logic          take_here;
    logic          free_here;
    logic          in_region;
    logic          in_bank;
    logic          covered;
    logic          poison_here;
    logic          lookup_clk;
    logic          answer_clk;

    assign is_leader = (lookup_q[i].leader == INDEX);
    assign page      = answer_q[i].page_frame[35:0];

    // CAM against group leaders
    // Page bit 4 is the bank, so each entry compares only against the miss
    // of its own bank.
    assign leader_live[i] = is_leader & ((state_q[i] == SEND) | (state_q[i] == PRESENTED) | (state_q[i] == WALK) | (state_q[i] == FILLING));
    assign key            = page[4] ? {b1_alloc_lookup.dom, b1_alloc_lookup.va[47:12]} : {b0_alloc_lookup.dom, b0_alloc_lookup.va[47:12]};
    assign same           = ({lookup_q[i].dom, page} == key);
    assign b0_cam[i]      = leader_live[i] & same & ~page[4];
    assign b1_cam[i]      = leader_live[i] & same & page[4];

    // Poison of walks in flight
    // For inv_all the region carries the bank in bit 0, so that each bank's
    // operation poisons only the pages of its own bank at its own take.
    assign in_region   = (page[35:4] == poison_region) & (page[3:0] >= poison_lo) & (page[3:0] <= poison_hi);
    assign in_bank     = (page[4] == poison_region[0]);
    assign covered     = (lookup_q[i].dom == poison_dom) & (poison_all ? in_bank : in_region);
    // A miss still presented on the pins is not sent: the walker reads the
    // page table after it takes the miss. One taken in the start cycle is
    // sent. In the deferred cycle of bank 1, the misses taken by the start
    // are all in WALK, and one taken in that cycle was taken after it.
    assign poison_here = poison_valid & is_leader & ((state_q[i] == WALK) | (sent_here & ~poison_deferred)) & covered;

    // Events on this entry
    assign b0_here      = b0_alloc_valid & b0_slot[i];
    assign b1_here      = b1_alloc_valid & b1_slot[i];
    assign alloc_here   = b0_here | b1_here;
    assign alloc_join   = b0_here ? b0_join : b1_join;
    assign send_here    = miss_load & send_pick[i];
    assign sent_here    = (state_q[i] == PRESENTED) & miss_ready;
    assign filling_here = filling_valid & (filling_tag == INDEX);
    assign answer_here  = ans_set_valid & (lookup_q[i].leader == ans_set_tag);
    assign rewalk_here  = rewalk_valid & (rewalk_tag == INDEX);
    assign take_here    = (rx_ans_take & (rx_ans_index_q == INDEX)) | (tx_ans_take & (tx_ans_index_q == INDEX));
    assign free_here    = (rx_free_valid & (rx_free_index == INDEX)) | (tx_free_valid & (tx_free_index == INDEX));
    assign take_mask[i] = take_here;

    // State
    always_comb begin
      state_next = state_q[i];
      unique case (state_q[i])
        FREE: begin
          if (alloc_here) begin
            state_next = alloc_join ? WALK : SEND;
          end
        end
        SEND: begin
          if (send_here) begin
            state_next = PRESENTED;
          end
        end
        PRESENTED: begin
          if (sent_here) begin
            state_next = WALK;
          end
        end
        WALK: begin
          if (answer_here) begin
            state_next = ANSWERED;
          end else if (filling_here) begin
            state_next = FILLING;
          end else if (rewalk_here) begin
            state_next = SEND;
          end
        end
        FILLING: begin
          if (answer_here) begin
            state_next = ANSWERED;
          end
        end
        ANSWERED: begin
          if (take_here) begin
            state_next = DELIVERING;
          end
        end
        DELIVERING: begin
          if (free_here) begin
            state_next = FREE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        state_q[i]  <= FREE;
        poison_q[i] <= 1'b0;
      end else begin
        state_q[i] <= state_next;
        if (alloc_here | rewalk_here) begin
          poison_q[i] <= 1'b0;
        end else if (poison_here) begin
          poison_q[i] <= 1'b1;
        end
      end
    end

    // Lookup fields, written at allocation
    assign lookup_next.port   = b0_here ? b0_alloc_port : b1_alloc_port;
    assign lookup_next.leader = alloc_join ? (b0_here ? b0_join_index : b1_join_index) : INDEX;
    assign lookup_next.dom    = b0_here ? b0_alloc_lookup.dom : b1_alloc_lookup.dom;
    assign lookup_next.typ    = b0_here ? b0_alloc_lookup.typ : b1_alloc_lookup.typ;
    assign lookup_next.tag    = b0_here ? b0_alloc_lookup.tag : b1_alloc_lookup.tag;
    assign lookup_next.offset = b0_here ? b0_alloc_lookup.va[11:0] : b1_alloc_lookup.va[11:0];

    kmtt_clock_gate u_lookup_gate (
      .clk       (clk),
      .enable    (alloc_here),
      .scan_en   (scan_en),
      .gated_clk (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      lookup_r <= lookup_next;
    end

    assign lookup_q[i] = lookup_r;

    // Answer fields, written at allocation (page) and at the answer (frame)
    assign answer_next.page_frame = alloc_here ? {4'd0, (b0_here ? b0_alloc_lookup.va[47:12] : b1_alloc_lookup.va[47:12])} : ans_set_frame;
    assign answer_next.perm       = ans_set_fault ? 4'd0 : ans_set_perm;
    assign answer_next.fault      = ans_set_fault ? FAULT_TRANSLATION : (ans_set_perm[lookup_q[i].typ] ? FAULT_NONE : FAULT_PERMISSION);

    kmtt_clock_gate u_answer_gate (
      .clk       (clk),
      .enable    (alloc_here | (answer_here & ((state_q[i] == WALK) | (state_q[i] == FILLING)))),
      .scan_en   (scan_en),
      .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer_r <= answer_next;
    end

    assign answer_q[i] = answer_r;

    // Masks
    assign send_mask[i]     = (state_q[i] == SEND);
    assign free_mask[i]     = (state_q[i] == FREE);
    assign rx_ready_mask[i] = (state_q[i] == ANSWERED) & ~lookup_q[i].port;
    assign tx_ready_mask[i] = (state_q[i] == ANSWERED) & lookup_q[i].port;
    assign answered_mask[i] = (state_q[i] == ANSWERED) | (state_q[i] == DELIVERING);
    assign freed_mask[i]    = free_mask[i];
    // Answered after this cycle, from the events alone
    // Not read from state_next, which the late miss_ready reaches.
    assign wait_next        = ((state_q[i] == ANSWERED) & ~take_here) | (((state_q[i] == WALK) | (state_q[i] == FILLING)) & answer_here);
    assign rx_wait_next[i]  = wait_next & ~lookup_q[i].port;
    assign tx_wait_next[i]  = wait_next & lookup_q[i].port;
  end

  // Allocation slots: bank 0 takes the lowest free entry, bank 1 the highest
  assign b0_slot       = lowest_onehot(free_mask);
  assign b1_slot       = highest_onehot(free_mask);
  // Joins
  // A leader answered in this cycle leaves its group; a miss on its page
  // then starts a new walk instead of joining it. The answer arrives late,
  // so it is applied after the match reduction.
  assign b0_join_index = encode(b0_cam);
  assign b1_join_index = encode(b1_cam);
  assign b0_join       = (b0_cam != '0) & ~(ans_set_valid & (ans_set_tag == b0_join_index));
  assign b1_join       = (b1_cam != '0) & ~(ans_set_valid & (ans_set_tag == b1_join_index));

  // Miss output register
  assign send_any   = (send_mask != '0);
  assign send_pick  = round_robin(send_mask, send_ptr_q);
  assign send_index = encode(send_pick);
  assign miss_load  = send_any & (~miss_valid_q | miss_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      miss_valid_q <= 1'b0;
      send_ptr_q   <= 6'd0;
    end else begin
      if (~miss_valid_q | miss_ready) begin
        miss_valid_q <= send_any;
      end
      if (miss_load) begin
        send_ptr_q <= send_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_load) begin
      miss_va_page <= answer_q[send_index[INDEX_W-1:0]].page_frame[35:0];
      miss_dom     <= lookup_q[send_index[INDEX_W-1:0]].dom;
      miss_type    <= lookup_q[send_index[INDEX_W-1:0]].typ;
      miss_tag     <= send_index;
    end
  end

  assign miss_valid = miss_valid_q;

  // Answer offers, round robin per port
  assign rx_ptr_next = rx_ans_take ? rx_ans_index_q + 6'd1 : rx_ptr_q;
  assign tx_ptr_next = tx_ans_take ? tx_ans_index_q + 6'd1 : tx_ptr_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rx_ans_valid_q <= 1'b0;
      tx_ans_valid_q <= 1'b0;
      rx_ptr_q       <= 6'd0;
      tx_ptr_q       <= 6'd0;
    end else begin
      rx_ans_valid_q <= ((rx_ready_mask & ~take_mask) != '0);
      tx_ans_valid_q <= ((tx_ready_mask & ~take_mask) != '0);
      rx_ptr_q       <= rx_ptr_next;
      tx_ptr_q       <= tx_ptr_next;
    end
  end

  // The search starts from the registered pointer, so that a take reaches
  // the offer through the mask alone; the pointer still only moves forward.
  always_ff @(posedge clk) begin
    rx_ans_index_q <= encode(round_robin(rx_ready_mask & ~take_mask, rx_ptr_q));
    tx_ans_index_q <= encode(round_robin(tx_ready_mask & ~take_mask, tx_ptr_q));
  end

  // Answered entries of each port without a response slot
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rx_ans_count_q <= 7'd0;
      tx_ans_count_q <= 7'd0;
    end else begin
      rx_ans_count_q <= count_ones(rx_wait_next);
      tx_ans_count_q <= count_ones(tx_wait_next);
    end
  end

  assign rx_ans_count = rx_ans_count_q;
  assign tx_ans_count = tx_ans_count_q;

  assign rx_ans_valid = rx_ans_valid_q;
  assign tx_ans_valid = tx_ans_valid_q;
  assign rx_ans_index = rx_ans_index_q;
  assign tx_ans_index = tx_ans_index_q;

  // Answer reads for the ports
  // pa is {frame, offset} for every fault code here; the port output zeroes
  // it for faults after its read register, off this path.
  entry_answer_t rx_entry;
  entry_answer_t tx_entry;

  assign rx_entry           = answer_q[rx_rd_index[INDEX_W-1:0]];
  assign tx_entry           = answer_q[tx_rd_index[INDEX_W-1:0]];
  assign rx_rd_answer.pa    = {rx_entry.page_frame, lookup_q[rx_rd_index[INDEX_W-1:0]].offset};
  assign rx_rd_answer.perm  = rx_entry.perm;
  assign rx_rd_answer.fault = rx_entry.fault;
  assign rx_rd_answer.tag   = lookup_q[rx_rd_index[INDEX_W-1:0]].tag;
  assign tx_rd_answer.pa    = {tx_entry.page_frame, lookup_q[tx_rd_index[INDEX_W-1:0]].offset};
  assign tx_rd_answer.perm  = tx_entry.perm;
  assign tx_rd_answer.fault = tx_entry.fault;
  assign tx_rd_answer.tag   = lookup_q[tx_rd_index[INDEX_W-1:0]].tag;

  // Query by walk tag
  logic [INDEX_W-1:0] query_entry;

  assign query_entry       = query_tag[INDEX_W-1:0];
  assign query_leader_walk = (query_tag < 6'(MQ_DEPTH)) & (state_q[query_entry] == WALK) & (lookup_q[query_entry].leader == query_tag);
  assign query_dom         = lookup_q[query_entry].dom;
  assign query_page        = answer_q[query_entry].page_frame[35:0];
  assign query_poisoned    = poison_q[query_entry];

  // Occupancy
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      occupancy_q <= 7'd0;
    end else begin
      occupancy_q <= occupancy_q + {6'd0, b0_alloc_valid} + {6'd0, b1_alloc_valid} - {6'd0, rx_free_valid} - {6'd0, tx_free_valid};
    end
  end

  assign occupancy = occupancy_q;

endmodule
