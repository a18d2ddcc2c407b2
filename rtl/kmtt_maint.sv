// ============================================================================
// kmtt_maint.sv : read-modify-write maintenance engine of one bank
// ============================================================================

module kmtt_maint
  import kmtt_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   promote_en,
  input  logic                   scrub_en,
  output logic                   ready,

  // Macro port
  output logic                   read_request,
  input  logic                   read_grant,
  output logic                   write_slot,
  output logic [SET_W-1:0]       addr,
  output logic [127:0]           tag_wdata,
  output logic [3:0]             data_write,
  output logic [3:0][63:0]       data_wdata,
  input  logic [127:0]           tag_rdata,
  input  logic [3:0][63:0]       data_rdata,

  // Fill operation
  input  logic                   fop_valid,
  input  logic [DOM_W-1:0]       fop_dom,
  input  logic [PAGE_W-1:0]      fop_page,
  input  logic [FRAME_W-1:0]     fop_frame,
  input  logic [3:0]             fop_perm,
  output logic                   fop_take,
  output logic                   fdone,

  // Invalidation operation
  input  logic                   iop_valid,
  input  logic [DOM_W-1:0]       iop_dom,
  input  logic                   iop_all,
  input  logic [REGION_W-1:0]    iop_region,
  input  logic [3:0]             iop_lo,
  input  logic [3:0]             iop_hi,
  output logic                   iop_take,
  output logic                   iop_done,

  // Events
  output logic                   ev_promote,
  output logic [1:0]             ev_split,
  output logic [2:0]             ev_parity,
  output logic [SET_W-1:0]       ev_parity_set,
  output logic [1:0]             ev_parity_way
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    CHECK,
    COMPUTE,
    WRITE
  } state_t;

  localparam logic [1:0] OP_SCRUB = 2'd0;
  localparam logic [1:0] OP_FILL  = 2'd1;
  localparam logic [1:0] OP_SPLIT = 2'd2;
  localparam logic [1:0] OP_ALL   = 2'd3;

  state_t             state;
  logic               continue_op;
  logic               take;
  logic [SET_W-1:0]   read_addr;

  // Operation
  logic [1:0]         op_kind;
  logic [DOM_W-1:0]   op_dom;
  logic [VTAG_W-1:0]  op_vtag;
  logic [3:0]         op_lo;
  logic [3:0]         op_hi;
  logic [FRAME_W-1:0] op_frame;
  logic [3:0]         op_perm;
  logic [SET_W-1:0]   op_set;

  // Scrub timer
  logic [9:0]         scrub_count;
  logic               scrub_due;
  logic [SET_W-1:0]   scrub_set;
  logic               no_work;

  // Victim counter
  logic [15:0]        lfsr;
  logic               lfsr_feedback;

  // Read capture at R+1
  logic               check_clk;
  way_tag_t   [3:0]   read_tag;
  way_tag_t   [3:0]   cap_tag;
  logic [3:0]         cap_bad;
  way_data_t  [3:0]   read_data;
  way_entry_t [3:0]   read_entry;
  logic [3:0]         read_parity_ok;
  logic [3:0]         read_good;
  logic [3:0]         read_bad;
  logic [3:0]         read_domain;
  logic [3:0]         read_region;

  // Decisions at R+2
  logic               compute_clk;
  logic               prom_conflict;
  logic               prom_write_valid;
  logic [1:0]         prom_write_way;
  logic               prom_write_new;
  way_entry_t         prom_write_entry;
  logic               prom_promote;
  logic               prom_victim_used;
  logic [3:0]         split_remove;
  logic               split_lower_valid;
  logic [1:0]         split_lower_way;
  way_entry_t         split_lower_entry;
  logic               split_upper_valid;
  logic [1:0]         split_upper_way;
  logic               split_upper_new;
  way_entry_t         split_upper_entry;
  logic [1:0]         split_cut_count;
  logic               split_victim_used;
  logic               use_split;
  logic               use_promoter;
  logic               reinstall;
  logic               tag_parity;
  logic [3:0]         next_new;
  logic [3:0]         next_clear;
  logic [3:0]         next_write;
  logic [3:0]         next_upper;
  way_entry_t         next_lower_entry;
  way_entry_t         next_upper_entry;
  logic               victim_used;

  // Results for the write at W
  logic [3:0]         res_new;
  logic [3:0]         res_clear;
  logic [3:0]         res_write;
  logic [3:0]         res_upper;
  way_entry_t         res_lower_entry;
  way_entry_t         res_upper_entry;
  way_data_t          lower_word;
  way_data_t          upper_word;
  logic               res_promote;
  logic [1:0]         res_cut_count;
  logic               res_last;

  // Events
  logic [2:0]         bad_count;
  logic [1:0]         bad_way;

  // Completion delay lines
  logic               last_write;
  logic               inv_op;
  logic [2:0]         iop_done_pipe;
  logic [3:0]         fdone_pipe;

  // --------------------------------------------------------------------------
  // Operation start
  // --------------------------------------------------------------------------

  assign read_request = (state == IDLE) & (continue_op | iop_valid | fop_valid | scrub_due);
  assign take         = read_grant & ~continue_op;
  assign iop_take     = take & iop_valid;
  assign fop_take     = take & ~iop_valid & fop_valid;
  assign no_work      = (state == IDLE) & ~continue_op & ~iop_valid & ~fop_valid;

  // Set read at R
  always_comb begin
    if (continue_op) begin
      read_addr = op_set;
    end else if (iop_valid) begin
      read_addr = iop_all ? SET_W'(0) : iop_region[8:1] ^ iop_dom;
    end else if (fop_valid) begin
      read_addr = fop_page[12:5] ^ fop_dom;
    end else begin
      read_addr = scrub_set;
    end
  end

  assign addr = (state == IDLE) ? read_addr : op_set;

  // Operation registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      op_set <= SET_W'(0);
    end else if (state == SWEEP) begin
      op_set <= op_set + SET_W'(1);
    end else if (take) begin
      op_set <= read_addr;
    end else if (state == WRITE && op_kind == OP_ALL) begin
      op_set <= op_set + SET_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (iop_valid) begin
        op_kind  <= iop_all ? OP_ALL : OP_SPLIT;
        op_dom   <= iop_dom;
        op_vtag  <= iop_region[31:9];
        op_lo    <= iop_lo;
        op_hi    <= iop_hi;
      end else if (fop_valid) begin
        op_kind  <= OP_FILL;
        op_dom   <= fop_dom;
        op_vtag  <= fop_page[35:13];
        op_lo    <= fop_page[3:0];
        op_hi    <= fop_page[3:0];
        op_frame <= fop_frame;
        op_perm  <= fop_perm;
      end else begin
        op_kind  <= OP_SCRUB;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence: sweep, then R, R+1, R+2, W per operation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= SWEEP;
    end else begin
      case (state)
        SWEEP: begin
          if (op_set == SET_W'(255)) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (read_grant) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= COMPUTE;
        end
        COMPUTE: begin
          state <= WRITE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else if (state == IDLE) begin
      ready <= 1'b1;
    end
  end

  // Another pass of the same operation follows the write
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      continue_op <= 1'b0;
    end else if (state == WRITE) begin
      continue_op <= ~res_last;
    end else if (read_grant) begin
      continue_op <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Scrub timer: one set every 1,024 cycles without other work
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n || !scrub_en) begin
      scrub_count <= 10'd0;
      scrub_due   <= 1'b0;
    end else if (scrub_due) begin
      if (take && !iop_valid && !fop_valid) begin
        scrub_due <= 1'b0;
      end
    end else if (no_work) begin
      scrub_count <= scrub_count + 10'd1;
      scrub_due   <= &scrub_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scrub_set <= SET_W'(0);
    end else if (take && !iop_valid && !fop_valid) begin
      scrub_set <= scrub_set + SET_W'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Victim counter: taps 16, 14, 13, 11
  // --------------------------------------------------------------------------

  assign lfsr_feedback = lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (state == COMPUTE && victim_used) begin
      lfsr <= {lfsr_feedback, lfsr[15:1]};
    end
  end

  // --------------------------------------------------------------------------
  // R+1: capture and parity check
  // --------------------------------------------------------------------------

  assign read_tag = tag_rdata;

  for (genvar way = 0; way < 4; way++) begin : g_check
    assign read_data[way]      = data_rdata[way];
    assign read_entry[way]     = read_data[way][55:3];
    assign read_parity_ok[way] = ((^read_tag[way]) == read_data[way].tag_par)
                               & ((^read_entry[way]) == read_data[way].data_par);
    assign read_good[way]      = read_tag[way].valid & read_parity_ok[way];
    assign read_bad[way]       = read_tag[way].valid & ~read_parity_ok[way];
    assign read_domain[way]    = read_good[way] & (read_tag[way].dom == op_dom);
    assign read_region[way]    = read_domain[way] & (read_tag[way].vtag == op_vtag);
  end

  kmtt_clock_gate u_cg_check (
    .clk       (clk),
    .enable    (state == CHECK),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    cap_tag <= read_tag;
    cap_bad <= read_bad;
  end

  // --------------------------------------------------------------------------
  // R+1 selection and R+2 decisions, each unit with its own stage register
  // --------------------------------------------------------------------------

  kmtt_promoter u_promoter (
    .clk         (check_clk),
    .way_entry   (read_entry),
    .way_good    (read_good),
    .way_region  (read_region),
    .fill_offset (op_lo),
    .fill_perm   (op_perm),
    .promote_en  (promote_en),
    .fill_frame  (op_frame),
    .victim      (lfsr[1:0]),
    .conflict    (prom_conflict),
    .write_valid (prom_write_valid),
    .write_way   (prom_write_way),
    .write_new   (prom_write_new),
    .write_entry (prom_write_entry),
    .promote     (prom_promote),
    .victim_used (prom_victim_used)
  );

  kmtt_splitter u_splitter (
    .clk         (check_clk),
    .way_entry   (read_entry),
    .way_good    (read_good),
    .way_domain  (read_domain),
    .way_region  (read_region),
    .range_all   (op_kind == OP_ALL),
    .range_lo    (op_lo),
    .range_hi    (op_hi),
    .victim      (lfsr[1:0]),
    .remove      (split_remove),
    .lower_valid (split_lower_valid),
    .lower_way   (split_lower_way),
    .lower_entry (split_lower_entry),
    .upper_valid (split_upper_valid),
    .upper_way   (split_upper_way),
    .upper_new   (split_upper_new),
    .upper_entry (split_upper_entry),
    .cut_count   (split_cut_count),
    .victim_used (split_victim_used)
  );

  // A fill that conflicts with a covering way first cuts that page out
  assign reinstall    = (op_kind == OP_FILL) & prom_conflict;
  assign use_split    = inv_op | reinstall;
  assign use_promoter = (op_kind == OP_FILL) & ~prom_conflict;
  assign victim_used  = (use_split & split_victim_used) | (use_promoter & prom_victim_used);
  assign tag_parity   = ^{1'b1, op_dom, op_vtag};

  always_comb begin
    next_new         = 4'd0;
    next_clear       = cap_bad;
    next_write       = 4'd0;
    next_upper       = 4'd0;
    next_lower_entry = split_lower_entry;
    next_upper_entry = split_upper_entry;
    if (use_split) begin
      next_clear = cap_bad | split_remove;
      if (split_lower_valid) begin
        next_write[split_lower_way] = 1'b1;
      end
      if (split_upper_valid) begin
        next_write[split_upper_way] = 1'b1;
        next_upper[split_upper_way] = 1'b1;
        next_new[split_upper_way]   = split_upper_new;
      end
    end
    if (use_promoter) begin
      next_upper_entry = prom_write_entry;
      if (prom_write_valid) begin
        next_write[prom_write_way] = 1'b1;
        next_upper[prom_write_way] = 1'b1;
        next_new[prom_write_way]   = prom_write_new;
      end
    end
  end

  kmtt_clock_gate u_cg_compute (
    .clk       (clk),
    .enable    (state == COMPUTE),
    .scan_en   (scan_en),
    .gated_clk (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    res_new         <= next_new;
    res_clear       <= next_clear;
    res_write       <= next_write;
    res_upper       <= next_upper;
    res_lower_entry <= next_lower_entry;
    res_upper_entry <= next_upper_entry;
    res_promote     <= use_promoter & prom_promote;
    res_cut_count   <= use_split ? split_cut_count : 2'd0;
    res_last        <= ~reinstall & ((op_kind != OP_ALL) | (op_set == SET_W'(255)));
  end

  // --------------------------------------------------------------------------
  // W: tag row and at most two data words
  // --------------------------------------------------------------------------

  assign write_slot = (state == SWEEP) | (state == WRITE);

  // A valid bit cleared without a data write also inverts vtag bit 0
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (state == SWEEP) begin
        tag_wdata[way*32 +: 32] = 32'd0;
      end else if (res_new[way]) begin
        tag_wdata[way*32 +: 32] = {1'b1, op_dom, op_vtag};
      end else if (res_clear[way]) begin
        tag_wdata[way*32 +: 32] = {1'b0, cap_tag[way].dom, cap_tag[way].vtag ^ VTAG_W'(1)};
      end else begin
        tag_wdata[way*32 +: 32] = cap_tag[way];
      end
    end
  end

  // Data words with fresh parity
  assign lower_word = {8'd0, res_lower_entry, tag_parity, ^res_lower_entry, 1'b0};
  assign upper_word = {8'd0, res_upper_entry, tag_parity, ^res_upper_entry, 1'b0};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (state == SWEEP) begin
        data_wdata[way] = 64'd0;
      end else if (res_upper[way]) begin
        data_wdata[way] = upper_word;
      end else begin
        data_wdata[way] = lower_word;
      end
    end
  end

  assign data_write = (state == SWEEP) ? 4'b1111 : ((state == WRITE) ? res_write : 4'b0000);

  // --------------------------------------------------------------------------
  // Completion: iop_done at W+3, fdone at W+4
  // --------------------------------------------------------------------------

  assign last_write = (state == WRITE) & res_last;
  assign inv_op     = (op_kind == OP_SPLIT) | (op_kind == OP_ALL);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      iop_done_pipe <= 3'd0;
      fdone_pipe    <= 4'd0;
    end else begin
      iop_done_pipe <= {iop_done_pipe[1:0], last_write & inv_op};
      fdone_pipe    <= {fdone_pipe[2:0], last_write & (op_kind == OP_FILL)};
    end
  end

  assign iop_done = iop_done_pipe[2];
  assign fdone    = fdone_pipe[3];

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_comb begin
    bad_count = 3'd0;
    bad_way   = 2'd0;
    for (int way = 0; way < 4; way++) begin
      bad_count = bad_count + {2'b0, cap_bad[way]};
      if (cap_bad[way]) begin
        bad_way = 2'(way);
      end
    end
  end

  assign ev_parity     = (state == COMPUTE) ? bad_count : 3'd0;
  assign ev_parity_set = op_set;
  assign ev_parity_way = bad_way;
  assign ev_promote    = (state == WRITE) & res_promote;
  assign ev_split      = (state == WRITE) ? res_cut_count : 2'd0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_fill_bank: assert property (@(posedge clk) disable iff (!core_rst_n)
    !fop_valid || (fop_page[4] == BANK[0]));
  a_inv_bank: assert property (@(posedge clk) disable iff (!core_rst_n)
    !iop_valid || iop_all || (iop_region[0] == BANK[0]));
  a_inv_range: assert property (@(posedge clk) disable iff (!core_rst_n)
    !iop_valid || iop_all || (iop_lo <= iop_hi));

endmodule
