// --------------------------------------------------------------
// bank_update_proof.sv   Extra row read behind a rowless hit
// --------------------------------------------------------------
// Two copies of the update stage, each with its own history row 1 read
// port, see the same inputs. The second copy also reads row 1 at a hit
// of way 0 that reads no row, so its match register shows a read of row
// 1. The bank owner proof shows that such a hit reads no row in the
// first copy, that no row write is due then, and that the row fails the
// owner check. Given that, both copies give the same outputs, and the
// candidate addresses differ only in slots that are not valid.

module bank_update_proof
  import crag_pkg::*;
#(
  // Claim every candidate address, valid or not, for the case that must
  // fail, since the extra row does reach the candidate register
  parameter logic ALL_SLOTS = 1'b0
) (
  input logic                       reset_in,
  input logic                       match_valid_in,
  input logic                       match_lookup_in,
  input logic                       match_train_in,
  input logic                       match_sweep_in,
  input logic [SET_W-1:0]           match_set_in,
  input logic [TENANT_W-1:0]        match_tenant_in,
  input logic [TAG_W-1:0]           match_tag_in,
  input logic [ADDR_W-1:0]          match_next_in,
  input logic                       match_hit_in,
  input logic [WAY_W-1:0]           match_hit_way_in,
  input logic                       match_confident_in,
  input logic                       match_row_read_in,
  input logic                       match_row_number_in,
  input index_word_t [WAYS-1:0]     match_words_in,
  input logic [WAYS-1:0]            match_kill_in,
  input logic                       match_way_ok_in,
  input logic [WAY_W-1:0]           match_way_pick_in,
  input logic                       match_way_evict_in,
  input logic [TENANT_W-1:0]        match_way_evict_tenant_in,
  input logic                       match_row_ok_in,
  input logic                       match_row_pick_in,
  input logic                       match_row_evict_in,
  input logic [WAY_W-1:0]           match_row_evict_way_in,
  input logic [127:0]               row0_in,
  input logic [127:0]               row1_in,
  input logic                       row1_read_in,
  input logic                       row1_write_in,
  input logic [1:0][127:0]          written_in,
  input logic                       extra_read_in,
  input logic [TENANTS-1:0]         throttle_in,
  input logic                       index_clear_in
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // ------------------------------------------------------------
  // Inputs, held for a whole cycle
  // ------------------------------------------------------------
  // The free inputs change only at the rising edge, as the register
  // outputs of the match stage do.
  logic                       reset;
  logic                       match_valid;
  logic                       match_lookup;
  logic                       match_train;
  logic                       match_sweep;
  logic [SET_W-1:0]           match_set;
  logic [TENANT_W-1:0]        match_tenant;
  logic [TAG_W-1:0]           match_tag;
  logic [ADDR_W-1:0]          match_next;
  logic                       match_hit;
  logic [WAY_W-1:0]           match_hit_way;
  logic                       match_confident;
  logic                       match_row_read;
  logic                       match_row_number;
  index_word_t [WAYS-1:0]     match_words;
  logic [WAYS-1:0]            match_kill;
  logic                       match_way_ok;
  logic [WAY_W-1:0]           match_way_pick;
  logic                       match_way_evict;
  logic [TENANT_W-1:0]        match_way_evict_tenant;
  logic                       match_row_ok;
  logic                       match_row_pick;
  logic                       match_row_evict;
  logic [WAY_W-1:0]           match_row_evict_way;
  logic [127:0]               row0;
  logic [127:0]               row1;
  logic                       row1_read;
  logic                       row1_write;
  logic [1:0][127:0]          written;
  logic                       extra_read;
  logic [TENANTS-1:0]         throttle;
  logic                       index_clear;

  always @(posedge clk) begin
    reset                  <= reset_in;
    match_valid            <= match_valid_in;
    match_lookup           <= match_lookup_in;
    match_train            <= match_train_in;
    match_sweep            <= match_sweep_in;
    match_set              <= match_set_in;
    match_tenant           <= match_tenant_in;
    match_tag              <= match_tag_in;
    match_next             <= match_next_in;
    match_hit              <= match_hit_in;
    match_hit_way          <= match_hit_way_in;
    match_confident        <= match_confident_in;
    match_row_read         <= match_row_read_in;
    match_row_number       <= match_row_number_in;
    match_words            <= match_words_in;
    match_kill             <= match_kill_in;
    match_way_ok           <= match_way_ok_in;
    match_way_pick         <= match_way_pick_in;
    match_way_evict        <= match_way_evict_in;
    match_way_evict_tenant <= match_way_evict_tenant_in;
    match_row_ok           <= match_row_ok_in;
    match_row_pick         <= match_row_pick_in;
    match_row_evict        <= match_row_evict_in;
    match_row_evict_way    <= match_row_evict_way_in;
    row0                   <= row0_in;
    row1                   <= row1_in;
    row1_read              <= row1_read_in;
    row1_write             <= row1_write_in;
    written                <= written_in;
    extra_read             <= extra_read_in;
    throttle               <= throttle_in;
    index_clear            <= index_clear_in;
  end

  // ------------------------------------------------------------
  // History row 1 read ports
  // ------------------------------------------------------------
  // Row 0 and the stored rows are the same in both copies. The second
  // port also reads at an extra read, which comes only while the first
  // is idle, one cycle ahead of the hit's match stage. A write leaves
  // each port's data free, whatever the macro does with it.
  history_word_t [1:0]  first_rows;
  history_word_t [1:0]  second_rows;
  logic                 read_seen;
  logic                 extra_seen;

  // An extra read in a reset cycle changes only the second port, since
  // the reset clears both match registers
  always @(posedge clk) begin
    if (row1_read) begin
      first_rows[1] <= row1;
    end else if (row1_write) begin
      first_rows[1] <= written[0];
    end
    if (row1_read || extra_read) begin
      second_rows[1] <= row1;
    end else if (row1_write) begin
      second_rows[1] <= written[1];
    end
    read_seen  <= row1_read;
    extra_seen <= extra_read && !reset;
  end

  assign first_rows[0]  = row0;
  assign second_rows[0] = row0;

  // ------------------------------------------------------------
  // Context given by the bank owner proof
  // ------------------------------------------------------------
  always @* begin
    assume (!(row1_read && row1_write));
    assume (!extra_read || !(row1_read || row1_write));
    assume (!match_row_number || match_row_read);
    if (match_row_read && match_row_number) begin
      assume (read_seen);
    end
    if (extra_seen) begin
      assume (match_valid && (match_lookup || match_train) && match_hit && match_hit_way == '0
              && !match_row_read && !match_row_number);
      assume (!(second_rows[1].tenant == match_tenant && second_rows[1].owner == '0));
    end
  end

  // ------------------------------------------------------------
  // Two copies of the update stage
  // ------------------------------------------------------------
  logic [1:0]                               row_read;
  logic [1:0]                               row_number;
  history_word_t [1:0][1:0]                 rows_seen;
  logic [1:0]                               index_write;
  index_word_t [1:0][WAYS-1:0]              index_wdata;
  logic [1:0]                               row_write_valid;
  logic [1:0]                               row_write_number;
  logic [1:0][SET_W-1:0]                    row_write_set;
  history_word_t [1:0]                      row_write_data;
  logic [1:0][SUCCESSORS-1:0]               candidate_valid;
  logic [1:0][SUCCESSORS-1:0][ADDR_W-1:0]   candidate_addr;
  logic [1:0][TENANT_W-1:0]                 candidate_tenant;
  logic [1:0]                               increment_valid;
  logic [1:0][TENANT_W-1:0]                 increment_tenant;
  logic [1:0]                               decrement_valid;
  logic [1:0][TENANT_W-1:0]                 decrement_tenant;
  logic [1:0][2:0]                          decrement_count;
  logic [1:0]                               alloc_drop;
  logic [1:0]                               last_step_write;

  assign row_read[0]   = match_row_read;
  assign row_number[0] = match_row_number;
  assign row_read[1]   = match_row_read || extra_seen;
  assign row_number[1] = match_row_number || extra_seen;
  assign rows_seen[0]  = first_rows;
  assign rows_seen[1]  = second_rows;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    crag_bank_update u_update (
      .clk                    (clk),
      .reset                  (reset),
      .match_valid            (match_valid),
      .match_lookup           (match_lookup),
      .match_train            (match_train),
      .match_sweep            (match_sweep),
      .match_set              (match_set),
      .match_tenant           (match_tenant),
      .match_tag              (match_tag),
      .match_next             (match_next),
      .match_hit              (match_hit),
      .match_hit_way          (match_hit_way),
      .match_confident        (match_confident),
      .match_row_read         (row_read[copy]),
      .match_row_number       (row_number[copy]),
      .match_words            (match_words),
      .match_kill             (match_kill),
      .match_way_ok           (match_way_ok),
      .match_way_pick         (match_way_pick),
      .match_way_evict        (match_way_evict),
      .match_way_evict_tenant (match_way_evict_tenant),
      .match_row_ok           (match_row_ok),
      .match_row_pick         (match_row_pick),
      .match_row_evict        (match_row_evict),
      .match_row_evict_way    (match_row_evict_way),
      .history_rdata          (rows_seen[copy]),
      .throttle               (throttle),
      .index_clear            (index_clear),
      .index_write            (index_write[copy]),
      .index_wdata            (index_wdata[copy]),
      .row_write_valid        (row_write_valid[copy]),
      .row_write_number       (row_write_number[copy]),
      .row_write_set          (row_write_set[copy]),
      .row_write_data         (row_write_data[copy]),
      .candidate_valid        (candidate_valid[copy]),
      .candidate_addr         (candidate_addr[copy]),
      .candidate_tenant       (candidate_tenant[copy]),
      .increment_valid        (increment_valid[copy]),
      .increment_tenant       (increment_tenant[copy]),
      .decrement_valid        (decrement_valid[copy]),
      .decrement_tenant       (decrement_tenant[copy]),
      .decrement_count        (decrement_count[copy]),
      .alloc_drop             (alloc_drop[copy]),
      .last_step_write        (last_step_write[copy])
    );
  end

  // ------------------------------------------------------------
  // Claims
  // ------------------------------------------------------------
  always @* begin
    // Outputs to the SRAMs, counters and sweep
    assert (index_write[0] == index_write[1]);
    assert (index_wdata[0] == index_wdata[1]);
    assert (row_write_valid[0] == row_write_valid[1]);
    assert (row_write_number[0] == row_write_number[1]);
    assert (row_write_set[0] == row_write_set[1]);
    assert (row_write_data[0] == row_write_data[1]);
    assert (increment_valid[0] == increment_valid[1]);
    assert (increment_tenant[0] == increment_tenant[1]);
    assert (decrement_valid[0] == decrement_valid[1]);
    assert (decrement_tenant[0] == decrement_tenant[1]);
    assert (decrement_count[0] == decrement_count[1]);
    assert (alloc_drop[0] == alloc_drop[1]);
    assert (last_step_write[0] == last_step_write[1]);

    // Registers: a candidate address counts only when valid, and the row
    // kept for a write only for an update
    assert (g_copy[0].u_update.row_write_update == g_copy[1].u_update.row_write_update);
    if (g_copy[0].u_update.row_write_update) begin
      assert (g_copy[0].u_update.row_write_old == g_copy[1].u_update.row_write_old);
      assert (g_copy[0].u_update.row_write_keep1 == g_copy[1].u_update.row_write_keep1);
      assert (g_copy[0].u_update.row_write_keep2 == g_copy[1].u_update.row_write_keep2);
      assert (g_copy[0].u_update.row_write_found == g_copy[1].u_update.row_write_found);
    end
    assert (g_copy[0].u_update.row_write_next == g_copy[1].u_update.row_write_next);
    assert (g_copy[0].u_update.row_write_tenant == g_copy[1].u_update.row_write_tenant);
    assert (g_copy[0].u_update.row_write_owner == g_copy[1].u_update.row_write_owner);
    assert (candidate_valid[0] == candidate_valid[1]);
    assert (candidate_tenant[0] == candidate_tenant[1]);
    for (int slot = 0; slot < SUCCESSORS; slot++) begin
      if (candidate_valid[0][slot] || ALL_SLOTS) begin
        assert (candidate_addr[0][slot] == candidate_addr[1][slot]);
      end
    end

    // Both read ports hold the same row after a read of the first
    if (read_seen) begin
      assert (first_rows[1] == second_rows[1]);
    end
  end

endmodule
