// ============================================================================
// klamath_mtt.sv : leaf translation cache top level
// ============================================================================

module klamath_mtt
  import kmtt_pkg::*;
#(
  parameter int MQ_DEPTH = 16
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0]  scan_out,

  // Receive lookup port
  input  logic         rx_req_valid,
  output logic         rx_req_ready,
  input  logic [47:0]  rx_req_va,
  input  logic [7:0]   rx_req_dom,
  input  logic [1:0]   rx_req_type,
  input  logic [7:0]   rx_req_tag,
  output logic         rx_rsp_valid,
  input  logic         rx_rsp_ready,
  output logic [51:0]  rx_rsp_pa,
  output logic [3:0]   rx_rsp_perm,
  output logic [1:0]   rx_rsp_fault,
  output logic [7:0]   rx_rsp_tag,

  // Transmit lookup port
  input  logic         tx_req_valid,
  output logic         tx_req_ready,
  input  logic [47:0]  tx_req_va,
  input  logic [7:0]   tx_req_dom,
  input  logic [1:0]   tx_req_type,
  input  logic [7:0]   tx_req_tag,
  output logic         tx_rsp_valid,
  input  logic         tx_rsp_ready,
  output logic [51:0]  tx_rsp_pa,
  output logic [3:0]   tx_rsp_perm,
  output logic [1:0]   tx_rsp_fault,
  output logic [7:0]   tx_rsp_tag,

  // Fill from the walker
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_desc,

  // Miss to the walker
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [35:0]  miss_va_page,
  output logic [7:0]   miss_dom,
  output logic [1:0]   miss_type,
  output logic [5:0]   miss_tag,

  // Invalidation
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [7:0]   inv_dom,
  input  logic [35:0]  inv_va_page,
  input  logic [3:0]   inv_count,
  input  logic         inv_all,
  output logic         inv_done,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [51:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [51:0]  ring_out_data,
  input  logic [5:0]   ring_node_id
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_side_rst_n;
  logic core_rst_in_ring_n;
  logic ring_rst_in_core_n;

  kmtt_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  kmtt_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

  kmtt_reset_sync u_reset_core_in_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_in_ring_n)
  );

  kmtt_reset_sync u_reset_ring_in_core (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_in_core_n)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Control
  logic        promote_en;
  logic        scrub_en;
  logic [1:0]  bank_ready;
  logic        cache_ready;

  // Issue
  logic        rx_iss_valid;
  logic        rx_iss_bank;
  lookup_t     rx_iss_lookup;
  logic        rx_iss_grant;
  logic        tx_iss_valid;
  logic        tx_iss_bank;
  lookup_t     tx_iss_lookup;
  logic        tx_iss_grant;
  logic [1:0]  rx_bank_valid;
  logic [1:0]  tx_bank_valid;
  logic [1:0]  rx_bank_grant;
  logic [1:0]  tx_bank_grant;

  // Bank results
  logic [1:0]  res_valid;
  logic [1:0]  res_port;
  logic [1:0]  res_hit;
  lookup_t     res_lookup [2];
  logic [51:0] res_pa [2];
  logic [3:0]  res_perm [2];
  logic [1:0]  res_fault [2];
  logic [1:0]  res_alloc;
  logic        rx_hit_event;
  logic        rx_miss_event;
  logic        tx_hit_event;
  logic        tx_miss_event;

  // Credits and answers
  logic [6:0]  rx_held;
  logic [6:0]  tx_held;
  logic        rx_ans_valid;
  logic [5:0]  rx_ans_index;
  logic [6:0]  rx_ans_count;
  logic        rx_ans_take;
  logic        tx_ans_valid;
  logic [5:0]  tx_ans_index;
  logic [6:0]  tx_ans_count;
  logic        tx_ans_take;
  logic        rx_tok_valid;
  logic [5:0]  rx_tok_index;
  logic        tx_tok_valid;
  logic [5:0]  tx_tok_index;
  logic [5:0]  rx_rd_index;
  logic [5:0]  tx_rd_index;
  answer_t     rx_rd_answer;
  answer_t     tx_rd_answer;
  logic        rx_free_valid;
  logic [5:0]  rx_free_index;
  logic        tx_free_valid;
  logic [5:0]  tx_free_index;
  logic        rx_rsp_leave;
  logic        tx_rsp_leave;
  logic [2:0]  rx_occupancy;
  logic [2:0]  tx_occupancy;

  // Miss queue
  logic [MQ_DEPTH-1:0] answered_mask;
  logic [MQ_DEPTH-1:0] freed_mask;
  logic [6:0]          mq_occupancy;

  // Fill path
  logic [5:0]  query_tag;
  logic        query_leader_walk;
  logic [7:0]  query_dom;
  logic [35:0] query_page;
  logic        query_poisoned;
  logic [1:0]  fop_valid;
  logic [5:0]  fop_tag;
  logic [7:0]  fop_dom;
  logic [35:0] fop_page;
  logic [39:0] fop_frame;
  logic [3:0]  fop_perm;
  logic [1:0]  fop_take;
  logic [1:0]  fdone;
  logic        filling_valid;
  logic [5:0]  filling_tag;
  logic        ans_set_valid;
  logic [5:0]  ans_set_tag;
  logic        ans_set_fault;
  logic [39:0] ans_set_frame;
  logic [3:0]  ans_set_perm;
  logic        rewalk_valid;
  logic [5:0]  rewalk_tag;

  // Invalidation path
  logic [1:0]  iop_valid;
  logic [7:0]  iop_dom;
  logic        iop_all;
  logic [31:0] iop_region [2];
  logic [3:0]  iop_lo [2];
  logic [3:0]  iop_hi [2];
  logic [1:0]  iop_take;
  logic [1:0]  iop_done;
  logic        poison_valid;
  logic        poison_deferred;
  logic [7:0]  poison_dom;
  logic        poison_all;
  logic [31:0] poison_region;
  logic [3:0]  poison_lo;
  logic [3:0]  poison_hi;

  // Ring handshake
  logic        req_toggle;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [1:0]  ack_status;
  logic [31:0] ack_rdata;

  // Events
  logic        ev_rx;
  logic        ev_tx;
  logic [1:0]  ev_hit;
  logic [1:0]  ev_miss;
  logic        ev_fill;
  logic [1:0]  ev_promote;
  logic [1:0]  ev_split [2];
  logic        ev_inv;
  logic [1:0]  ev_fault;
  logic [2:0]  ev_parity [2];
  logic [7:0]  ev_parity_set [2];
  logic [1:0]  ev_parity_way [2];
  logic [1:0]  ev_rx_conflict;
  logic [1:0]  ev_tx_conflict;

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  assign cache_ready = bank_ready[0] & bank_ready[1];

  // Issue to the bank named by VA[16]
  assign rx_bank_valid[0] = rx_iss_valid & ~rx_iss_bank;
  assign rx_bank_valid[1] = rx_iss_valid & rx_iss_bank;
  assign tx_bank_valid[0] = tx_iss_valid & ~tx_iss_bank;
  assign tx_bank_valid[1] = tx_iss_valid & tx_iss_bank;
  assign rx_iss_grant     = rx_iss_bank ? rx_bank_grant[1] : rx_bank_grant[0];
  assign tx_iss_grant     = tx_iss_bank ? tx_bank_grant[1] : tx_bank_grant[0];

  // Results at S3, per port from either bank
  assign rx_hit_event  = |(res_valid & ~res_port & res_hit);
  assign rx_miss_event = |(res_valid & ~res_port & ~res_hit);
  assign tx_hit_event  = |(res_valid & res_port & res_hit);
  assign tx_miss_event = |(res_valid & res_port & ~res_hit);
  assign res_alloc     = res_valid & ~res_hit;

  // ==========================================================================
  // Banks
  // ==========================================================================

  kmtt_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .promote_en     (promote_en),
    .scrub_en       (scrub_en),
    .ready          (bank_ready[0]),
    .rx_iss_valid   (rx_bank_valid[0]),
    .rx_iss_lookup  (rx_iss_lookup),
    .rx_iss_grant   (rx_bank_grant[0]),
    .tx_iss_valid   (tx_bank_valid[0]),
    .tx_iss_lookup  (tx_iss_lookup),
    .tx_iss_grant   (tx_bank_grant[0]),
    .res_valid      (res_valid[0]),
    .res_port       (res_port[0]),
    .res_hit        (res_hit[0]),
    .res_lookup     (res_lookup[0]),
    .res_pa         (res_pa[0]),
    .res_perm       (res_perm[0]),
    .res_fault      (res_fault[0]),
    .fop_valid      (fop_valid[0]),
    .fop_tag        (fop_tag),
    .fop_dom        (fop_dom),
    .fop_page       (fop_page),
    .fop_frame      (fop_frame),
    .fop_perm       (fop_perm),
    .fop_take       (fop_take[0]),
    .fdone          (fdone[0]),
    .iop_valid      (iop_valid[0]),
    .iop_dom        (iop_dom),
    .iop_all        (iop_all),
    .iop_region     (iop_region[0]),
    .iop_lo         (iop_lo[0]),
    .iop_hi         (iop_hi[0]),
    .iop_take       (iop_take[0]),
    .iop_done       (iop_done[0]),
    .ev_hit         (ev_hit[0]),
    .ev_miss        (ev_miss[0]),
    .ev_promote     (ev_promote[0]),
    .ev_split       (ev_split[0]),
    .ev_parity      (ev_parity[0]),
    .ev_parity_set  (ev_parity_set[0]),
    .ev_parity_way  (ev_parity_way[0]),
    .ev_rx_conflict (ev_rx_conflict[0]),
    .ev_tx_conflict (ev_tx_conflict[0])
  );

  kmtt_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .promote_en     (promote_en),
    .scrub_en       (scrub_en),
    .ready          (bank_ready[1]),
    .rx_iss_valid   (rx_bank_valid[1]),
    .rx_iss_lookup  (rx_iss_lookup),
    .rx_iss_grant   (rx_bank_grant[1]),
    .tx_iss_valid   (tx_bank_valid[1]),
    .tx_iss_lookup  (tx_iss_lookup),
    .tx_iss_grant   (tx_bank_grant[1]),
    .res_valid      (res_valid[1]),
    .res_port       (res_port[1]),
    .res_hit        (res_hit[1]),
    .res_lookup     (res_lookup[1]),
    .res_pa         (res_pa[1]),
    .res_perm       (res_perm[1]),
    .res_fault      (res_fault[1]),
    .fop_valid      (fop_valid[1]),
    .fop_tag        (fop_tag),
    .fop_dom        (fop_dom),
    .fop_page       (fop_page),
    .fop_frame      (fop_frame),
    .fop_perm       (fop_perm),
    .fop_take       (fop_take[1]),
    .fdone          (fdone[1]),
    .iop_valid      (iop_valid[1]),
    .iop_dom        (iop_dom),
    .iop_all        (iop_all),
    .iop_region     (iop_region[1]),
    .iop_lo         (iop_lo[1]),
    .iop_hi         (iop_hi[1]),
    .iop_take       (iop_take[1]),
    .iop_done       (iop_done[1]),
    .ev_hit         (ev_hit[1]),
    .ev_miss        (ev_miss[1]),
    .ev_promote     (ev_promote[1]),
    .ev_split       (ev_split[1]),
    .ev_parity      (ev_parity[1]),
    .ev_parity_set  (ev_parity_set[1]),
    .ev_parity_way  (ev_parity_way[1]),
    .ev_rx_conflict (ev_rx_conflict[1]),
    .ev_tx_conflict (ev_tx_conflict[1])
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  kmtt_port_in #(
    .PORT     (0),
    .MQ_DEPTH (MQ_DEPTH)
  ) u_port_in_rx (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .cache_ready    (cache_ready),
    .req_valid      (rx_req_valid),
    .req_va         (rx_req_va),
    .req_dom        (rx_req_dom),
    .req_type       (rx_req_type),
    .req_tag        (rx_req_tag),
    .req_ready      (rx_req_ready),
    .iss_valid      (rx_iss_valid),
    .iss_bank       (rx_iss_bank),
    .iss_lookup     (rx_iss_lookup),
    .iss_grant      (rx_iss_grant),
    .res_hit_event  (rx_hit_event),
    .res_miss_event (rx_miss_event),
    .rsp_leave      (rx_rsp_leave),
    .mq_free        (rx_free_valid),
    .other_held     (tx_held),
    .held           (rx_held),
    .ans_valid      (rx_ans_valid),
    .ans_index      (rx_ans_index),
    .ans_count      (rx_ans_count),
    .ans_take       (rx_ans_take),
    .tok_valid      (rx_tok_valid),
    .tok_index      (rx_tok_index),
    .ev_accept      (ev_rx)
  );

  kmtt_port_in #(
    .PORT     (1),
    .MQ_DEPTH (MQ_DEPTH)
  ) u_port_in_tx (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .cache_ready    (cache_ready),
    .req_valid      (tx_req_valid),
    .req_va         (tx_req_va),
    .req_dom        (tx_req_dom),
    .req_type       (tx_req_type),
    .req_tag        (tx_req_tag),
    .req_ready      (tx_req_ready),
    .iss_valid      (tx_iss_valid),
    .iss_bank       (tx_iss_bank),
    .iss_lookup     (tx_iss_lookup),
    .iss_grant      (tx_iss_grant),
    .res_hit_event  (tx_hit_event),
    .res_miss_event (tx_miss_event),
    .rsp_leave      (tx_rsp_leave),
    .mq_free        (tx_free_valid),
    .other_held     (rx_held),
    .held           (tx_held),
    .ans_valid      (tx_ans_valid),
    .ans_index      (tx_ans_index),
    .ans_count      (tx_ans_count),
    .ans_take       (tx_ans_take),
    .tok_valid      (tx_tok_valid),
    .tok_index      (tx_tok_index),
    .ev_accept      (ev_tx)
  );

  kmtt_port_out #(
    .PORT (0)
  ) u_port_out_rx (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .b0_res_valid  (res_valid[0]),
    .b0_res_port   (res_port[0]),
    .b0_res_hit    (res_hit[0]),
    .b0_res_lookup (res_lookup[0]),
    .b0_res_pa     (res_pa[0]),
    .b0_res_perm   (res_perm[0]),
    .b0_res_fault  (res_fault[0]),
    .b1_res_valid  (res_valid[1]),
    .b1_res_port   (res_port[1]),
    .b1_res_hit    (res_hit[1]),
    .b1_res_lookup (res_lookup[1]),
    .b1_res_pa     (res_pa[1]),
    .b1_res_perm   (res_perm[1]),
    .b1_res_fault  (res_fault[1]),
    .tok_valid     (rx_tok_valid),
    .tok_index     (rx_tok_index),
    .rd_index      (rx_rd_index),
    .rd_answer     (rx_rd_answer),
    .free_valid    (rx_free_valid),
    .free_index    (rx_free_index),
    .rsp_valid     (rx_rsp_valid),
    .rsp_pa        (rx_rsp_pa),
    .rsp_perm      (rx_rsp_perm),
    .rsp_fault     (rx_rsp_fault),
    .rsp_tag       (rx_rsp_tag),
    .rsp_ready     (rx_rsp_ready),
    .rsp_leave     (rx_rsp_leave),
    .occupancy     (rx_occupancy),
    .ev_fault      (ev_fault[0])
  );

  kmtt_port_out #(
    .PORT (1)
  ) u_port_out_tx (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .b0_res_valid  (res_valid[0]),
    .b0_res_port   (res_port[0]),
    .b0_res_hit    (res_hit[0]),
    .b0_res_lookup (res_lookup[0]),
    .b0_res_pa     (res_pa[0]),
    .b0_res_perm   (res_perm[0]),
    .b0_res_fault  (res_fault[0]),
    .b1_res_valid  (res_valid[1]),
    .b1_res_port   (res_port[1]),
    .b1_res_hit    (res_hit[1]),
    .b1_res_lookup (res_lookup[1]),
    .b1_res_pa     (res_pa[1]),
    .b1_res_perm   (res_perm[1]),
    .b1_res_fault  (res_fault[1]),
    .tok_valid     (tx_tok_valid),
    .tok_index     (tx_tok_index),
    .rd_index      (tx_rd_index),
    .rd_answer     (tx_rd_answer),
    .free_valid    (tx_free_valid),
    .free_index    (tx_free_index),
    .rsp_valid     (tx_rsp_valid),
    .rsp_pa        (tx_rsp_pa),
    .rsp_perm      (tx_rsp_perm),
    .rsp_fault     (tx_rsp_fault),
    .rsp_tag       (tx_rsp_tag),
    .rsp_ready     (tx_rsp_ready),
    .rsp_leave     (tx_rsp_leave),
    .occupancy     (tx_occupancy),
    .ev_fault      (ev_fault[1])
  );

  // ==========================================================================
  // Miss queue, fills and invalidations
  // ==========================================================================

  kmtt_miss_queue #(
    .MQ_DEPTH (MQ_DEPTH)
  ) u_miss_queue (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .b0_alloc_valid    (res_alloc[0]),
    .b0_alloc_port     (res_port[0]),
    .b0_alloc_lookup   (res_lookup[0]),
    .b1_alloc_valid    (res_alloc[1]),
    .b1_alloc_port     (res_port[1]),
    .b1_alloc_lookup   (res_lookup[1]),
    .miss_valid        (miss_valid),
    .miss_va_page      (miss_va_page),
    .miss_dom          (miss_dom),
    .miss_type         (miss_type),
    .miss_tag          (miss_tag),
    .miss_ready        (miss_ready),
    .query_tag         (query_tag),
    .query_leader_walk (query_leader_walk),
    .query_dom         (query_dom),
    .query_page        (query_page),
    .query_poisoned    (query_poisoned),
    .filling_valid     (filling_valid),
    .filling_tag       (filling_tag),
    .ans_set_valid     (ans_set_valid),
    .ans_set_tag       (ans_set_tag),
    .ans_set_fault     (ans_set_fault),
    .ans_set_frame     (ans_set_frame),
    .ans_set_perm      (ans_set_perm),
    .rewalk_valid      (rewalk_valid),
    .rewalk_tag        (rewalk_tag),
    .poison_valid      (poison_valid),
    .poison_deferred   (poison_deferred),
    .poison_dom        (poison_dom),
    .poison_all        (poison_all),
    .poison_region     (poison_region),
    .poison_lo         (poison_lo),
    .poison_hi         (poison_hi),
    .rx_ans_valid      (rx_ans_valid),
    .rx_ans_index      (rx_ans_index),
    .rx_ans_take       (rx_ans_take),
    .tx_ans_valid      (tx_ans_valid),
    .tx_ans_index      (tx_ans_index),
    .tx_ans_take       (tx_ans_take),
    .rx_rd_index       (rx_rd_index),
    .rx_rd_answer      (rx_rd_answer),
    .tx_rd_index       (tx_rd_index),
    .tx_rd_answer      (tx_rd_answer),
    .rx_free_valid     (rx_free_valid),
    .rx_free_index     (rx_free_index),
    .tx_free_valid     (tx_free_valid),
    .tx_free_index     (tx_free_index),
    .rx_ans_count      (rx_ans_count),
    .tx_ans_count      (tx_ans_count),
    .answered_mask     (answered_mask),
    .freed_mask        (freed_mask),
    .occupancy         (mq_occupancy)
  );

  kmtt_fill_in u_fill_in (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .fill_valid        (fill_valid),
    .fill_desc         (fill_desc),
    .fill_ready        (fill_ready),
    .query_tag         (query_tag),
    .query_leader_walk (query_leader_walk),
    .query_dom         (query_dom),
    .query_page        (query_page),
    .query_poisoned    (query_poisoned),
    .b0_fop_valid      (fop_valid[0]),
    .b1_fop_valid      (fop_valid[1]),
    .fop_tag           (fop_tag),
    .fop_dom           (fop_dom),
    .fop_page          (fop_page),
    .fop_frame         (fop_frame),
    .fop_perm          (fop_perm),
    .b0_fop_take       (fop_take[0]),
    .b1_fop_take       (fop_take[1]),
    .b0_fdone          (fdone[0]),
    .b1_fdone          (fdone[1]),
    .filling_valid     (filling_valid),
    .filling_tag       (filling_tag),
    .ans_set_valid     (ans_set_valid),
    .ans_set_tag       (ans_set_tag),
    .ans_set_fault     (ans_set_fault),
    .ans_set_frame     (ans_set_frame),
    .ans_set_perm      (ans_set_perm),
    .rewalk_valid      (rewalk_valid),
    .rewalk_tag        (rewalk_tag),
    .cache_ready       (cache_ready),
    .ev_fill           (ev_fill)
  );

  kmtt_inv_queue #(
    .MQ_DEPTH (MQ_DEPTH)
  ) u_inv_queue (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .inv_valid       (inv_valid),
    .inv_dom         (inv_dom),
    .inv_va_page     (inv_va_page),
    .inv_count       (inv_count),
    .inv_all         (inv_all),
    .inv_ready       (inv_ready),
    .inv_done        (inv_done),
    .cache_ready     (cache_ready),
    .b0_iop_valid    (iop_valid[0]),
    .b1_iop_valid    (iop_valid[1]),
    .iop_dom         (iop_dom),
    .iop_all         (iop_all),
    .b0_iop_region   (iop_region[0]),
    .b1_iop_region   (iop_region[1]),
    .b0_iop_lo       (iop_lo[0]),
    .b0_iop_hi       (iop_hi[0]),
    .b1_iop_lo       (iop_lo[1]),
    .b1_iop_hi       (iop_hi[1]),
    .b0_iop_take     (iop_take[0]),
    .b1_iop_take     (iop_take[1]),
    .b0_iop_done     (iop_done[0]),
    .b1_iop_done     (iop_done[1]),
    .poison_valid    (poison_valid),
    .poison_deferred (poison_deferred),
    .poison_dom      (poison_dom),
    .poison_all      (poison_all),
    .poison_region   (poison_region),
    .poison_lo       (poison_lo),
    .poison_hi       (poison_hi),
    .answered_mask   (answered_mask),
    .freed_mask      (freed_mask),
    .rx_rsp_leave    (rx_rsp_leave),
    .rx_occupancy    (rx_occupancy),
    .tx_rsp_leave    (tx_rsp_leave),
    .tx_occupancy    (tx_occupancy),
    .ev_inv          (ev_inv)
  );

  // ==========================================================================
  // Registers and ring
  // ==========================================================================

  kmtt_regs #(
    .MQ_DEPTH (MQ_DEPTH)
  ) u_regs (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .ring_rst_in_core_n (ring_rst_in_core_n),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .ack_status         (ack_status),
    .ack_rdata          (ack_rdata),
    .promote_en         (promote_en),
    .scrub_en           (scrub_en),
    .cache_ready        (cache_ready),
    .mq_occupancy       (mq_occupancy),
    .ev_rx              (ev_rx),
    .ev_tx              (ev_tx),
    .ev_hit             (ev_hit),
    .ev_miss            (ev_miss),
    .ev_fill            (ev_fill),
    .ev_promote         (ev_promote),
    .ev_split_b0        (ev_split[0]),
    .ev_split_b1        (ev_split[1]),
    .ev_inv             (ev_inv),
    .ev_fault           (ev_fault),
    .ev_parity_b0       (ev_parity[0]),
    .ev_parity_set_b0   (ev_parity_set[0]),
    .ev_parity_way_b0   (ev_parity_way[0]),
    .ev_parity_b1       (ev_parity[1]),
    .ev_parity_set_b1   (ev_parity_set[1]),
    .ev_parity_way_b1   (ev_parity_way[1]),
    .ev_conflict        ({ev_tx_conflict[1], ev_rx_conflict[1], ev_tx_conflict[0], ev_rx_conflict[0]})
  );

  kmtt_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_side_rst_n    (ring_side_rst_n),
    .core_rst_in_ring_n (core_rst_in_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_node_id       (ring_node_id),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .ack_status         (ack_status),
    .ack_rdata          (ack_rdata)
  );

endmodule
