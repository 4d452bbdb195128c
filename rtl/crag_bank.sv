// --------------------------------------------------------------
// crag_bank.sv   Bank partition: successor index and history rows
// --------------------------------------------------------------
module crag_bank
  import crag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Lookup requests
  input  logic                   lookup_valid,
  input  logic [ADDR_W-1:0]      lookup_addr,
  input  logic [TENANT_W-1:0]    lookup_tenant,

  // Training pairs
  input  logic                   train_valid,
  input  logic [ADDR_W-1:0]      train_prev,
  input  logic [ADDR_W-1:0]      train_next,
  input  logic [TENANT_W-1:0]    train_tenant,

  // Configuration
  input  logic                   cfg_valid,
  input  logic [1:0]             cfg_op,
  input  logic [TENANT_W-1:0]    cfg_tenant,
  input  logic [4:0]             cfg_addr,
  input  logic [OCC_W-1:0]       cfg_wdata,
  output logic                   cfg_done,
  output logic [COUNT_W-1:0]     cfg_rdata,

  // Throttle vector
  input  logic [TENANTS-1:0]     throttle,

  // Candidates
  output logic                   cand_valid,
  output logic [ADDR_W-1:0]      cand_addr,
  output logic [TENANT_W-1:0]    cand_tenant,
  input  logic                   cand_credit,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------
  logic                        rst_n_q;
  logic                        reset;
  logic                        lookup_valid_q;
  logic [ADDR_W-1:0]           lookup_addr_q;
  logic [TENANT_W-1:0]         lookup_tenant_q;
  logic                        train_valid_q;
  logic [ADDR_W-1:0]           train_prev_q;
  logic [ADDR_W-1:0]           train_next_q;
  logic [TENANT_W-1:0]         train_tenant_q;
  logic                        cfg_valid_q;
  logic [1:0]                  cfg_op_q;
  logic [TENANT_W-1:0]         cfg_tenant_q;
  logic [4:0]                  cfg_addr_q;
  logic [OCC_W-1:0]            cfg_wdata_q;
  logic [TENANTS-1:0]          throttle_q;
  logic                        cand_credit_q;

  // Reset is captured like every input and used from the register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q  <= 1'b0;
      lookup_addr_q   <= '0;
      lookup_tenant_q <= '0;
      train_valid_q   <= 1'b0;
      train_prev_q    <= '0;
      train_next_q    <= '0;
      train_tenant_q  <= '0;
      cfg_valid_q     <= 1'b0;
      cfg_op_q        <= '0;
      cfg_tenant_q    <= '0;
      cfg_addr_q      <= '0;
      cfg_wdata_q     <= '0;
      throttle_q      <= '0;
      cand_credit_q   <= 1'b0;
    end else begin
      lookup_valid_q  <= lookup_valid;
      lookup_addr_q   <= lookup_addr;
      lookup_tenant_q <= lookup_tenant;
      train_valid_q   <= train_valid;
      train_prev_q    <= train_prev;
      train_next_q    <= train_next;
      train_tenant_q  <= train_tenant;
      cfg_valid_q     <= cfg_valid;
      cfg_op_q        <= cfg_op;
      cfg_tenant_q    <= cfg_tenant;
      cfg_addr_q      <= cfg_addr;
      cfg_wdata_q     <= cfg_wdata;
      throttle_q      <= throttle;
      cand_credit_q   <= cand_credit;
    end
  end

  // Configuration commands
  logic                        quota_write;
  logic                        flush_command;
  logic                        counter_read;

  assign quota_write   = cfg_valid_q & (cfg_op_q == CFG_QUOTA);
  assign flush_command = cfg_valid_q & (cfg_op_q == CFG_FLUSH);
  assign counter_read  = cfg_valid_q & (cfg_op_q == CFG_READ);

  // ------------------------------------------------------------
  // Request queues
  // ------------------------------------------------------------
  logic                        lookup_offer_valid;
  logic [TENANT_W-1:0]         lookup_offer_tenant;
  logic [ADDR_W-1:0]           lookup_offer_addr;
  logic                        lookup_taken;
  logic                        lookup_drop;
  logic                        train_offer_valid;
  logic [TENANT_W-1:0]         train_offer_tenant;
  logic [2*ADDR_W-1:0]         train_offer_pair;
  logic                        train_taken;
  logic                        train_drop;

  crag_bank_queue #(
    .DEPTH     (LOOKUP_DEPTH),
    .PAYLOAD_W (ADDR_W)
  ) u_lookup_queue (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .in_valid       (lookup_valid_q),
    .in_tenant      (lookup_tenant_q),
    .in_payload     (lookup_addr_q),
    .discard_valid  (flush_command),
    .discard_tenant (cfg_tenant_q),
    .offer_valid    (lookup_offer_valid),
    .offer_tenant   (lookup_offer_tenant),
    .offer_payload  (lookup_offer_addr),
    .offer_taken    (lookup_taken),
    .drop           (lookup_drop)
  );

  crag_bank_queue #(
    .DEPTH     (TRAIN_DEPTH),
    .PAYLOAD_W (2 * ADDR_W)
  ) u_train_queue (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .in_valid       (train_valid_q),
    .in_tenant      (train_tenant_q),
    .in_payload     ({train_next_q, train_prev_q}),
    .discard_valid  (flush_command),
    .discard_tenant (cfg_tenant_q),
    .offer_valid    (train_offer_valid),
    .offer_tenant   (train_offer_tenant),
    .offer_payload  (train_offer_pair),
    .offer_taken    (train_taken),
    .drop           (train_drop)
  );

  // ------------------------------------------------------------
  // Sweep sequencer and issue stage
  // ------------------------------------------------------------
  logic                        reset_sweep;
  logic [SET_W-1:0]            reset_sweep_set;
  logic                        step_valid;
  logic [SET_W-1:0]            step_set;
  logic [TENANT_W-1:0]         flush_tenant;
  logic                        step_taken;
  logic                        last_step_write;
  logic                        squash_valid;
  logic [TENANT_W-1:0]         squash_tenant;
  logic                        purge_valid;
  logic [TENANT_W-1:0]         purge_tenant;

  crag_bank_sweep u_sweep (
    .clk                  (clk),
    .reset                (reset),
    .flush_command        (flush_command),
    .flush_command_tenant (cfg_tenant_q),
    .reset_sweep          (reset_sweep),
    .reset_sweep_set      (reset_sweep_set),
    .step_valid           (step_valid),
    .step_set             (step_set),
    .flush_tenant         (flush_tenant),
    .step_taken           (step_taken),
    .last_step_write      (last_step_write),
    .squash_valid         (squash_valid),
    .squash_tenant        (squash_tenant),
    .purge_valid          (purge_valid),
    .purge_tenant         (purge_tenant),
    .done                 (cfg_done)
  );

  logic                        match_writes;
  logic                        read_enable;
  logic [SET_W-1:0]            read_set;
  logic                        issue_valid;
  logic                        issue_lookup;
  logic                        issue_train;
  logic                        issue_sweep;
  logic [SET_W-1:0]            issue_set;
  logic [TENANT_W-1:0]         issue_tenant;
  logic [TAG_W-1:0]            issue_tag;
  logic [ADDR_W-1:0]           issue_next;

  crag_bank_issue u_issue (
    .clk           (clk),
    .reset         (reset),
    .lookup_valid  (lookup_offer_valid),
    .lookup_tenant (lookup_offer_tenant),
    .lookup_addr   (lookup_offer_addr),
    .lookup_taken  (lookup_taken),
    .train_valid   (train_offer_valid),
    .train_tenant  (train_offer_tenant),
    .train_prev    (train_offer_pair[ADDR_W-1:0]),
    .train_next    (train_offer_pair[2*ADDR_W-1:ADDR_W]),
    .train_taken   (train_taken),
    .sweep_valid   (step_valid),
    .sweep_set     (step_set),
    .sweep_tenant  (flush_tenant),
    .sweep_taken   (step_taken),
    .reset_sweep   (reset_sweep),
    .match_writes  (match_writes),
    .read_enable   (read_enable),
    .read_set      (read_set),
    .issue_valid   (issue_valid),
    .issue_lookup  (issue_lookup),
    .issue_train   (issue_train),
    .issue_sweep   (issue_sweep),
    .issue_set     (issue_set),
    .issue_tenant  (issue_tenant),
    .issue_tag     (issue_tag),
    .issue_next    (issue_next)
  );

  // ------------------------------------------------------------
  // Index ways
  // ------------------------------------------------------------
  logic [WAYS-1:0][63:0]       index_rdata;
  index_word_t [WAYS-1:0]      index_wdata;
  logic                        index_write;
  logic                        index_enable;
  logic                        index_we;
  logic [SET_W-1:0]            index_addr;
  logic [SET_W-1:0]            match_set;

  // The reset sweep writes zero words, one set per cycle, without reading
  // The update stage clears the write data during the sweep.
  assign index_enable = read_enable | index_write | reset_sweep;
  assign index_we     = index_write | reset_sweep;
  assign index_addr   = reset_sweep ? reset_sweep_set : (index_write ? match_set : read_set);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    crag_sram_index u_index (
      .clk    (clk),
      .enable (index_enable),
      .write  (index_we),
      .addr   (index_addr),
      .wdata  (index_wdata[way]),
      .rdata  (index_rdata[way])
    );
  end

  // ------------------------------------------------------------
  // Compare and row select
  // ------------------------------------------------------------
  logic [TENANTS-1:0]          over_quota_low;
  logic [TENANTS-1:0]          over_quota_high;
  logic                        written_over;
  logic [1:0]                  history_read;
  logic                        match_valid;
  logic                        match_lookup;
  logic                        match_train;
  logic                        match_sweep;
  logic [TENANT_W-1:0]         match_tenant;
  logic [TAG_W-1:0]            match_tag;
  logic [ADDR_W-1:0]           match_next;
  logic                        match_hit;
  logic [WAY_W-1:0]            match_hit_way;
  logic                        match_confident;
  logic                        match_row_read;
  logic                        match_row_number;
  index_word_t [WAYS-1:0]      match_words;
  logic [WAYS-1:0]             match_kill;
  logic                        match_way_ok;
  logic [WAY_W-1:0]            match_way_pick;
  logic                        match_way_evict;
  logic [TENANT_W-1:0]         match_way_evict_tenant;
  logic                        match_row_ok;
  logic                        match_row_pick;
  logic                        match_row_evict;
  logic [WAY_W-1:0]            match_row_evict_way;

  crag_bank_match u_match (
    .clk                    (clk),
    .reset                  (reset),
    .issue_valid            (issue_valid),
    .issue_lookup           (issue_lookup),
    .issue_train            (issue_train),
    .issue_sweep            (issue_sweep),
    .issue_set              (issue_set),
    .issue_tenant           (issue_tenant),
    .issue_tag              (issue_tag),
    .issue_next             (issue_next),
    .index_rdata            (index_rdata),
    .over_quota_low         (over_quota_low),
    .over_quota_high        (over_quota_high),
    .written_over           (written_over),
    .history_read           (history_read),
    .match_valid            (match_valid),
    .match_lookup           (match_lookup),
    .match_train            (match_train),
    .match_sweep            (match_sweep),
    .match_writes           (match_writes),
    .match_set              (match_set),
    .match_tenant           (match_tenant),
    .match_tag              (match_tag),
    .match_next             (match_next),
    .match_hit              (match_hit),
    .match_hit_way          (match_hit_way),
    .match_confident        (match_confident),
    .match_row_read         (match_row_read),
    .match_row_number       (match_row_number),
    .match_words            (match_words),
    .match_kill             (match_kill),
    .match_way_ok           (match_way_ok),
    .match_way_pick         (match_way_pick),
    .match_way_evict        (match_way_evict),
    .match_way_evict_tenant (match_way_evict_tenant),
    .match_row_ok           (match_row_ok),
    .match_row_pick         (match_row_pick),
    .match_row_evict        (match_row_evict),
    .match_row_evict_way    (match_row_evict_way)
  );

  // ------------------------------------------------------------
  // History rows
  // ------------------------------------------------------------
  logic [1:0][127:0]           history_rdata;
  logic                        row_write_valid;
  logic                        row_write_number;
  logic [SET_W-1:0]            row_write_set;
  history_word_t               row_write_data;

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic        row_write;
    logic        row_enable;
    logic [7:0]  row_addr;

    // Reads use the issue register's set, so only the enable waits for the compare
    assign row_write  = row_write_valid & (row_write_number == row[0]);
    assign row_enable = history_read[row] | row_write;
    assign row_addr   = row_write ? row_write_set : issue_set;

    crag_sram_history u_history (
      .clk    (clk),
      .enable (row_enable),
      .write  (row_write),
      .addr   (row_addr),
      .wdata  (row_write_data),
      .rdata  (history_rdata[row])
    );
  end

  // ------------------------------------------------------------
  // Candidates and training update
  // ------------------------------------------------------------
  logic [SUCCESSORS-1:0]              candidate_valid;
  logic [SUCCESSORS-1:0][ADDR_W-1:0]  candidate_addr;
  logic [TENANT_W-1:0]                candidate_tenant;
  logic                               increment_valid;
  logic [TENANT_W-1:0]                increment_tenant;
  logic                               decrement_valid;
  logic [TENANT_W-1:0]                decrement_tenant;
  logic [2:0]                         decrement_count;
  logic                               alloc_drop;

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
    .match_row_read         (match_row_read),
    .match_row_number       (match_row_number),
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
    .history_rdata          (history_rdata),
    .throttle               (throttle_q),
    .index_clear            (reset_sweep),
    .index_write            (index_write),
    .index_wdata            (index_wdata),
    .row_write_valid        (row_write_valid),
    .row_write_number       (row_write_number),
    .row_write_set          (row_write_set),
    .row_write_data         (row_write_data),
    .candidate_valid        (candidate_valid),
    .candidate_addr         (candidate_addr),
    .candidate_tenant       (candidate_tenant),
    .increment_valid        (increment_valid),
    .increment_tenant       (increment_tenant),
    .decrement_valid        (decrement_valid),
    .decrement_tenant       (decrement_tenant),
    .decrement_count        (decrement_count),
    .alloc_drop             (alloc_drop),
    .last_step_write        (last_step_write)
  );

  // ------------------------------------------------------------
  // Filter and output queue
  // ------------------------------------------------------------
  logic [3:0]                         queue_used;
  logic                               pass_any;
  logic [SUCCESSORS-1:0]              pass_valid;
  logic [SUCCESSORS-1:0][ADDR_W-1:0]  pass_addr;
  logic [TENANT_W-1:0]                pass_tenant;
  logic [1:0]                         queue_drops;
  logic [1:0]                         filter_drops;

  crag_bank_filter u_filter (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_addr   (candidate_addr),
    .candidate_tenant (candidate_tenant),
    .discard_valid    (purge_valid),
    .discard_tenant   (purge_tenant),
    .squash_valid     (squash_valid),
    .squash_tenant    (squash_tenant),
    .queue_used       (queue_used),
    .pass_any         (pass_any),
    .pass_valid       (pass_valid),
    .pass_addr        (pass_addr),
    .pass_tenant      (pass_tenant),
    .queue_drops      (queue_drops),
    .filter_drops     (filter_drops)
  );

  crag_bank_outq u_outq (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .pass_any       (pass_any),
    .pass_valid     (pass_valid),
    .pass_addr      (pass_addr),
    .pass_tenant    (pass_tenant),
    .discard_valid  (purge_valid),
    .discard_tenant (purge_tenant),
    .squash_valid   (squash_valid),
    .squash_tenant  (squash_tenant),
    .queue_used     (queue_used),
    .credit_return  (cand_credit_q),
    .cand_valid     (cand_valid),
    .cand_addr      (cand_addr),
    .cand_tenant    (cand_tenant)
  );

  // ------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------
  crag_bank_counters u_counters (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .quota_write      (quota_write),
    .quota_tenant     (cfg_tenant_q),
    .quota_value      (cfg_wdata_q),
    .read             (counter_read),
    .read_select      (cfg_addr_q),
    .read_data        (cfg_rdata),
    .increment_valid  (increment_valid),
    .increment_tenant (increment_tenant),
    .decrement_valid  (decrement_valid),
    .decrement_tenant (decrement_tenant),
    .decrement_count  (decrement_count),
    .over_quota_low   (over_quota_low),
    .over_quota_high  (over_quota_high),
    .written_over     (written_over),
    .lookup_drop      (lookup_drop),
    .train_drop       (train_drop),
    .alloc_drop       (alloc_drop),
    .queue_drops      (queue_drops),
    .filter_drops     (filter_drops)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
