// --------------------------------------------------------------
// crag_top_map.sv   Miss input, tenant map and miss history
// --------------------------------------------------------------
module crag_top_map
  import crag_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Miss observation
  input  logic                          miss_valid,
  input  logic [ADDR_W-1:0]             miss_addr,
  input  logic [CTX_W-1:0]              miss_ctx,

  // Slots held out of matching by a flush
  input  logic [TENANTS-1:0]            match_block,

  // Slot load at the flush acknowledge
  input  logic                          slot_load,
  input  logic [TENANT_W-1:0]           slot_load_index,
  input  logic                          slot_load_valid,
  input  logic [CTX_W-1:0]              slot_load_context,

  // Slot table and unmatched count
  output logic [TENANTS-1:0]            slot_valid,
  output logic [TENANTS-1:0][CTX_W-1:0] slot_context,
  output logic [COUNT_W-1:0]            unmatched_count,

  // Tenant map register
  output logic                          map_lookup_valid,
  output logic                          map_train_valid,
  output logic [TENANT_W-1:0]           map_tenant,
  output logic [ADDR_W-1:0]             map_addr,
  output logic [BANK_W-1:0]             map_lookup_bank,

  // Previous miss of the training pair in the map register
  output logic [ADDR_W-1:0]             map_prev
);

  logic                           miss_valid_q;
  logic [ADDR_W-1:0]              miss_addr_q;
  logic [CTX_W-1:0]               miss_ctx_q;

  logic [TENANTS-1:0]             context_match;
  logic [TENANTS-1:0]             match_below;
  logic [TENANTS-1:0]             slot_hit;
  logic [TENANT_W-1:0]            hit_tenant;
  logic                           unmatched_miss;

  logic [TENANTS-1:0][ADDR_W-1:0] history_older;
  logic [TENANTS-1:0][ADDR_W-1:0] history_newer;
  logic [TENANTS-1:0]             older_valid;
  logic [TENANTS-1:0]             newer_valid;
  logic [TENANTS-1:0]             history_update;
  logic [TENANTS-1:0]             history_clk;

  logic [TENANTS-1:0]             repeat_miss;
  logic [TENANTS-1:0]             map_hit;

  // ------------------------------------------------------------
  // Miss input register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
    end else begin
      miss_valid_q <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    miss_addr_q <= miss_addr;
    miss_ctx_q  <= miss_ctx;
  end

  // ------------------------------------------------------------
  // Slot table
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_context <= '0;
    end else if (slot_load) begin
      slot_valid[slot_load_index]   <= slot_load_valid;
      slot_context[slot_load_index] <= slot_load_context;
    end
  end

  // ------------------------------------------------------------
  // Context match, lowest slot wins
  // ------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < TENANTS; k++) begin
      context_match[k] = slot_valid[k]
                       && !match_block[k]
                       && (slot_context[k] == miss_ctx_q);
    end
  end

  always_comb begin
    for (int k = 0; k < TENANTS; k++) begin
      match_below[k] = |(context_match & TENANTS'((1 << k) - 1));
    end
  end

  assign slot_hit = context_match & ~match_below & {TENANTS{miss_valid_q}};

  always_comb begin
    hit_tenant = '0;
    for (int k = 0; k < TENANTS; k++) begin
      hit_tenant = hit_tenant | ({TENANT_W{slot_hit[k]}} & TENANT_W'(k));
    end
  end

  // ------------------------------------------------------------
  // Repeat rule
  // ------------------------------------------------------------
  // Every tenant's history is compared with the miss in parallel, so the
  // compare runs beside the context match rather than after it.
  always_comb begin
    for (int k = 0; k < TENANTS; k++) begin
      repeat_miss[k] = (older_valid[k] && (history_older[k] == miss_addr_q))
                    || (newer_valid[k] && (history_newer[k] == miss_addr_q));
    end
  end

  assign history_update = slot_hit & ~repeat_miss;

  // ------------------------------------------------------------
  // Tenant history
  // ------------------------------------------------------------
  // An update always shifts the newer miss into the older place. When
  // the newer one was invalid the older address is junk, and its valid
  // bit stays low.
  for (genvar k = 0; k < TENANTS; k++) begin : g_history
    crag_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (history_update[k]),
      .test_enable (scan_en),
      .gated_clk   (history_clk[k])
    );

    logic [ADDR_W-1:0] older_q;
    logic [ADDR_W-1:0] newer_q;

    always_ff @(posedge history_clk[k]) begin
      older_q <= newer_q;
      newer_q <= miss_addr_q;
    end

    assign history_older[k] = older_q;
    assign history_newer[k] = newer_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_valid <= '0;
      newer_valid <= '0;
    end else begin
      for (int k = 0; k < TENANTS; k++) begin
        if (slot_load && (slot_load_index == TENANT_W'(k))) begin
          older_valid[k] <= 1'b0;
          newer_valid[k] <= 1'b0;
        end else if (history_update[k]) begin
          older_valid[k] <= newer_valid[k];
          newer_valid[k] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Unmatched misses
  // ------------------------------------------------------------
  assign unmatched_miss = miss_valid_q && !(|context_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched_count <= '0;
    end else if (unmatched_miss && (unmatched_count != '1)) begin
      unmatched_count <= unmatched_count + 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Tenant map register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_lookup_valid <= 1'b0;
      map_train_valid  <= 1'b0;
      map_hit          <= '0;
    end else begin
      map_hit          <= slot_hit;
      map_lookup_valid <= |slot_hit;
      map_train_valid  <= |(history_update & newer_valid);
    end
  end

  always_ff @(posedge clk) begin
    map_tenant      <= hit_tenant;
    map_addr        <= miss_addr_q;
    map_lookup_bank <= bank_hash(miss_addr_q);
  end

  // ------------------------------------------------------------
  // Previous miss of a training pair
  // ------------------------------------------------------------
  // A training pair always shifted its tenant's history at edge 1, so its
  // previous miss B now sits in the older place. Selecting it here keeps
  // the wide select out of the context-match cycle.
  always_comb begin
    map_prev = '0;
    for (int k = 0; k < TENANTS; k++) begin
      map_prev = map_prev | ({ADDR_W{map_hit[k]}} & history_older[k]);
    end
  end

endmodule
