// ============================================================================
// kmtt_promoter.sv : install decision for a fill
// ============================================================================

module kmtt_promoter
  import kmtt_pkg::*;
(
  input  logic                   clk,

  // R+1: set as read
  input  way_entry_t [3:0]       way_entry,
  input  logic [3:0]             way_good,
  input  logic [3:0]             way_region,
  input  logic [3:0]             fill_offset,
  input  logic [3:0]             fill_perm,

  // R+2: decision
  input  logic                   promote_en,
  input  logic [FRAME_W-1:0]     fill_frame,
  input  logic [1:0]             victim,
  output logic                   conflict,
  output logic                   write_valid,
  output logic [1:0]             write_way,
  output logic                   write_new,
  output way_entry_t             write_entry,
  output logic                   promote,
  output logic                   victim_used
);

  logic [3:0][4:0]    next_page;
  logic [3:0]         covers;
  logic [3:0]         continues;
  logic [3:0]         cover_select;
  logic [3:0]         continue_select;
  logic [FRAME_W-1:0] read_cover_base;
  logic [3:0]         read_cover_head;
  logic [3:0]         read_cover_perm;
  way_entry_t         read_continue_entry;
  logic [1:0]         read_free_way;

  // Stage register
  logic               cover_any;
  logic [FRAME_W-1:0] cover_base;
  logic [3:0]         cover_head;
  logic [3:0]         cover_perm;
  logic               continue_any;
  logic [1:0]         continue_way;
  way_entry_t         continue_entry;
  logic               free_any;
  logic [1:0]         free_way;

  logic [3:0]         cover_delta;
  logic               cover_same;
  logic [4:0]         continue_pages;
  logic [3:0]         extend_count;
  logic               extend_full;
  logic               extend;
  logic               create;

  // base + delta == target, checked without a carry chain on the upper bits.
  // The upper bits either match or are one above: their difference is then a
  // low mask of ones, with base ones below its top bit and zero at it.
  function automatic logic sum_equals(input logic [FRAME_W-1:0] base,
                                      input logic [4:0]         delta,
                                      input logic [FRAME_W-1:0] target);
    logic [4:0]         low;
    logic [FRAME_W-5:0] upper;
    logic [FRAME_W-5:0] differ;
    logic [FRAME_W-5:0] step_bits;
    low    = {1'b0, base[3:0]} + delta;
    upper  = base[FRAME_W-1:4];
    differ = upper ^ target[FRAME_W-1:4];
    for (int bit_index = 0; bit_index < FRAME_W - 5; bit_index++) begin
      step_bits[bit_index] = (~differ[bit_index + 1] | (differ[bit_index] & upper[bit_index]))
                           & (~differ[bit_index] | differ[bit_index + 1] | ~upper[bit_index]);
    end
    step_bits[FRAME_W-5] = ~differ[FRAME_W-5] | ~upper[FRAME_W-5];
    if (low[3:0] != target[3:0]) begin
      return 1'b0;
    end else if (low[4]) begin
      return differ[0] & (&step_bits);
    end else begin
      return differ == '0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // R+1: per-way match and selection
  // --------------------------------------------------------------------------

  for (genvar way = 0; way < 4; way++) begin : g_match
    assign next_page[way] = {1'b0, way_entry[way].head} + {1'b0, way_entry[way].count} + 5'd1;
    assign covers[way]    = way_region[way]
                          & (way_entry[way].head <= fill_offset)
                          & ((fill_offset - way_entry[way].head) <= way_entry[way].count);
    assign continues[way] = way_region[way]
                          & (way_entry[way].kind == KIND_RUN)
                          & (way_entry[way].perm == fill_perm)
                          & (next_page[way] == {1'b0, fill_offset});
  end

  // One-hot selection, lowest way first
  assign cover_select    = covers & ~(covers << 1) & ~(covers << 2) & ~(covers << 3);
  assign continue_select = continues & ~(continues << 1) & ~(continues << 2) & ~(continues << 3);

  always_comb begin
    read_cover_base     = '0;
    read_cover_head     = '0;
    read_cover_perm     = '0;
    read_continue_entry = '0;
    for (int way = 0; way < 4; way++) begin
      read_cover_base     = read_cover_base | ({FRAME_W{cover_select[way]}} & way_entry[way].frame);
      read_cover_head     = read_cover_head | ({4{cover_select[way]}} & way_entry[way].head);
      read_cover_perm     = read_cover_perm | ({4{cover_select[way]}} & way_entry[way].perm);
      read_continue_entry = read_continue_entry | ({$bits(way_entry_t){continue_select[way]}} & way_entry[way]);
    end
  end

  // Lowest way without a good entry
  always_comb begin
    if (!way_good[0]) begin
      read_free_way = 2'd0;
    end else if (!way_good[1]) begin
      read_free_way = 2'd1;
    end else if (!way_good[2]) begin
      read_free_way = 2'd2;
    end else begin
      read_free_way = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    cover_any       <= |covers;
    cover_base      <= read_cover_base;
    cover_head      <= read_cover_head;
    cover_perm      <= read_cover_perm;
    continue_any    <= |continues;
    continue_way    <= {continue_select[3] | continue_select[2], continue_select[3] | continue_select[1]};
    continue_entry  <= read_continue_entry;
    free_any        <= ~&way_good;
    free_way        <= read_free_way;
  end

  // --------------------------------------------------------------------------
  // R+2: frame checks and decision
  // --------------------------------------------------------------------------

  // Covering way: same frame and permissions
  assign cover_delta = fill_offset - cover_head;
  assign cover_same  = sum_equals(cover_base, {1'b0, cover_delta}, fill_frame) & (cover_perm == fill_perm);

  // Run that the fill continues
  assign continue_pages = {1'b0, continue_entry.count} + 5'd1;
  assign extend_count   = continue_entry.count + 4'd1;
  assign extend_full    = (extend_count == 4'd15)
                        & (continue_entry.head == 4'd0)
                        & (continue_entry.frame[3:0] == 4'd0);

  assign conflict    = cover_any & ~cover_same;
  assign extend      = ~cover_any & promote_en & continue_any & sum_equals(continue_entry.frame, continue_pages, fill_frame);
  assign create      = ~cover_any & ~extend;
  assign write_valid = extend | create;
  assign write_new   = create;
  assign promote     = extend & extend_full;
  assign victim_used = create & ~free_any;

  always_comb begin
    if (extend) begin
      write_way = continue_way;
    end else if (free_any) begin
      write_way = free_way;
    end else begin
      write_way = victim;
    end
  end

  // Entry written
  always_comb begin
    if (extend) begin
      write_entry       = continue_entry;
      write_entry.count = extend_count;
      write_entry.kind  = extend_full ? KIND_64K : KIND_RUN;
    end else begin
      write_entry.kind  = KIND_RUN;
      write_entry.frame = fill_frame;
      write_entry.head  = fill_offset;
      write_entry.count = 4'd0;
      write_entry.perm  = fill_perm;
    end
  end

endmodule
