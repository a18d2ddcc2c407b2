// ============================================================================
// kmtt_pkg.sv : shared types and widths
// ============================================================================

package kmtt_pkg;

  // Address widths
  localparam int VA_W     = 48;
  localparam int PA_W     = 52;
  localparam int PAGE_W   = 36;
  localparam int FRAME_W  = 40;
  localparam int REGION_W = 32;
  localparam int DOM_W    = 8;
  localparam int TAG_W    = 8;
  localparam int WTAG_W   = 6;
  localparam int SET_W    = 8;
  localparam int VTAG_W   = 23;

  // Lookup as it travels the pipeline
  typedef struct packed {
    logic [VA_W-1:0]  va;
    logic [DOM_W-1:0] dom;
    logic [1:0]       typ;
    logic [TAG_W-1:0] tag;
  } lookup_t;

  // Tag word of one way
  typedef struct packed {
    logic              valid;
    logic [DOM_W-1:0]  dom;
    logic [VTAG_W-1:0] vtag;
  } way_tag_t;

  // Data word of one way
  typedef struct packed {
    logic [7:0]         reserved_hi;
    logic               kind;
    logic [FRAME_W-1:0] frame;
    logic [3:0]         head;
    logic [3:0]         count;
    logic [3:0]         perm;
    logic               tag_par;
    logic               data_par;
    logic               reserved_lo;
  } way_data_t;

  // Entry fields of a data word, without parity
  typedef struct packed {
    logic               kind;
    logic [FRAME_W-1:0] frame;
    logic [3:0]         head;
    logic [3:0]         count;
    logic [3:0]         perm;
  } way_entry_t;

  // Answer returned to a port
  typedef struct packed {
    logic [PA_W-1:0]  pa;
    logic [3:0]       perm;
    logic [1:0]       fault;
    logic [TAG_W-1:0] tag;
  } answer_t;

  // Fault codes
  localparam logic [1:0] FAULT_NONE        = 2'd0;
  localparam logic [1:0] FAULT_PERMISSION  = 2'd1;
  localparam logic [1:0] FAULT_TRANSLATION = 2'd2;

  // Entry kinds
  localparam logic KIND_RUN  = 1'b0;
  localparam logic KIND_64K  = 1'b1;

  // Victim counter
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

endpackage
