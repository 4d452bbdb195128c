// --------------------------------------------------------------
// bank_owner_proof.sv   A row read by a bank always belongs to its way
// --------------------------------------------------------------
// Whenever the match stage has read a history row through a valid
// way's pointer, the row carries that way and its tenant, so the
// owner check in the update stage never fails. The index and history
// SRAMs keep one set, chosen freely, which covers every set.
// With ROWLESS set, a hit on way 0 through a pointer that lost row 1
// reads no row, and row 1 then carries another way or tenant.

module bank_owner_proof
  import crag_pkg::*;
#(
  // Claim on the row not read, for the case that must fail
  parameter logic OTHER_ROW = 1'b0,

  // Claims for a hit on a way that lost the row it names, and that row
  parameter logic ROWLESS     = 1'b0,
  parameter logic ROWLESS_ROW = 1'b1
) (
  input logic                   rst_n,
  input logic                   lookup_valid,
  input logic [ADDR_W-1:0]      lookup_addr,
  input logic [TENANT_W-1:0]    lookup_tenant,
  input logic                   train_valid,
  input logic [ADDR_W-1:0]      train_prev,
  input logic [ADDR_W-1:0]      train_next,
  input logic [TENANT_W-1:0]    train_tenant,
  input logic                   cfg_valid,
  input logic [1:0]             cfg_op,
  input logic [TENANT_W-1:0]    cfg_tenant,
  input logic [4:0]             cfg_addr,
  input logic [OCC_W-1:0]       cfg_wdata,
  input logic [TENANTS-1:0]     throttle,
  input logic                   cand_credit
);

  logic                   clk;
  logic                   cfg_done;
  logic [COUNT_W-1:0]     cfg_rdata;
  logic                   cand_valid;
  logic [ADDR_W-1:0]      cand_addr;
  logic [TENANT_W-1:0]    cand_tenant;
  logic [BANK_CHAINS-1:0] scan_out;

  crag_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_addr   (lookup_addr),
    .lookup_tenant (lookup_tenant),
    .train_valid   (train_valid),
    .train_prev    (train_prev),
    .train_next    (train_next),
    .train_tenant  (train_tenant),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .throttle      (throttle),
    .cand_valid    (cand_valid),
    .cand_addr     (cand_addr),
    .cand_tenant   (cand_tenant),
    .cand_credit   (cand_credit),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------
  logic [1:0] cycles = '0;

  proof_clock u_clock (
    .clk (clk)
  );

  always @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  always @* begin
    if (cycles < 2'd2) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------
  // Watched set
  // ------------------------------------------------------------
  logic [SET_W-1:0]        watch;
  index_word_t [WAYS-1:0]  stored;
  index_word_t [WAYS-1:0]  read_words;
  history_word_t [1:0]     rows;
  history_word_t           row_due;
  logic                    row_pending;

  assign watch         = dut.g_way[0].u_index.u_ram.watch;
  assign stored[0]     = dut.g_way[0].u_index.u_ram.watched;
  assign stored[1]     = dut.g_way[1].u_index.u_ram.watched;
  assign stored[2]     = dut.g_way[2].u_index.u_ram.watched;
  assign stored[3]     = dut.g_way[3].u_index.u_ram.watched;
  assign read_words[0] = dut.g_way[0].u_index.u_ram.rd_out;
  assign read_words[1] = dut.g_way[1].u_index.u_ram.rd_out;
  assign read_words[2] = dut.g_way[2].u_index.u_ram.rd_out;
  assign read_words[3] = dut.g_way[3].u_index.u_ram.rd_out;
  assign rows[0]       = dut.g_row[0].u_history.u_ram.watched;
  assign rows[1]       = dut.g_row[1].u_history.u_ram.watched;

  // A row write waits one edge behind its index write
  assign row_pending = dut.row_write_valid && dut.row_write_set == watch;
  assign row_due     = dut.row_write_data;

  always @* begin
    assume (dut.g_way[1].u_index.u_ram.watch == watch);
    assume (dut.g_way[2].u_index.u_ram.watch == watch);
    assume (dut.g_way[3].u_index.u_ram.watch == watch);
    assume (dut.g_row[0].u_history.u_ram.watch == watch);
    assume (dut.g_row[1].u_history.u_ram.watch == watch);
  end

  function automatic logic owns(input history_word_t row, input index_word_t word, input int way);
    return row.owner == WAY_W'(way) && row.tenant == word.tenant;
  endfunction

  // ------------------------------------------------------------
  // Invariants
  // ------------------------------------------------------------
  // A reset in mid-traffic can write an index word whose row write it
  // then cancels. The reset sweep clears that word before any read, so
  // the watched words are held to the rules once the sweep has passed.
  logic settled;
  logic writer;

  assign settled = !(dut.reset_sweep && dut.reset_sweep_set <= watch);
  assign writer  = dut.match_valid && (dut.match_train || dut.match_sweep);

  always @* begin
    // One operation a stage, and compare results only where they are made
    assert (!(dut.issue_lookup && dut.issue_train) && !(dut.issue_lookup && dut.issue_sweep) && !(dut.issue_train && dut.issue_sweep));
    assert (dut.issue_valid == (dut.issue_lookup || dut.issue_train || dut.issue_sweep));
    assert (!(dut.match_lookup && dut.match_train) && !(dut.match_lookup && dut.match_sweep) && !(dut.match_train && dut.match_sweep));
    assert (dut.match_valid == (dut.match_lookup || dut.match_train || dut.match_sweep));
    assert (!dut.match_hit || dut.match_lookup || dut.match_train);
    assert (!dut.match_row_read || dut.match_hit);
    assert (dut.match_kill == '0 || dut.match_sweep);

    // Pipeline order: nothing moves during the reset sweep, an operation
    // behind a writer is for another set, and a row write waits for no read
    if (dut.reset_sweep) begin
      assert (!dut.issue_valid && !dut.match_valid && !dut.row_write_valid);
    end
    if (writer && dut.issue_valid) begin
      assert (dut.issue_set != dut.match_set);
    end
    if (dut.row_write_valid) begin
      assert (!dut.issue_valid);
      assert (!dut.match_valid || dut.match_set != dut.row_write_set);
    end

    for (int way = 0; way < WAYS; way++) begin
      // Every valid pointer names a row that carries its way
      if (settled && stored[way].valid && stored[way].row_valid) begin
        if (row_pending && dut.row_write_number == stored[way].row) begin
          assert (owns(row_due, stored[way], way));
        end else begin
          assert (owns(rows[stored[way].row], stored[way], way));
        end
      end

      // No two valid pointers name one row, and no line is held twice
      for (int other = way + 1; other < WAYS; other++) begin
        if (settled && stored[way].valid && stored[way].row_valid && stored[other].valid && stored[other].row_valid) begin
          assert (stored[way].row != stored[other].row);
        end
        if (settled && stored[way].valid && stored[other].valid && stored[way].tenant == stored[other].tenant) begin
          assert (stored[way].tag != stored[other].tag);
        end
      end

      // Words read or held for a write are the stored ones
      if (dut.issue_valid && dut.issue_set == watch) begin
        assert (read_words[way] == stored[way]);
      end
      if (writer && dut.match_set == watch) begin
        assert (dut.match_words[way] == stored[way]);
      end
    end

    // A training hit names a stored word of its line, and a miss none
    if (dut.match_valid && dut.match_train && dut.match_set == watch) begin
      if (dut.match_hit) begin
        assert (stored[dut.match_hit_way].valid);
        assert (stored[dut.match_hit_way].tenant == dut.match_tenant);
        assert (stored[dut.match_hit_way].tag == dut.match_tag);
      end else begin
        for (int way = 0; way < WAYS; way++) begin
          assert (!(stored[way].valid && stored[way].tenant == dut.match_tenant && stored[way].tag == dut.match_tag));
        end
      end
    end

    // A row read at the match stage is the stored row, reached through
    // the stored word of the way that hit
    if (dut.match_valid && dut.match_row_read && dut.match_set == watch) begin
      assert (dut.history_rdata[dut.match_row_number] == rows[dut.match_row_number]);
      assert (stored[dut.match_hit_way].valid && stored[dut.match_hit_way].row_valid);
      assert (stored[dut.match_hit_way].row == dut.match_row_number);
      assert (stored[dut.match_hit_way].tenant == dut.match_tenant);
    end

    // The claim: the owner check passes on every row read
    if (dut.match_valid && dut.match_row_read && dut.match_set == watch) begin
      assert (OTHER_ROW ? dut.u_update.owner_match[!dut.match_row_number] : dut.u_update.owner_ok);
    end
  end

  // ------------------------------------------------------------
  // Ways that lost their row
  // ------------------------------------------------------------
  // A way that loses its row to a take keeps the row number, and the
  // row is written with its taker. A new entry names row 0 with the row
  // not valid, and row 0 may still carry an evicted entry of the same
  // way and tenant, so only row 1 is free of such leftovers.
  logic lost_hit;
  logic lost_hit_seen;
  logic row_read_seen;

  assign lost_hit = dut.issue_valid && (dut.issue_lookup || dut.issue_train) && dut.issue_set == watch
                 && dut.u_match.hit[0] && !read_words[0].row_valid && read_words[0].row == ROWLESS_ROW;

  // A reset in that cycle clears the match register instead
  always @(posedge clk) begin
    lost_hit_seen   <= lost_hit && !dut.reset;
    row_read_seen   <= dut.history_read[1] && !dut.reset;
  end

  always @* begin
    if (ROWLESS) begin
      for (int way = 0; way < WAYS; way++) begin
        if (settled && stored[way].valid && !stored[way].row_valid && stored[way].row == ROWLESS_ROW) begin
          if (row_pending && dut.row_write_number == ROWLESS_ROW) begin
            assert (!owns(row_due, stored[way], way));
          end else begin
            assert (!owns(rows[ROWLESS_ROW], stored[way], way));
          end
        end
      end

      // Row 1 counts at the match stage only after a read of it
      assert (!dut.match_row_number || dut.match_row_read);
      if (dut.match_row_read && dut.match_row_number) begin
        assert (row_read_seen);
      end

      // A hit on way 0 that names its lost row enables no history SRAM,
      // and no row write is due
      if (lost_hit) begin
        assert (dut.history_read == 2'b00);
        assert (!dut.row_write_valid);
      end

      // The claim: at the match stage that hit reads no row, and the row
      // that it names fails the owner check
      if (lost_hit_seen) begin
        assert (dut.match_valid && (dut.match_lookup || dut.match_train) && dut.match_hit && dut.match_hit_way == '0
                && !dut.match_row_read && !dut.match_row_number
                && !(rows[ROWLESS_ROW].tenant == dut.match_tenant && rows[ROWLESS_ROW].owner == '0));
      end
    end
  end

endmodule
