// --------------------------------------------------------------
// crag_bank_alloc.sv   Way and row allocation choice
// --------------------------------------------------------------
module crag_bank_alloc
  import crag_pkg::*;
(
  input  index_word_t [WAYS-1:0] words,
  input  logic [WAYS-1:0]      match,
  input  logic [TENANT_W-1:0]  tenant,
  input  logic [TENANTS-1:0]   over_quota,

  // Way for a training miss
  output logic                 way_ok,
  output logic [WAY_W-1:0]     way_pick,
  output logic                 way_evict,
  output logic [TENANT_W-1:0]  way_evict_tenant,

  // Row for a training hit without a row
  output logic                 row_ok,
  output logic                 row_pick,
  output logic                 row_evict,
  output logic [WAY_W-1:0]     row_evict_way
);

  // Class order: free, same tenant, tenant over quota, none
  localparam logic [1:0] CLASS_FREE = 2'd3;
  localparam logic [1:0] CLASS_SAME = 2'd2;
  localparam logic [1:0] CLASS_OVER = 2'd1;
  localparam logic [1:0] CLASS_NONE = 2'd0;

  logic [3:0]           way_key [WAYS];
  logic [WAY_W-1:0]     low_pick;
  logic [WAY_W-1:0]     high_pick;
  logic [WAY_W-1:0]     best_way;

  logic [WAYS-1:0]      owns [2];
  logic                 owned [2];
  logic [WAY_W-1:0]     owner [2];
  logic [3:0]           row_key [2];

  // Way keys: class above age
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (!words[way].valid) begin
        way_key[way] = {CLASS_FREE, 2'd0};
      end else if (words[way].tenant == tenant) begin
        way_key[way] = {CLASS_SAME, words[way].age};
      end else if (over_quota[words[way].tenant]) begin
        way_key[way] = {CLASS_OVER, words[way].age};
      end else begin
        way_key[way] = {CLASS_NONE, words[way].age};
      end
    end
  end

  // Highest key, lowest way on a tie
  assign low_pick  = (way_key[1] > way_key[0]) ? 2'd1 : 2'd0;
  assign high_pick = (way_key[3] > way_key[2]) ? 2'd3 : 2'd2;
  assign best_way  = (way_key[high_pick] > way_key[low_pick]) ? high_pick : low_pick;

  assign way_ok           = (way_key[best_way][3:2] != CLASS_NONE);
  assign way_pick         = best_way;
  assign way_evict        = words[best_way].valid;
  assign way_evict_tenant = words[best_way].tenant;

  // Row owners, not counting the trained way, which is taken as rowless
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int way = 0; way < WAYS; way++) begin
        owns[row][way] = words[way].valid & words[way].row_valid
                       & (words[way].row == row[0]) & ~match[way];
      end
      owned[row] = |owns[row];
      owner[row] = '0;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (owns[row][way]) begin
          owner[row] = WAY_W'(way);
        end
      end
    end
  end

  // Row keys
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      if (!owned[row]) begin
        row_key[row] = {CLASS_FREE, 2'd0};
      end else if (words[owner[row]].tenant == tenant) begin
        row_key[row] = {CLASS_SAME, words[owner[row]].age};
      end else if (over_quota[words[owner[row]].tenant]) begin
        row_key[row] = {CLASS_OVER, words[owner[row]].age};
      end else begin
        row_key[row] = {CLASS_NONE, words[owner[row]].age};
      end
    end
  end

  assign row_pick      = (row_key[1] > row_key[0]);
  assign row_ok        = (row_key[row_pick][3:2] != CLASS_NONE);
  assign row_evict     = owned[row_pick];
  assign row_evict_way = owner[row_pick];

endmodule
