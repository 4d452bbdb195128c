// --------------------------------------------------------------
// crag_bank_match.sv   Tag compare, row select and allocation stage
// --------------------------------------------------------------
module crag_bank_match
  import crag_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // Issued operation, index words read at this edge
  input  logic                       issue_valid,
  input  logic                       issue_lookup,
  input  logic                       issue_train,
  input  logic                       issue_sweep,
  input  logic [SET_W-1:0]           issue_set,
  input  logic [TENANT_W-1:0]        issue_tenant,
  input  logic [TAG_W-1:0]           issue_tag,
  input  logic [ADDR_W-1:0]          issue_next,
  input  logic [WAYS-1:0][63:0]      index_rdata,
  input  logic [TENANTS-1:0]         over_quota_low,
  input  logic [TENANTS-1:0]         over_quota_high,
  input  logic                       written_over,

  // History SRAM enables, one per row
  output logic [1:0]                 history_read,

  // Match register
  output logic                       match_valid,
  output logic                       match_lookup,
  output logic                       match_train,
  output logic                       match_sweep,
  output logic                       match_writes,
  output logic [SET_W-1:0]           match_set,
  output logic [TENANT_W-1:0]        match_tenant,
  output logic [TAG_W-1:0]           match_tag,
  output logic [ADDR_W-1:0]          match_next,
  output logic                       match_hit,
  output logic [WAY_W-1:0]           match_hit_way,
  output logic                       match_confident,
  output logic                       match_row_read,
  output logic                       match_row_number,
  output index_word_t [WAYS-1:0]     match_words,
  output logic [WAYS-1:0]            match_kill,
  output logic                       match_way_ok,
  output logic [WAY_W-1:0]           match_way_pick,
  output logic                       match_way_evict,
  output logic [TENANT_W-1:0]        match_way_evict_tenant,
  output logic                       match_row_ok,
  output logic                       match_row_pick,
  output logic                       match_row_evict,
  output logic [WAY_W-1:0]           match_row_evict_way
);

  index_word_t [WAYS-1:0]  raw_words;
  index_word_t [WAYS-1:0]  words;
  logic                    compare;
  logic                    keep_words;
  logic [WAYS-1:0]         tenant_equal;
  logic [WAYS-1:0]         tag_equal;
  logic [WAYS-1:0]         hit;
  logic [WAYS-1:0]         kill;
  logic [WAY_W-1:0]        hit_way;
  logic                    confident;

  logic                    way_ok;
  logic [WAY_W-1:0]        way_pick;
  logic                    way_evict;
  logic [TENANT_W-1:0]     way_evict_tenant;
  logic                    row_ok;
  logic                    row_pick;
  logic                    row_evict;
  logic [WAY_W-1:0]        row_evict_way;
  logic                    alloc_way_ok;
  logic [WAY_W-1:0]        alloc_way_pick;
  logic                    alloc_way_evict;
  logic [TENANT_W-1:0]     alloc_way_evict_tenant;
  logic                    alloc_row_ok;
  logic                    alloc_row_pick;
  logic                    alloc_row_evict;
  logic [WAY_W-1:0]        alloc_row_evict_way;

  assign raw_words = index_rdata;

  // Compare, gated by the issue register so unread SRAM data selects nothing
  assign compare    = issue_valid & (issue_lookup | issue_train);
  assign keep_words = issue_valid & (issue_train | issue_sweep);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tenant_equal[way] = (raw_words[way].tenant == issue_tenant);
      tag_equal[way]    = (raw_words[way].tag == issue_tag);
      hit[way]          = compare & raw_words[way].valid & tenant_equal[way] & tag_equal[way];
      words[way]        = keep_words ? raw_words[way] : '0;
      kill[way]         = issue_sweep & words[way].valid & tenant_equal[way];
    end
  end

  // Row select, the critical path into the history SRAM enables
  always_comb begin
    history_read = '0;
    for (int way = 0; way < WAYS; way++) begin
      history_read[0] = history_read[0] | (hit[way] & raw_words[way].row_valid & ~raw_words[way].row);
      history_read[1] = history_read[1] | (hit[way] & raw_words[way].row_valid & raw_words[way].row);
    end
  end

  always_comb begin
    hit_way   = '0;
    confident = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (hit[way]) begin
        hit_way   = WAY_W'(way);
        confident = (raw_words[way].confidence != 2'd0);
      end
    end
  end

  // Allocation choice, registered only
  // It reads the raw words, so no gate sits on the SRAM outputs, and the
  // result of an operation that keeps no words is forced to that of empty words.
  crag_bank_alloc u_alloc (
    .words            (raw_words),
    .match            (hit),
    .tenant           (issue_tenant),
    .over_quota_low   (over_quota_low),
    .over_quota_high  (over_quota_high),
    .written_over     (written_over),
    .way_ok           (alloc_way_ok),
    .way_pick         (alloc_way_pick),
    .way_evict        (alloc_way_evict),
    .way_evict_tenant (alloc_way_evict_tenant),
    .row_ok           (alloc_row_ok),
    .row_pick         (alloc_row_pick),
    .row_evict        (alloc_row_evict),
    .row_evict_way    (alloc_row_evict_way)
  );

  assign way_ok           = ~keep_words | alloc_way_ok;
  assign way_pick         = keep_words ? alloc_way_pick : '0;
  assign way_evict        = keep_words & alloc_way_evict;
  assign way_evict_tenant = keep_words ? alloc_way_evict_tenant : '0;
  assign row_ok           = ~keep_words | alloc_row_ok;
  assign row_pick         = keep_words & alloc_row_pick;
  assign row_evict        = keep_words & alloc_row_evict;
  assign row_evict_way    = keep_words ? alloc_row_evict_way : '0;

  assign match_writes = match_valid & (match_train | match_sweep);

  // Match register
  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid            <= 1'b0;
      match_lookup           <= 1'b0;
      match_train            <= 1'b0;
      match_sweep            <= 1'b0;
      match_set              <= '0;
      match_tenant           <= '0;
      match_tag              <= '0;
      match_next             <= '0;
      match_hit              <= 1'b0;
      match_hit_way          <= '0;
      match_confident        <= 1'b0;
      match_row_read         <= 1'b0;
      match_row_number       <= 1'b0;
      match_words            <= '0;
      match_kill             <= '0;
      match_way_ok           <= 1'b0;
      match_way_pick         <= '0;
      match_way_evict        <= 1'b0;
      match_way_evict_tenant <= '0;
      match_row_ok           <= 1'b0;
      match_row_pick         <= 1'b0;
      match_row_evict        <= 1'b0;
      match_row_evict_way    <= '0;
    end else begin
      match_valid            <= issue_valid;
      match_lookup           <= issue_lookup;
      match_train            <= issue_train;
      match_sweep            <= issue_sweep;
      match_set              <= issue_set;
      match_tenant           <= issue_tenant;
      match_tag              <= issue_tag;
      match_next             <= issue_next;
      match_hit              <= |hit;
      match_hit_way          <= hit_way;
      match_confident        <= confident;
      match_row_read         <= |history_read;
      match_row_number       <= history_read[1];
      match_words            <= words;
      match_kill             <= kill;
      match_way_ok           <= way_ok;
      match_way_pick         <= way_pick;
      match_way_evict        <= way_evict;
      match_way_evict_tenant <= way_evict_tenant;
      match_row_ok           <= row_ok;
      match_row_pick         <= row_pick;
      match_row_evict        <= row_evict;
      match_row_evict_way    <= row_evict_way;
    end
  end

endmodule
