// ============================================================================
// kmtt_ring_node.sv : ring pass-through and ring side of handshake
// ============================================================================

module kmtt_ring_node (
  input  logic        ring_clk,
  input  logic        ring_side_rst_n,
  input  logic        core_rst_in_ring_n,
  input  logic        ring_in_valid,
  input  logic [51:0] ring_in_data,
  input  logic [5:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [51:0] ring_out_data,
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] STATUS_RETRY = 2'd1;

  // Incoming flit fields
  logic        in_response;
  logic [5:0]  in_node;
  logic        in_write;
  logic [9:0]  in_addr;
  logic [31:0] in_data;

  assign in_response = ring_in_data[51];
  assign in_node     = ring_in_data[50:45];
  assign in_write    = ring_in_data[44];
  assign in_addr     = ring_in_data[41:32];
  assign in_data     = ring_in_data[31:0];

  // Handshake reset
  logic handshake_rst_n;
  logic ack_sync;

  assign handshake_rst_n = ring_side_rst_n & core_rst_in_ring_n;

  kmtt_sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Node decisions
  logic        held;
  logic        response_ready;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        for_node;
  logic        take;
  logic        bounce;
  logic        core_lost;
  logic        ack_arrive;
  logic        send;

  assign for_node   = ring_in_valid & ~in_response & (in_node == ring_node_id);
  assign take       = for_node & ~held & core_rst_in_ring_n;
  assign bounce     = for_node & ~take;
  assign core_lost  = held & ~core_rst_in_ring_n;
  assign ack_arrive = held & ~response_ready & (ack_sync == req_toggle);
  assign send       = held & response_ready & ~ring_in_valid;

  // Request toggle
  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      req_toggle <= 1'b0;
    end else if (take) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Held request
  always_ff @(posedge ring_clk) begin
    if (take) begin
      req_write <= in_write;
      req_addr  <= in_addr;
      req_wdata <= in_data;
    end
  end

  // Access state
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      held           <= 1'b0;
      response_ready <= 1'b0;
    end else if (take) begin
      held           <= 1'b1;
      response_ready <= 1'b0;
    end else if (send) begin
      held           <= 1'b0;
    end else if (core_lost | ack_arrive) begin
      response_ready <= 1'b1;
    end
  end

  // Response capture
  // A core reset overrides a captured result: the reset clears what the
  // access wrote, so the requester must repeat it.
  always_ff @(posedge ring_clk) begin
    if (core_lost) begin
      response_status <= STATUS_RETRY;
      response_data   <= 32'd0;
    end else if (ack_arrive) begin
      response_status <= ack_status;
      response_data   <= ack_rdata;
    end
  end

  // Outgoing slot
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~take) | send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (bounce) begin
      ring_out_data <= {1'b1, ring_node_id, in_write, STATUS_RETRY, in_addr, 32'd0};
    end else if (send) begin
      ring_out_data <= {1'b1, ring_node_id, req_write, response_status, req_addr, response_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
