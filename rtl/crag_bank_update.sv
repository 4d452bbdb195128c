// --------------------------------------------------------------
// crag_bank_update.sv   Row read, candidates and training update
// --------------------------------------------------------------
module crag_bank_update
  import crag_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // Match register
  input  logic                       match_valid,
  input  logic                       match_lookup,
  input  logic                       match_train,
  input  logic                       match_sweep,
  input  logic [SET_W-1:0]           match_set,
  input  logic [TENANT_W-1:0]        match_tenant,
  input  logic [TAG_W-1:0]           match_tag,
  input  logic [ADDR_W-1:0]          match_next,
  input  logic                       match_hit,
  input  logic [WAY_W-1:0]           match_hit_way,
  input  logic                       match_confident,
  input  logic                       match_row_read,
  input  logic                       match_row_number,
  input  index_word_t [WAYS-1:0]     match_words,
  input  logic [WAYS-1:0]            match_kill,
  input  logic                       match_way_ok,
  input  logic [WAY_W-1:0]           match_way_pick,
  input  logic                       match_way_evict,
  input  logic [TENANT_W-1:0]        match_way_evict_tenant,
  input  logic                       match_row_ok,
  input  logic                       match_row_pick,
  input  logic                       match_row_evict,
  input  logic [WAY_W-1:0]           match_row_evict_way,

  // History rows read at this edge
  input  logic [1:0][127:0]          history_rdata,
  input  logic [TENANTS-1:0]         throttle,

  // Index write at this edge, zero words while index_clear
  input  logic                       index_clear,
  output logic                       index_write,
  output index_word_t [WAYS-1:0]     index_wdata,

  // History write, one edge later
  output logic                       row_write_valid,
  output logic                       row_write_number,
  output logic [SET_W-1:0]           row_write_set,
  output history_word_t              row_write_data,

  // Candidate register
  output logic [SUCCESSORS-1:0]      candidate_valid,
  output logic [SUCCESSORS-1:0][ADDR_W-1:0] candidate_addr,
  output logic [TENANT_W-1:0]        candidate_tenant,

  // Occupancy and drop events
  output logic                       increment_valid,
  output logic [TENANT_W-1:0]        increment_tenant,
  output logic                       decrement_valid,
  output logic [TENANT_W-1:0]        decrement_tenant,
  output logic [2:0]                 decrement_count,
  output logic                       alloc_drop,
  output logic                       last_step_write
);

  localparam logic [SET_W-1:0] LAST_SET = '1;

  history_word_t           row;
  logic                    owner_ok;
  logic [1:0]              owner_match;
  logic [SUCCESSORS-1:0]   next_match [2];
  logic                    lookup_replay;
  logic                    single_replay;
  logic [1:0]              replay_count;
  logic [SUCCESSORS-1:0]   replay;

  logic                    train_update;
  logic                    train_rowless;
  logic                    train_take;
  logic                    train_alloc;
  logic                    train_write;
  logic [WAY_W-1:0]        trained_way;
  logic                    train_base;
  logic [1:0]              found_row;
  logic [1:0]              owned_row;
  logic                    select_found;
  logic                    select_lost;
  logic                    select_rowless;
  history_word_t           row_write_old;
  logic                    row_write_update;
  logic                    row_write_keep1;
  logic                    row_write_keep2;
  logic                    row_write_found;
  logic [ADDR_W-1:0]       row_write_next;
  logic [TENANT_W-1:0]     row_write_tenant;
  logic [WAY_W-1:0]        row_write_owner;
  index_word_t             new_entry;

  // Row read, gated by the match register so an unread SRAM selects nothing
  assign row = match_row_read ? (match_row_number ? history_rdata[1] : history_rdata[0]) : '0;

  // Owner check and successor compare on both rows at once, selected last
  // The index write data depends on them, so the 128-bit row select stays off this path.
  for (genvar number = 0; number < 2; number++) begin : g_check
    history_word_t candidate_row;

    assign candidate_row        = history_rdata[number];
    assign owner_match[number]  = (candidate_row.tenant == match_tenant) & (candidate_row.owner == match_hit_way);
    assign next_match[number][0] = (candidate_row.successor0 == match_next) & (candidate_row.count > 2'd0);
    assign next_match[number][1] = (candidate_row.successor1 == match_next) & (candidate_row.count > 2'd1);
    assign next_match[number][2] = (candidate_row.successor2 == match_next) & (candidate_row.count > 2'd2);
    assign found_row[number]     = |next_match[number];
  end

  assign owner_ok = match_row_read & (match_row_number ? owner_match[1] : owner_match[0]);

  // Lookup replay
  assign lookup_replay = match_valid & match_lookup & owner_ok;
  assign single_replay = throttle[match_tenant] | ~match_confident;
  assign replay_count  = (single_replay && (row.count != 2'd0)) ? 2'd1 : row.count;

  always_comb begin
    for (int slot = 0; slot < SUCCESSORS; slot++) begin
      replay[slot] = lookup_replay & (replay_count > 2'(slot));
    end
  end

  // Training cases
  assign train_base    = match_valid & match_train & match_hit;
  assign train_update  = train_base & owner_ok;
  assign train_rowless = train_base & ~owner_ok;
  assign train_take    = train_rowless & match_row_ok;
  assign train_alloc   = match_valid & match_train & ~match_hit & match_way_ok;
  assign train_write   = train_update | train_rowless | train_alloc;
  assign trained_way   = match_hit ? match_hit_way : match_way_pick;

  // Late selects from the row read at this edge
  assign owned_row[0]   = match_row_read & ~match_row_number & owner_match[0];
  assign owned_row[1]   = match_row_read & match_row_number & owner_match[1];
  assign select_found   = (owned_row[0] & found_row[0]) | (owned_row[1] & found_row[1]);
  assign select_lost    = (owned_row[0] & ~found_row[0]) | (owned_row[1] & ~found_row[1]);
  assign select_rowless = ~(owned_row[0] | owned_row[1]);

  always_comb begin
    new_entry        = '0;
    new_entry.valid  = 1'b1;
    new_entry.tenant = match_tenant;
    new_entry.tag    = match_tag;
  end

  // Index words written back
  // Each way's word is built for the three outcomes of the row read (owned
  // and successor found, owned and not found, rowless) and selected last,
  // so only a one-hot select lies behind the history SRAM.
  for (genvar way = 0; way < WAYS; way++) begin : g_word
    index_word_t old_word;
    index_word_t outcome_word [3];

    assign old_word = match_words[way];

    for (genvar outcome = 0; outcome < 3; outcome++) begin : g_outcome
      localparam logic OWNED = (outcome != 2);
      localparam logic FOUND = (outcome == 0);

      logic        update;
      logic        take;
      index_word_t new_word;

      assign update = train_base & OWNED;
      assign take   = train_base & ~OWNED & match_row_ok;

      always_comb begin
        new_word = old_word;
        if (match_sweep) begin
          if (match_kill[way]) begin
            new_word = '0;
          end
        end else if (trained_way == WAY_W'(way)) begin
          if (train_alloc) begin
            new_word = new_entry;
          end
          if (update && FOUND && (old_word.confidence != 2'd3)) begin
            new_word.confidence = old_word.confidence + 2'd1;
          end
          if (update && !FOUND && (old_word.confidence != 2'd0)) begin
            new_word.confidence = old_word.confidence - 2'd1;
          end
          if (take) begin
            new_word.row_valid  = 1'b1;
            new_word.row        = match_row_pick;
            new_word.confidence = 2'd0;
          end
          new_word.age = 2'd0;
        end else begin
          if (take && match_row_evict && (match_row_evict_way == WAY_W'(way))) begin
            new_word.row_valid = 1'b0;
          end
          if (old_word.valid && (old_word.age != 2'd3)) begin
            new_word.age = old_word.age + 2'd1;
          end
        end
        if (index_clear) begin
          new_word = '0;
        end
      end

      assign outcome_word[outcome] = new_word;
    end

    // The outcomes differ only in confidence, row valid and row (bits 40:37)
    always_comb begin
      index_wdata[way]        = outcome_word[2];
      index_wdata[way][40:37] = (select_found ? outcome_word[0][40:37] : 4'd0)
                              | (select_lost ? outcome_word[1][40:37] : 4'd0)
                              | (select_rowless ? outcome_word[2][40:37] : 4'd0);
    end
  end

  assign index_write = train_write | (match_valid & match_sweep);

  // Occupancy events
  assign increment_valid  = train_alloc;
  assign increment_tenant = match_tenant;
  assign decrement_valid  = (train_alloc & match_way_evict) | (match_valid & match_sweep);
  assign decrement_tenant = match_sweep ? match_tenant : match_way_evict_tenant;
  assign decrement_count  = match_sweep ? 3'(match_kill[0]) + 3'(match_kill[1]) + 3'(match_kill[2]) + 3'(match_kill[3])
                                        : 3'd1;
  assign alloc_drop       = match_valid & match_train & ~match_hit & ~match_way_ok;
  assign last_step_write  = match_valid & match_sweep & (match_set == LAST_SET);

  // History write and candidate registers
  always_ff @(posedge clk) begin
    if (reset) begin
      row_write_valid  <= 1'b0;
      row_write_number <= 1'b0;
      row_write_set    <= '0;
      row_write_old    <= '0;
      row_write_update <= 1'b0;
      row_write_keep1  <= 1'b0;
      row_write_keep2  <= 1'b0;
      row_write_found  <= 1'b0;
      row_write_next   <= '0;
      row_write_tenant <= '0;
      row_write_owner  <= '0;
      candidate_valid  <= '0;
      candidate_addr   <= '0;
      candidate_tenant <= '0;
    end else begin
      row_write_valid  <= train_update | train_take;
      row_write_number <= train_update ? match_row_number : match_row_pick;
      row_write_set    <= match_set;
      row_write_old    <= match_row_number ? history_rdata[1] : history_rdata[0];
      row_write_update <= train_update;
      row_write_keep1  <= match_row_number ? next_match[1][0] : next_match[0][0];
      row_write_keep2  <= match_row_number ? (next_match[1][0] | next_match[1][1]) : (next_match[0][0] | next_match[0][1]);
      row_write_found  <= match_row_number ? found_row[1] : found_row[0];
      row_write_next   <= match_next;
      row_write_tenant <= match_tenant;
      row_write_owner  <= trained_way;
      candidate_valid  <= replay;
      candidate_addr   <= {row.successor2, row.successor1, row.successor0};
      candidate_tenant <= match_tenant;
    end
  end

  // Row written back: the successor moves or is inserted at the front
  // The row, the compare results and the pair are registered as read, and
  // the row is rebuilt behind the register, so the successor shift stays off
  // the path from the history SRAM.
  always_comb begin
    if (row_write_update) begin
      row_write_data            = row_write_old;
      row_write_data.successor1 = row_write_keep1 ? row_write_old.successor1 : row_write_old.successor0;
      row_write_data.successor2 = row_write_keep2 ? row_write_old.successor2 : row_write_old.successor1;
      if (!row_write_found && (row_write_old.count != 2'd3)) begin
        row_write_data.count = row_write_old.count + 2'd1;
      end
    end else begin
      row_write_data        = '0;
      row_write_data.tenant = row_write_tenant;
      row_write_data.owner  = row_write_owner;
      row_write_data.count  = 2'd1;
    end
    row_write_data.successor0 = row_write_next;
  end

endmodule
