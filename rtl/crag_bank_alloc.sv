// --------------------------------------------------------------
// crag_bank_alloc.sv   Way and row allocation choice
// --------------------------------------------------------------
module crag_bank_alloc
  import crag_pkg::*;
(
  input  index_word_t [WAYS-1:0] words,
  input  logic [WAYS-1:0]      match,
  input  logic [TENANT_W-1:0]  tenant,
  input  logic [TENANTS-1:0]   over_quota_low,
  input  logic [TENANTS-1:0]   over_quota_high,
  input  logic                 written_over,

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

  // One row choice for each way that may hit, and one for no hit
  localparam int CHOICES = WAYS + 1;

  logic [WAYS-1:0]         same_tenant;
  logic [3:0]              tenant_low [WAYS];
  logic [3:0]              tenant_high [WAYS];
  logic [WAYS-1:0]         over [2];
  logic [WAYS-1:0]         owns_base [2];
  logic [CHOICES-1:0]      choice_select;

  logic [1:0]              flag_way_ok;
  logic [WAY_W-1:0]        flag_way_pick [2];
  logic [1:0]              flag_way_evict;
  logic [TENANT_W-1:0]     flag_way_evict_tenant [2];
  logic [1:0]              flag_row_ok;
  logic [1:0]              flag_row_pick;
  logic [1:0]              flag_row_evict;
  logic [WAY_W-1:0]        flag_row_evict_way [2];

  // Tenant compare and over-quota flags of each way
  // The flag is picked by an AND-OR over a decoded tenant rather than a mux
  // tree, so each tenant bit read from the SRAM drives only two decode gates.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      same_tenant[way] = (words[way].tenant == tenant);
      for (int value = 0; value < 4; value++) begin
        tenant_low[way][value]  = (words[way].tenant[1:0] == 2'(value));
        tenant_high[way][value] = (words[way].tenant[3:2] == 2'(value));
      end
      over[0][way] = 1'b0;
      over[1][way] = 1'b0;
      for (int number = 0; number < TENANTS; number++) begin
        over[0][way] = over[0][way] | (tenant_high[way][number / 4] & tenant_low[way][number % 4] & over_quota_low[number]);
        over[1][way] = over[1][way] | (tenant_high[way][number / 4] & tenant_low[way][number % 4] & over_quota_high[number]);
      end
    end
  end

  // Row owners before the trained way is known
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int way = 0; way < WAYS; way++) begin
        owns_base[row][way] = words[way].valid & words[way].row_valid & (words[way].row == row[0]);
      end
    end
  end

  // The hit is one-hot or zero
  assign choice_select = {~|match, match};

  // Whole choice once with the written tenant's flag low and once high
  for (genvar flag = 0; flag < 2; flag++) begin : g_flag
    logic [3:0]              way_key [WAYS];
    logic [WAYS-1:0]         way_usable;
    logic [WAYS-1:0]         way_at_least [WAYS];
    logic [WAYS-1:0]         way_best;
    logic [CHOICES-1:0]      choice_ok;
    logic [CHOICES-1:0]      choice_pick;
    logic [CHOICES-1:0]      choice_evict;
    logic [WAY_W-1:0]        choice_evict_way [CHOICES];

    // Way keys: class above age
    always_comb begin
      for (int way = 0; way < WAYS; way++) begin
        if (!words[way].valid) begin
          way_key[way] = {CLASS_FREE, 2'd0};
        end else if (same_tenant[way]) begin
          way_key[way] = {CLASS_SAME, words[way].age};
        end else if (over[flag][way]) begin
          way_key[way] = {CLASS_OVER, words[way].age};
        end else begin
          way_key[way] = {CLASS_NONE, words[way].age};
        end
        way_usable[way] = (way_key[way][3:2] != CLASS_NONE);
      end
    end

    // Highest key, lowest way on a tie, from all pairwise compares at once
    always_comb begin
      for (int way = 0; way < WAYS; way++) begin
        for (int other = 0; other < WAYS; other++) begin
          way_at_least[way][other] = (way_key[way] >= way_key[other]);
        end
      end
      for (int way = 0; way < WAYS; way++) begin
        way_best[way] = 1'b1;
        for (int other = 0; other < WAYS; other++) begin
          if (other < way) begin
            way_best[way] = way_best[way] & ~way_at_least[other][way];
          end else if (other > way) begin
            way_best[way] = way_best[way] & way_at_least[way][other];
          end
        end
      end
    end

    logic [WAY_W-1:0]    best_pick;
    logic                best_evict;
    logic [TENANT_W-1:0] best_evict_tenant;

    always_comb begin
      best_pick         = '0;
      best_evict        = 1'b0;
      best_evict_tenant = '0;
      for (int way = 0; way < WAYS; way++) begin
        best_pick         = best_pick | (way_best[way] ? WAY_W'(way) : '0);
        best_evict        = best_evict | (way_best[way] & words[way].valid);
        best_evict_tenant = best_evict_tenant | (way_best[way] ? words[way].tenant : '0);
      end
    end

    assign flag_way_pick[flag]         = best_pick;
    assign flag_way_evict[flag]        = best_evict;
    assign flag_way_evict_tenant[flag] = best_evict_tenant;

    assign flag_way_ok[flag] = |way_usable;

    // Row choice for every way that may hit, the trained way taken as rowless
    // The compare decides the hit late, so each outcome is worked out from
    // the words alone and the hit selects one at the end.
    for (genvar choice = 0; choice < CHOICES; choice++) begin : g_choice
      logic [WAYS-1:0]   owns [2];
      logic              owned [2];
      logic [WAY_W-1:0]  owner [2];
      logic [3:0]        row_key [2];
      logic              pick;

      always_comb begin
        for (int row = 0; row < 2; row++) begin
          for (int way = 0; way < WAYS; way++) begin
            owns[row][way] = owns_base[row][way] & (way != choice);
          end
          owned[row] = |owns[row];
          owner[row] = '0;
          for (int way = WAYS - 1; way >= 0; way--) begin
            if (owns[row][way]) begin
              owner[row] = WAY_W'(way);
            end
          end
          row_key[row] = owned[row] ? way_key[owner[row]] : {CLASS_FREE, 2'd0};
        end
      end

      assign pick                     = (row_key[1] > row_key[0]);
      assign choice_pick[choice]      = pick;
      assign choice_ok[choice]        = (row_key[0][3:2] != CLASS_NONE) | (row_key[1][3:2] != CLASS_NONE);
      assign choice_evict[choice]     = pick ? owned[1] : owned[0];
      assign choice_evict_way[choice] = pick ? owner[1] : owner[0];
    end

    logic             chosen_ok;
    logic             chosen_pick;
    logic             chosen_evict;
    logic [WAY_W-1:0] chosen_evict_way;

    always_comb begin
      chosen_ok        = 1'b0;
      chosen_pick      = 1'b0;
      chosen_evict     = 1'b0;
      chosen_evict_way = '0;
      for (int choice = 0; choice < CHOICES; choice++) begin
        chosen_ok        = chosen_ok | (choice_select[choice] & choice_ok[choice]);
        chosen_pick      = chosen_pick | (choice_select[choice] & choice_pick[choice]);
        chosen_evict     = chosen_evict | (choice_select[choice] & choice_evict[choice]);
        chosen_evict_way = chosen_evict_way | (choice_select[choice] ? choice_evict_way[choice] : '0);
      end
    end

    assign flag_row_ok[flag]        = chosen_ok;
    assign flag_row_pick[flag]      = chosen_pick;
    assign flag_row_evict[flag]     = chosen_evict;
    assign flag_row_evict_way[flag] = chosen_evict_way;
  end

  // Late select by the written tenant's own compare
  assign way_ok           = flag_way_ok[written_over];
  assign way_pick         = flag_way_pick[written_over];
  assign way_evict        = flag_way_evict[written_over];
  assign way_evict_tenant = flag_way_evict_tenant[written_over];
  assign row_ok           = flag_row_ok[written_over];
  assign row_pick         = flag_row_pick[written_over];
  assign row_evict        = flag_row_evict[written_over];
  assign row_evict_way    = flag_row_evict_way[written_over];

endmodule
