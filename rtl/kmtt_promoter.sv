// ============================================================================
// kmtt_promoter.sv : install decision for a fill
// ============================================================================

module kmtt_promoter
  import kmtt_pkg::*;
(
  input  way_tag_t   [3:0]       way_tag,
  input  way_entry_t [3:0]       way_entry,
  input  logic [3:0]             way_good,
  input  logic                   promote_en,
  input  logic [DOM_W-1:0]       fill_dom,
  input  logic [VTAG_W-1:0]      fill_vtag,
  input  logic [3:0]             fill_offset,
  input  logic [FRAME_W-1:0]     fill_frame,
  input  logic [3:0]             fill_perm,
  input  logic [1:0]             victim,
  output logic                   conflict,
  output logic                   write_valid,
  output logic [1:0]             write_way,
  output logic                   write_new,
  output way_entry_t             write_entry,
  output logic                   promote,
  output logic                   victim_used
);

  logic [3:0]         same_region;
  logic [3:0]         covers;
  logic [3:0]         continues;
  logic               cover_any;
  logic [1:0]         cover_way;
  logic               continue_any;
  logic [1:0]         continue_way;
  logic               free_any;
  logic [1:0]         free_way;
  logic [FRAME_W-1:0] cover_base;
  logic [3:0]         cover_head;
  logic [3:0]         cover_perm;
  way_entry_t         continue_entry;
  logic [3:0]         cover_delta;
  logic [FRAME_W-1:0] cover_frame;
  logic               cover_same;
  logic [4:0]         continue_pages;
  logic [FRAME_W-1:0] continue_frame;
  logic               extend;
  logic               create;
  logic [3:0]         extend_count;
  logic               extend_full;
  logic [1:0]         create_way;

  // Per-way match
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      same_region[way] = way_good[way] & (way_tag[way].dom == fill_dom) & (way_tag[way].vtag == fill_vtag);
      covers[way]      = same_region[way] & (way_entry[way].head <= fill_offset) & ((fill_offset - way_entry[way].head) <= way_entry[way].count);
      continues[way]   = same_region[way] & (way_entry[way].kind == KIND_RUN) & (way_entry[way].perm == fill_perm) & ({1'b0, way_entry[way].head} + {1'b0, way_entry[way].count} + 5'd1 == {1'b0, fill_offset});
    end
  end

  // Way selection, lowest index first
  always_comb begin
    cover_way    = 2'd0;
    continue_way = 2'd0;
    free_way     = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (covers[way]) begin
        cover_way = 2'(way);
      end
      if (continues[way]) begin
        continue_way = 2'(way);
      end
      if (!way_good[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign cover_any      = |covers;
  assign continue_any   = |continues;
  assign free_any       = ~&way_good;
  assign cover_base     = way_entry[cover_way].frame;
  assign cover_head     = way_entry[cover_way].head;
  assign cover_perm     = way_entry[cover_way].perm;
  assign continue_entry = way_entry[continue_way];

  // Covering way: same frame and permissions
  assign cover_delta = fill_offset - cover_head;
  assign cover_frame = cover_base + FRAME_W'(cover_delta);
  assign cover_same  = (cover_frame == fill_frame) & (cover_perm == fill_perm);

  // Run that the fill continues
  assign continue_pages = {1'b0, continue_entry.count} + 5'd1;
  assign continue_frame = continue_entry.frame + FRAME_W'(continue_pages);
  assign extend_count   = continue_entry.count + 4'd1;
  assign extend_full    = (extend_count == 4'd15) & (continue_entry.head == 4'd0) & (continue_entry.frame[3:0] == 4'd0);

  // Decision
  assign conflict   = cover_any & ~cover_same;
  assign extend     = ~cover_any & promote_en & continue_any & (continue_frame == fill_frame);
  assign create     = ~cover_any & ~extend;
  assign create_way = free_any ? free_way : victim;

  assign write_valid = extend | create;
  assign write_way   = extend ? continue_way : create_way;
  assign write_new   = create;
  assign promote     = extend & extend_full;
  assign victim_used = create & ~free_any;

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
