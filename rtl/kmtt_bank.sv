// ============================================================================
// kmtt_bank.sv : cache bank, macros, lookup read path, maintenance
// ============================================================================

module kmtt_bank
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

  // Lookup issue
  input  logic                   rx_iss_valid,
  input  lookup_t                rx_iss_lookup,
  output logic                   rx_iss_grant,
  input  logic                   tx_iss_valid,
  input  lookup_t                tx_iss_lookup,
  output logic                   tx_iss_grant,

  // Lookup result from b3
  output logic                   res_valid,
  output logic                   res_port,
  output logic                   res_hit,
  output lookup_t                res_lookup,
  output logic [PA_W-1:0]        res_pa,
  output logic [3:0]             res_perm,
  output logic [1:0]             res_fault,

  // Fill operation
  input  logic                   fop_valid,
  input  logic [WTAG_W-1:0]      fop_tag,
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
  output logic                   ev_hit,
  output logic                   ev_miss,
  output logic                   ev_promote,
  output logic [1:0]             ev_split,
  output logic [2:0]             ev_parity,
  output logic [SET_W-1:0]       ev_parity_set,
  output logic [1:0]             ev_parity_way,
  output logic                   ev_rx_conflict,
  output logic                   ev_tx_conflict
);

  // Macro port
  logic                   maint_read_request;
  logic                   maint_read_grant;
  logic                   maint_write;
  logic [SET_W-1:0]       maint_addr;
  logic [3:0]             maint_data_write;
  logic [127:0]           maint_tag_wdata;
  logic [3:0][63:0]       maint_data_wdata;
  logic                   lookup_read;
  logic [SET_W-1:0]       rx_set;
  logic [SET_W-1:0]       tx_set;
  logic [SET_W-1:0]       macro_addr;
  logic                   macro_read;
  logic                   tag_ce;
  logic [3:0]             data_ce;
  logic [127:0]           tag_rdata;
  logic [3:0][63:0]       data_rdata;

  // S1
  logic                   s1_valid;
  logic                   s1_port;
  lookup_t                s1_lookup;

  // S2
  way_tag_t [3:0]         read_tag;
  way_data_t [3:0]        read_data;
  way_tag_t               expected_tag;
  logic [3:0]             s1_offset;
  logic [3:0]             way_hit;
  logic [3:0]             way_select;
  logic [55:1]            hit_word;
  logic [1:0]             hit_way;
  logic                   b2_clk;
  logic                   b2_valid;
  logic                   b2_port;
  lookup_t                b2_lookup;
  logic                   b2_hit;
  logic [1:0]             b2_way;
  way_entry_t             b2_entry;
  logic                   b2_tag_par;
  logic                   b2_data_par;

  // S3
  logic                   tag_parity_ok;
  logic                   data_parity_ok;
  logic                   good_hit;
  logic                   parity_error;
  logic [3:0]             page_delta;
  logic [FRAME_W-1:0]     pa_frame;
  logic [3:0]             b2_perm;
  logic                   allowed;
  logic                   b3_clk;
  logic                   b3_valid;
  logic                   b3_port;
  lookup_t                b3_lookup;
  logic                   b3_hit;
  logic [PA_W-1:0]        b3_pa;
  logic [3:0]             b3_perm;
  logic [1:0]             b3_fault;
  logic                   b3_parity_error;
  logic [1:0]             b3_way;

  // Engine events
  logic [2:0]             maint_parity;
  logic [SET_W-1:0]       maint_parity_set;
  logic [1:0]             maint_parity_way;

  // --------------------------------------------------------------------------
  // Arbiter and maintenance engine
  // --------------------------------------------------------------------------

  kmtt_bank_arb u_arb (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .rx_request         (rx_iss_valid),
    .tx_request         (tx_iss_valid),
    .maint_read_request (maint_read_request),
    .maint_write        (maint_write),
    .rx_grant           (rx_iss_grant),
    .tx_grant           (tx_iss_grant),
    .maint_read_grant   (maint_read_grant)
  );

  kmtt_maint #(
    .BANK (BANK)
  ) u_maint (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .promote_en    (promote_en),
    .scrub_en      (scrub_en),
    .ready         (ready),
    .read_request  (maint_read_request),
    .read_grant    (maint_read_grant),
    .write_slot    (maint_write),
    .addr          (maint_addr),
    .tag_wdata     (maint_tag_wdata),
    .data_write    (maint_data_write),
    .data_wdata    (maint_data_wdata),
    .tag_rdata     (tag_rdata),
    .data_rdata    (data_rdata),
    .fop_valid     (fop_valid),
    .fop_dom       (fop_dom),
    .fop_page      (fop_page),
    .fop_frame     (fop_frame),
    .fop_perm      (fop_perm),
    .fop_take      (fop_take),
    .fdone         (fdone),
    .iop_valid     (iop_valid),
    .iop_dom       (iop_dom),
    .iop_all       (iop_all),
    .iop_region    (iop_region),
    .iop_lo        (iop_lo),
    .iop_hi        (iop_hi),
    .iop_take      (iop_take),
    .iop_done      (iop_done),
    .ev_promote    (ev_promote),
    .ev_split      (ev_split),
    .ev_parity     (maint_parity),
    .ev_parity_set (maint_parity_set),
    .ev_parity_way (maint_parity_way)
  );

  // --------------------------------------------------------------------------
  // S1: macro inputs from the arbiter's choice
  // --------------------------------------------------------------------------

  assign lookup_read = rx_iss_grant | tx_iss_grant;
  assign rx_set      = rx_iss_lookup.va[24:17] ^ rx_iss_lookup.dom;
  assign tx_set      = tx_iss_lookup.va[24:17] ^ tx_iss_lookup.dom;
  assign macro_addr  = lookup_read ? (tx_iss_grant ? tx_set : rx_set) : maint_addr;
  assign macro_read  = lookup_read | maint_read_grant;
  assign tag_ce      = macro_read | maint_write;
  assign data_ce     = {4{macro_read}} | maint_data_write;

  kmtt_sram_256x128 u_tag (
    .clk     (clk),
    .ce      (tag_ce),
    .we      (maint_write),
    .scan_en (scan_en),
    .addr    (macro_addr),
    .wdata   (maint_tag_wdata),
    .rdata   (tag_rdata)
  );

  kmtt_sram_256x64 u_data0 (
    .clk     (clk),
    .ce      (data_ce[0]),
    .we      (maint_data_write[0]),
    .scan_en (scan_en),
    .addr    (macro_addr),
    .wdata   (maint_data_wdata[0]),
    .rdata   (data_rdata[0])
  );

  kmtt_sram_256x64 u_data1 (
    .clk     (clk),
    .ce      (data_ce[1]),
    .we      (maint_data_write[1]),
    .scan_en (scan_en),
    .addr    (macro_addr),
    .wdata   (maint_data_wdata[1]),
    .rdata   (data_rdata[1])
  );

  kmtt_sram_256x64 u_data2 (
    .clk     (clk),
    .ce      (data_ce[2]),
    .we      (maint_data_write[2]),
    .scan_en (scan_en),
    .addr    (macro_addr),
    .wdata   (maint_data_wdata[2]),
    .rdata   (data_rdata[2])
  );

  kmtt_sram_256x64 u_data3 (
    .clk     (clk),
    .ce      (data_ce[3]),
    .we      (maint_data_write[3]),
    .scan_en (scan_en),
    .addr    (macro_addr),
    .wdata   (maint_data_wdata[3]),
    .rdata   (data_rdata[3])
  );

  // s1 register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    s1_port   <= tx_iss_grant;
    s1_lookup <= tx_iss_grant ? tx_iss_lookup : rx_iss_lookup;
  end

  // --------------------------------------------------------------------------
  // S2: tag compare, range match, way select
  // --------------------------------------------------------------------------

  assign read_tag     = tag_rdata;
  assign expected_tag = {1'b1, s1_lookup.dom, s1_lookup.va[47:25]};
  assign s1_offset    = s1_lookup.va[15:12];

  for (genvar way = 0; way < 4; way++) begin : g_match
    assign read_data[way] = data_rdata[way];
    assign way_hit[way]   = (read_tag[way] == expected_tag)
                          & (read_data[way].head <= s1_offset)
                          & ((s1_offset - read_data[way].head) <= read_data[way].count);
  end

  // Lowest way wins if an upset makes two ways match
  assign way_select[0] = way_hit[0];
  assign way_select[1] = way_hit[1] & ~way_hit[0];
  assign way_select[2] = way_hit[2] & ~|way_hit[1:0];
  assign way_select[3] = way_hit[3] & ~|way_hit[2:0];

  assign hit_word = ({55{way_select[0]}} & data_rdata[0][55:1])
                  | ({55{way_select[1]}} & data_rdata[1][55:1])
                  | ({55{way_select[2]}} & data_rdata[2][55:1])
                  | ({55{way_select[3]}} & data_rdata[3][55:1]);

  assign hit_way = {way_select[3] | way_select[2], way_select[3] | way_select[1]};

  // b2 register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= s1_valid;
    end
  end

  kmtt_clock_gate u_cg_b2 (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_port     <= s1_port;
    b2_lookup   <= s1_lookup;
    b2_hit      <= |way_hit;
    b2_way      <= hit_way;
    b2_entry    <= hit_word[55:3];
    b2_tag_par  <= hit_word[2];
    b2_data_par <= hit_word[1];
  end

  // --------------------------------------------------------------------------
  // S3: parity, PA add, permission check
  // --------------------------------------------------------------------------

  assign tag_parity_ok  = (^{1'b1, b2_lookup.dom, b2_lookup.va[47:25]}) == b2_tag_par;
  assign data_parity_ok = (^b2_entry) == b2_data_par;
  assign good_hit       = b2_hit & tag_parity_ok & data_parity_ok;
  assign parity_error   = b2_hit & ~(tag_parity_ok & data_parity_ok);
  assign page_delta     = b2_lookup.va[15:12] - b2_entry.head;
  assign pa_frame       = b2_entry.frame + FRAME_W'(page_delta);
  assign b2_perm        = b2_entry.perm;
  assign allowed        = b2_perm[b2_lookup.typ];

  // b3 register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  kmtt_clock_gate u_cg_b3 (
    .clk       (clk),
    .enable    (b2_valid),
    .scan_en   (scan_en),
    .gated_clk (b3_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_port         <= b2_port;
    b3_lookup       <= b2_lookup;
    b3_hit          <= good_hit;
    b3_pa           <= (good_hit & allowed) ? {pa_frame, b2_lookup.va[11:0]} : PA_W'(0);
    b3_perm         <= good_hit ? b2_entry.perm : 4'd0;
    b3_fault        <= (good_hit & ~allowed) ? FAULT_PERMISSION : FAULT_NONE;
    b3_parity_error <= parity_error;
    b3_way          <= b2_way;
  end

  assign res_valid  = b3_valid;
  assign res_port   = b3_port;
  assign res_hit    = b3_hit;
  assign res_lookup = b3_lookup;
  assign res_pa     = b3_pa;
  assign res_perm   = b3_perm;
  assign res_fault  = b3_fault;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  assign ev_hit         = b3_valid & b3_hit;
  assign ev_miss        = b3_valid & ~b3_hit;
  assign ev_parity      = maint_parity + {2'b0, b3_valid & b3_parity_error};
  assign ev_parity_set  = (maint_parity != 3'd0) ? maint_parity_set : (b3_lookup.va[24:17] ^ b3_lookup.dom);
  assign ev_parity_way  = (maint_parity != 3'd0) ? maint_parity_way : b3_way;
  assign ev_rx_conflict = rx_iss_valid & ~rx_iss_grant;
  assign ev_tx_conflict = tx_iss_valid & ~tx_iss_grant;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_rx_bank: assert property (@(posedge clk) disable iff (!core_rst_n)
    !rx_iss_valid || (rx_iss_lookup.va[16] == BANK[0]));
  a_tx_bank: assert property (@(posedge clk) disable iff (!core_rst_n)
    !tx_iss_valid || (tx_iss_lookup.va[16] == BANK[0]));

endmodule
