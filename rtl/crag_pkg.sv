// --------------------------------------------------------------
// crag_pkg.sv   Shared sizes, field layouts and helpers
// --------------------------------------------------------------
package crag_pkg;

  // Sizes
  localparam int ADDR_W        = 40;
  localparam int CTX_W         = 10;
  localparam int TENANTS       = 16;
  localparam int TENANT_W      = 4;
  localparam int BANKS         = 8;
  localparam int BANK_W        = 3;
  localparam int WAYS          = 4;
  localparam int WAY_W         = 2;
  localparam int SETS          = 256;
  localparam int SET_W         = 8;
  localparam int TAG_W         = 32;
  localparam int SUCCESSORS    = 3;
  localparam int OCC_W         = 11;
  localparam int COUNT_W       = 16;
  localparam int FILTER_DEPTH  = 16;
  localparam int LOOKUP_DEPTH  = 4;
  localparam int TRAIN_DEPTH   = 8;
  localparam int OUTQ_DEPTH    = 8;
  localparam int LAND_DEPTH    = 6;
  localparam int ISSUE_DEPTH   = 16;
  localparam int TOP_CHAINS    = 4;
  localparam int BANK_CHAINS   = 8;
  localparam int CHAINS        = TOP_CHAINS + BANKS * BANK_CHAINS;

  // Bank configuration operations
  localparam logic [1:0] CFG_QUOTA = 2'd0;
  localparam logic [1:0] CFG_FLUSH = 2'd1;
  localparam logic [1:0] CFG_READ  = 2'd2;

  // Bank counter selects (cfg_addr)
  localparam logic [4:0] CNT_LOOKUP_DROP = 5'd16;
  localparam logic [4:0] CNT_TRAIN_DROP  = 5'd17;
  localparam logic [4:0] CNT_ALLOC_DROP  = 5'd18;
  localparam logic [4:0] CNT_OUTQ_DROP   = 5'd19;
  localparam logic [4:0] CNT_FILTER_DROP = 5'd20;

  // Successor index word, one per way
  typedef struct packed {
    logic [20:0]         spare;
    logic [1:0]          age;
    logic [1:0]          confidence;
    logic                row_valid;
    logic                row;
    logic [TAG_W-1:0]    tag;
    logic [TENANT_W-1:0] tenant;
    logic                valid;
  } index_word_t;

  // History row word
  typedef struct packed {
    logic [1:0]          count;
    logic [WAY_W-1:0]    owner;
    logic [TENANT_W-1:0] tenant;
    logic [ADDR_W-1:0]   successor2;
    logic [ADDR_W-1:0]   successor1;
    logic [ADDR_W-1:0]   successor0;
  } history_word_t;

  // Bank select, an XOR fold of the line address
  function automatic logic [BANK_W-1:0] bank_hash(input logic [ADDR_W-1:0] addr);
    logic [BANK_W-1:0] fold;
    fold = {2'b00, addr[39]};
    for (int group = 0; group < 13; group++) begin
      fold = fold ^ addr[3*group +: 3];
    end
    return fold;
  endfunction

  // Index set of a line address
  // The set takes bits 18:3 so that it stays independent of the bank hash, which
  // folds every bit; bits 7:0 ^ 15:8 would reach only half of each bank's sets.
  function automatic logic [SET_W-1:0] set_index(input logic [ADDR_W-1:0] addr);
    return addr[10:3] ^ addr[18:11];
  endfunction

  // Tag of a line address, exact together with the set
  function automatic logic [TAG_W-1:0] tag_of(input logic [ADDR_W-1:0] addr);
    return {addr[39:11], addr[2:0]};
  endfunction

endpackage
