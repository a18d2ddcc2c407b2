// ============================================================================
// kmtt_regs.sv : registers, counters and core side of handshake
// ============================================================================

module kmtt_regs #(
  parameter int MQ_DEPTH = 32
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_in_core_n,
  input  logic        scan_en,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [1:0]  ack_status,
  output logic [31:0] ack_rdata,
  output logic        promote_en,
  output logic        scrub_en,
  input  logic        cache_ready,
  input  logic [6:0]  mq_occupancy,
  input  logic        ev_rx,
  input  logic        ev_tx,
  input  logic [1:0]  ev_hit,
  input  logic [1:0]  ev_miss,
  input  logic        ev_fill,
  input  logic [1:0]  ev_promote,
  input  logic [1:0]  ev_split_b0,
  input  logic [1:0]  ev_split_b1,
  input  logic        ev_inv,
  input  logic [1:0]  ev_fault,
  input  logic [2:0]  ev_parity_b0,
  input  logic [7:0]  ev_parity_set_b0,
  input  logic [1:0]  ev_parity_way_b0,
  input  logic [2:0]  ev_parity_b1,
  input  logic [7:0]  ev_parity_set_b1,
  input  logic [1:0]  ev_parity_way_b1,
  input  logic [3:0]  ev_conflict
);

  // Register map
  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_MQ_HWM     = 10'h002;
  localparam logic [9:0] ADDR_PARITY_LOC = 10'h003;
  localparam logic [9:0] ADDR_COUNTER    = 10'h010;
  localparam int         COUNTERS        = 11;

  // Counter order
  localparam int CNT_RX       = 0;
  localparam int CNT_TX       = 1;
  localparam int CNT_HIT      = 2;
  localparam int CNT_MISS     = 3;
  localparam int CNT_FILL     = 4;
  localparam int CNT_PROMOTE  = 5;
  localparam int CNT_SPLIT    = 6;
  localparam int CNT_INV      = 7;
  localparam int CNT_FAULT    = 8;
  localparam int CNT_PARITY   = 9;
  localparam int CNT_CONFLICT = 10;

  // Response status
  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic handshake_rst_n;
  logic req_sync;
  logic access;

  assign handshake_rst_n = core_rst_n & ring_rst_in_core_n;

  kmtt_sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign access = req_sync ^ ack_toggle;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= req_sync;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic                select_ctrl;
  logic                select_status;
  logic                select_hwm;
  logic                select_parity;
  logic [COUNTERS-1:0] select_counter;
  logic                write_ctrl;
  logic                clear_hwm;
  logic                clear_parity;
  logic [COUNTERS-1:0] clear_counter;

  assign select_ctrl   = req_addr == ADDR_CTRL;
  assign select_status = req_addr == ADDR_STATUS;
  assign select_hwm    = req_addr == ADDR_MQ_HWM;
  assign select_parity = req_addr == ADDR_PARITY_LOC;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      select_counter[i] = req_addr == ADDR_COUNTER + 10'(i);
    end
  end

  assign write_ctrl    = access & req_write & select_ctrl;
  assign clear_hwm     = access & req_write & select_hwm;
  assign clear_parity  = access & req_write & select_parity;
  assign clear_counter = {COUNTERS{access & req_write}} & select_counter;

  // ==========================================================================
  // Control register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      promote_en <= 1'b1;
      scrub_en   <= 1'b0;
    end else if (write_ctrl) begin
      promote_en <= req_wdata[0];
      scrub_en   <= req_wdata[1];
    end
  end

  // ==========================================================================
  // Miss-queue high-water mark
  // ==========================================================================

  logic [6:0] hwm;
  logic [6:0] hwm_base;

  assign hwm_base = clear_hwm ? 7'd0 : hwm;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hwm <= 7'd0;
    end else if (mq_occupancy > hwm_base) begin
      hwm <= mq_occupancy;
    end else begin
      hwm <= hwm_base;
    end
  end

  // ==========================================================================
  // Last parity error
  // ==========================================================================

  // Bank 1 is recorded when both banks report in one cycle. An error in
  // the cycle of a clearing write is kept.
  logic       parity_valid;
  logic       parity_bank;
  logic [7:0] parity_set;
  logic [1:0] parity_way;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      parity_valid <= 1'b0;
      parity_bank  <= 1'b0;
      parity_set   <= 8'd0;
      parity_way   <= 2'd0;
    end else if (ev_parity_b1 != 3'd0) begin
      parity_valid <= 1'b1;
      parity_bank  <= 1'b1;
      parity_set   <= ev_parity_set_b1;
      parity_way   <= ev_parity_way_b1;
    end else if (ev_parity_b0 != 3'd0) begin
      parity_valid <= 1'b1;
      parity_bank  <= 1'b0;
      parity_set   <= ev_parity_set_b0;
      parity_way   <= ev_parity_way_b0;
    end else if (clear_parity) begin
      parity_valid <= 1'b0;
      parity_bank  <= 1'b0;
      parity_set   <= 8'd0;
      parity_way   <= 2'd0;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [3:0]  increment [COUNTERS];
  logic [31:0] count     [COUNTERS];

  assign increment[CNT_RX]       = 4'(ev_rx);
  assign increment[CNT_TX]       = 4'(ev_tx);
  assign increment[CNT_HIT]      = 4'(ev_hit[0]) + 4'(ev_hit[1]);
  assign increment[CNT_MISS]     = 4'(ev_miss[0]) + 4'(ev_miss[1]);
  assign increment[CNT_FILL]     = 4'(ev_fill);
  assign increment[CNT_PROMOTE]  = 4'(ev_promote[0]) + 4'(ev_promote[1]);
  assign increment[CNT_SPLIT]    = 4'(ev_split_b0) + 4'(ev_split_b1);
  assign increment[CNT_INV]      = 4'(ev_inv);
  assign increment[CNT_FAULT]    = 4'(ev_fault[0]) + 4'(ev_fault[1]);
  assign increment[CNT_PARITY]   = 4'(ev_parity_b0) + 4'(ev_parity_b1);
  assign increment[CNT_CONFLICT] = 4'(ev_conflict[0]) + 4'(ev_conflict[1]) + 4'(ev_conflict[2]) + 4'(ev_conflict[3]);

  // One clock gate per counter. The gate stays open during reset so that
  // the synchronous clear reaches the counter. Events in the cycle of a
  // clearing write are counted after the clear.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        enable;
    logic        gated_clk;
    logic [31:0] base;
    logic [31:0] value;

    assign enable = ~core_rst_n | clear_counter[i] | (increment[i] != 4'd0);
    assign base   = clear_counter[i] ? 32'd0 : value;

    kmtt_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        value <= 32'd0;
      end else begin
        value <= base + 32'(increment[i]);
      end
    end

    assign count[i] = value;
  end

  // ==========================================================================
  // Read data and status
  // ==========================================================================

  logic [31:0] read_data;
  logic [1:0]  read_status;

  always_comb begin
    read_data   = 32'd0;
    read_status = STATUS_DONE;
    if (select_ctrl) begin
      read_data = {30'd0, scrub_en, promote_en};
    end else if (select_status) begin
      read_data = {8'd0, 1'b0, mq_occupancy, 8'(MQ_DEPTH), 7'd0, cache_ready};
    end else if (select_hwm) begin
      read_data = {25'd0, hwm};
    end else if (select_parity) begin
      read_data = {parity_valid, 14'd0, parity_bank, parity_set, 6'd0, parity_way};
    end else if (select_counter != '0) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (select_counter[i]) begin
          read_data = count[i];
        end
      end
    end else begin
      read_status = STATUS_NO_REGISTER;
    end
  end

  // Acknowledge data
  // No reset: the ring side may sample these after a core reset starts.
  always_ff @(posedge clk) begin
    if (access) begin
      ack_status <= read_status;
      ack_rdata  <= req_write ? 32'd0 : read_data;
    end
  end

endmodule
