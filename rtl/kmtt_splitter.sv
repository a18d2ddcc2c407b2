// ============================================================================
// kmtt_splitter.sv : cut decision for an invalidated range
// ============================================================================

module kmtt_splitter
  import kmtt_pkg::*;
(
  input  way_tag_t   [3:0]       way_tag,
  input  way_entry_t [3:0]       way_entry,
  input  logic [3:0]             way_good,
  input  logic [DOM_W-1:0]       range_dom,
  input  logic [VTAG_W-1:0]      range_vtag,
  input  logic                   range_all,
  input  logic [3:0]             range_lo,
  input  logic [3:0]             range_hi,
  input  logic [1:0]             victim,
  output logic [3:0]             remove,
  output logic                   lower_valid,
  output logic [1:0]             lower_way,
  output way_entry_t             lower_entry,
  output logic                   upper_valid,
  output logic [1:0]             upper_way,
  output logic                   upper_new,
  output way_entry_t             upper_entry,
  output logic [1:0]             cut_count,
  output logic                   victim_used
);

  logic [3:0]         owned;
  logic [3:0]         overlap;
  logic [3:0]         keeps_lower;
  logic [3:0]         keeps_upper;
  logic [3:0][4:0]    last_page;
  logic [1:0]         keep_lower_way;
  logic [1:0]         keep_upper_way;
  logic               free_any;
  logic [1:0]         free_way;
  logic               contained;
  logic [1:0]         split_victim;
  way_entry_t         low_entry;
  way_entry_t         high_entry;
  logic [3:0]         upper_head;
  logic [3:0]         upper_delta;
  logic [4:0]         high_last;

  // Per-way overlap with the range
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      last_page[way]   = {1'b0, way_entry[way].head} + {1'b0, way_entry[way].count};
      owned[way]       = way_good[way] & (way_tag[way].dom == range_dom) & (range_all | (way_tag[way].vtag == range_vtag));
      overlap[way]     = owned[way] & (range_all | ((way_entry[way].head <= range_hi) & (last_page[way] >= {1'b0, range_lo})));
      keeps_lower[way] = overlap[way] & ~range_all & (way_entry[way].head < range_lo);
      keeps_upper[way] = overlap[way] & ~range_all & (last_page[way] > {1'b0, range_hi});
    end
  end

  assign remove = overlap & ~keeps_lower & ~keeps_upper;

  // Way selection, lowest index first
  always_comb begin
    keep_lower_way = 2'd0;
    keep_upper_way = 2'd0;
    free_way       = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (keeps_lower[way]) begin
        keep_lower_way = 2'(way);
      end
      if (keeps_upper[way]) begin
        keep_upper_way = 2'(way);
      end
      if (!way_good[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign free_any   = ~&way_good;
  assign low_entry  = way_entry[keep_lower_way];
  assign high_entry = way_entry[keep_upper_way];
  assign high_last  = last_page[keep_upper_way];

  // One way holds pages on both sides of the range
  assign contained    = |(keeps_lower & keeps_upper);
  assign split_victim = (victim == keep_lower_way) ? victim + 2'd1 : victim;

  // Lower part stays in its way
  always_comb begin
    lower_entry       = low_entry;
    lower_entry.kind  = KIND_RUN;
    lower_entry.count = range_lo - low_entry.head - 4'd1;
  end

  // Upper part, in its way or in another way
  assign upper_head  = range_hi + 4'd1;
  assign upper_delta = upper_head - high_entry.head;

  always_comb begin
    upper_entry       = high_entry;
    upper_entry.kind  = KIND_RUN;
    upper_entry.frame = high_entry.frame + FRAME_W'(upper_delta);
    upper_entry.head  = upper_head;
    upper_entry.count = 4'(high_last - {1'b0, upper_head});
  end

  assign lower_valid = |keeps_lower;
  assign lower_way   = keep_lower_way;
  assign upper_valid = |keeps_upper;
  assign upper_new   = contained;
  assign victim_used = contained & ~free_any;

  always_comb begin
    if (!contained) begin
      upper_way = keep_upper_way;
    end else if (free_any) begin
      upper_way = free_way;
    end else begin
      upper_way = split_victim;
    end
  end

  // Ways cut but not removed
  assign cut_count = contained ? 2'd1 : {1'b0, lower_valid} + {1'b0, upper_valid};

endmodule
