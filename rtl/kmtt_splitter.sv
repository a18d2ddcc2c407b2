// ============================================================================
// kmtt_splitter.sv : cut decision for an invalidated range
// ============================================================================

module kmtt_splitter
  import kmtt_pkg::*;
(
  input  logic                   clk,

  // R+1: set as read
  input  way_entry_t [3:0]       way_entry,
  input  logic [3:0]             way_good,
  input  logic [3:0]             way_domain,
  input  logic [3:0]             way_region,
  input  logic                   range_all,
  input  logic [3:0]             range_lo,
  input  logic [3:0]             range_hi,

  // R+2: decision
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

  logic [3:0][4:0]    last_page;
  logic [3:0]         in_range;
  logic [3:0]         overlap;
  logic [3:0]         keeps_lower;
  logic [3:0]         keeps_upper;
  logic [3:0]         lower_select;
  logic [3:0]         upper_select;
  way_entry_t         low_entry;
  way_entry_t         high_entry;
  logic [4:0]         high_last;
  logic               read_lower_valid;
  logic               read_upper_valid;
  logic               read_contained;
  logic [1:0]         read_free_way;

  // Stage register
  logic               contained;
  logic               free_any;
  logic [1:0]         free_way;
  logic [1:0]         keep_upper_way;
  logic [FRAME_W-1:0] lower_base;
  logic [3:0]         lower_head;
  logic [3:0]         lower_perm;
  logic [FRAME_W-1:0] upper_base;
  logic [3:0]         upper_old_head;
  logic [4:0]         upper_last;
  logic [3:0]         upper_perm;

  logic [3:0]         upper_head;
  logic [3:0]         upper_delta;
  logic [1:0]         split_victim;

  // --------------------------------------------------------------------------
  // R+1: per-way overlap and selection
  // --------------------------------------------------------------------------

  for (genvar way = 0; way < 4; way++) begin : g_overlap
    assign last_page[way]   = {1'b0, way_entry[way].head} + {1'b0, way_entry[way].count};
    assign in_range[way]    = way_region[way]
                            & (way_entry[way].head <= range_hi)
                            & (last_page[way] >= {1'b0, range_lo});
    assign overlap[way]     = range_all ? way_domain[way] : in_range[way];
    assign keeps_lower[way] = overlap[way] & ~range_all & (way_entry[way].head < range_lo);
    assign keeps_upper[way] = overlap[way] & ~range_all & (last_page[way] > {1'b0, range_hi});
  end

  // One-hot selection, lowest way first
  assign lower_select = keeps_lower & ~(keeps_lower << 1) & ~(keeps_lower << 2) & ~(keeps_lower << 3);
  assign upper_select = keeps_upper & ~(keeps_upper << 1) & ~(keeps_upper << 2) & ~(keeps_upper << 3);

  always_comb begin
    low_entry  = '0;
    high_entry = '0;
    high_last  = '0;
    for (int way = 0; way < 4; way++) begin
      low_entry  = low_entry | ({$bits(way_entry_t){lower_select[way]}} & way_entry[way]);
      high_entry = high_entry | ({$bits(way_entry_t){upper_select[way]}} & way_entry[way]);
      high_last  = high_last | ({5{upper_select[way]}} & last_page[way]);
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

  assign read_lower_valid = |keeps_lower;
  assign read_upper_valid = |keeps_upper;
  assign read_contained   = |(keeps_lower & keeps_upper);

  always_ff @(posedge clk) begin
    remove            <= overlap & ~keeps_lower & ~keeps_upper;
    lower_valid       <= read_lower_valid;
    lower_way         <= {lower_select[3] | lower_select[2], lower_select[3] | lower_select[1]};
    lower_base        <= low_entry.frame;
    lower_head        <= low_entry.head;
    lower_perm        <= low_entry.perm;
    upper_valid       <= read_upper_valid;
    keep_upper_way    <= {upper_select[3] | upper_select[2], upper_select[3] | upper_select[1]};
    upper_base        <= high_entry.frame;
    upper_old_head    <= high_entry.head;
    upper_last        <= high_last;
    upper_perm        <= high_entry.perm;
    contained         <= read_contained;
    free_any          <= ~&way_good;
    free_way          <= read_free_way;
    cut_count         <= read_contained ? 2'd1 : {1'b0, read_lower_valid} + {1'b0, read_upper_valid};
  end

  // --------------------------------------------------------------------------
  // R+2: the cut parts and the way for a second run
  // --------------------------------------------------------------------------

  // Lower part keeps its frame and head
  assign lower_entry.kind  = KIND_RUN;
  assign lower_entry.frame = lower_base;
  assign lower_entry.head  = lower_head;
  assign lower_entry.count = range_lo - lower_head - 4'd1;
  assign lower_entry.perm  = lower_perm;

  // Upper part starts after the range
  assign upper_head        = range_hi + 4'd1;
  assign upper_delta       = upper_head - upper_old_head;
  assign upper_entry.kind  = KIND_RUN;
  assign upper_entry.frame = upper_base + FRAME_W'(upper_delta);
  assign upper_entry.head  = upper_head;
  assign upper_entry.count = 4'(upper_last - {1'b0, upper_head});
  assign upper_entry.perm  = upper_perm;
  assign split_victim      = (victim == lower_way) ? victim + 2'd1 : victim;
  assign upper_new         = contained;
  assign victim_used       = contained & ~free_any;

  always_comb begin
    if (!contained) begin
      upper_way = keep_upper_way;
    end else if (free_any) begin
      upper_way = free_way;
    end else begin
      upper_way = split_victim;
    end
  end

endmodule
