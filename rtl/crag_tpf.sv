// --------------------------------------------------------------
// crag_tpf.sv   Tenant-partitioned temporal prefetcher, top level
// --------------------------------------------------------------
module crag_tpf
  import crag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Miss observation
  input  logic                  miss_valid,
  input  logic [ADDR_W-1:0]     miss_addr,
  input  logic [CTX_W-1:0]      miss_ctx,

  // Prefetch request
  output logic                  pf_valid,
  input  logic                  pf_ready,
  output logic [ADDR_W-1:0]     pf_addr,
  output logic [TENANT_W-1:0]   pf_tenant,

  // Usefulness feedback
  input  logic                  fb_valid,
  input  logic [TENANT_W-1:0]   fb_tenant,
  input  logic                  fb_useful,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  // ------------------------------------------------------------
  // Internal signals
  // ------------------------------------------------------------
  logic                            rst_sync_n;
  logic                            bank_rst_n;
  logic                            output_enable;

  logic                            flush_active;
  logic [TENANT_W-1:0]             flush_tenant;
  logic [TENANTS-1:0]              flush_select;
  logic [TENANTS-1:0]              match_block;
  logic                            flush_finish;
  logic                            slot_load_valid;
  logic [CTX_W-1:0]                slot_load_context;

  logic [TENANTS-1:0]              slot_valid;
  logic [TENANTS-1:0][CTX_W-1:0]   slot_context;
  logic [COUNT_W-1:0]              unmatched_count;

  logic                            map_lookup_valid;
  logic                            map_train_valid;
  logic [TENANT_W-1:0]             map_tenant;
  logic [ADDR_W-1:0]               map_addr;
  logic [ADDR_W-1:0]               map_prev;
  logic [BANK_W-1:0]               map_lookup_bank;

  logic                            command_valid;
  logic [BANKS-1:0]                command_banks;
  logic [1:0]                      command_op;
  logic [TENANT_W-1:0]             command_tenant;
  logic [4:0]                      command_addr;
  logic [OCC_W-1:0]                command_wdata;

  logic [BANKS-1:0]                lookup_valid;
  logic [BANKS-1:0]                train_valid;
  logic [ADDR_W-1:0]               request_addr;
  logic [TENANT_W-1:0]             request_tenant;
  logic [ADDR_W-1:0]               train_prev;
  logic [BANKS-1:0]                cfg_valid;
  logic [1:0]                      cfg_op;
  logic [TENANT_W-1:0]             cfg_tenant;
  logic [4:0]                      cfg_addr;
  logic [OCC_W-1:0]                cfg_wdata;
  logic [BANKS-1:0]                cfg_done;
  logic [BANKS-1:0][COUNT_W-1:0]   cfg_rdata;
  logic [TENANTS-1:0]              throttle;

  logic [BANKS-1:0]                cand_valid;
  logic [BANKS-1:0][ADDR_W-1:0]    cand_addr;
  logic [BANKS-1:0][TENANT_W-1:0]  cand_tenant;
  logic [BANKS-1:0]                cand_credit;

  logic [BANKS-1:0]                head_request;
  logic [BANKS-1:0][ADDR_W-1:0]    head_addr;
  logic [BANKS-1:0][TENANT_W-1:0]  head_tenant;
  logic [BANKS-1:0]                grant;
  logic                            room;
  logic                            push_valid;
  logic [ADDR_W-1:0]               push_addr;
  logic [TENANT_W-1:0]             push_tenant;

  logic                            pf_valid_q;
  logic [ADDR_W-1:0]               pf_addr_q;
  logic [TENANT_W-1:0]             pf_tenant_q;
  logic                            reg_ack_q;
  logic [31:0]                     reg_rdata_q;

  logic [4:0]                      threshold;
  logic [15:0]                     epoch_length;
  logic [TENANTS-1:0][COUNT_W-1:0] issued_count;
  logic [TENANTS-1:0][COUNT_W-1:0] useful_count;

  // ------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------
  crag_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // A second synchronizer gates the outputs alone, so that the wide
  // reset tree stays off the output paths. The two may release one cycle
  // apart, which is harmless because the gated registers are still clear.
  crag_reset_sync u_output_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (output_enable)
  );

  // One pipeline register towards the banks, which capture it again
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_sync_n;
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------
  // The synchronized reset asserts without a clock, so the outputs are
  // low from the moment rst_n falls.
  assign pf_valid  = pf_valid_q & output_enable;
  assign pf_addr   = pf_addr_q & {ADDR_W{output_enable}};
  assign pf_tenant = pf_tenant_q & {TENANT_W{output_enable}};
  assign reg_ack   = reg_ack_q & output_enable;
  assign reg_rdata = reg_rdata_q & {32{output_enable}};

  // The top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ------------------------------------------------------------
  // Tenant map
  // ------------------------------------------------------------
  crag_top_map u_map (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_ctx          (miss_ctx),
    .match_block       (match_block),
    .slot_load         (flush_finish),
    .slot_load_index   (flush_tenant),
    .slot_load_valid   (slot_load_valid),
    .slot_load_context (slot_load_context),
    .slot_valid        (slot_valid),
    .slot_context      (slot_context),
    .unmatched_count   (unmatched_count),
    .map_lookup_valid  (map_lookup_valid),
    .map_train_valid   (map_train_valid),
    .map_tenant        (map_tenant),
    .map_addr          (map_addr),
    .map_prev          (map_prev),
    .map_lookup_bank   (map_lookup_bank)
  );

  // ------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------
  crag_top_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .map_lookup_valid (map_lookup_valid),
    .map_train_valid  (map_train_valid),
    .map_tenant       (map_tenant),
    .map_addr         (map_addr),
    .map_prev         (map_prev),
    .map_lookup_bank  (map_lookup_bank),
    .command_valid    (command_valid),
    .command_banks    (command_banks),
    .command_op       (command_op),
    .command_tenant   (command_tenant),
    .command_addr     (command_addr),
    .command_wdata    (command_wdata),
    .lookup_valid     (lookup_valid),
    .train_valid      (train_valid),
    .request_addr     (request_addr),
    .request_tenant   (request_tenant),
    .train_prev       (train_prev),
    .cfg_valid        (cfg_valid),
    .cfg_op           (cfg_op),
    .cfg_tenant       (cfg_tenant),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata)
  );

  // ------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------
  // A lookup and a training pair of one miss carry the same address and
  // tenant, so one register drives both.
  crag_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid[0]),
    .lookup_addr   (request_addr),
    .lookup_tenant (request_tenant),
    .train_valid   (train_valid[0]),
    .train_prev    (train_prev),
    .train_next    (request_addr),
    .train_tenant  (request_tenant),
    .cfg_valid     (cfg_valid[0]),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .throttle      (throttle),
    .cand_valid    (cand_valid[0]),
    .cand_addr     (cand_addr[0]),
    .cand_tenant   (cand_tenant[0]),
    .cand_credit   (cand_credit[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS])
  );

  crag_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid[1]),
    .lookup_addr   (request_addr),
    .lookup_tenant (request_tenant),
    .train_valid   (train_valid[1]),
    .train_prev    (train_prev),
    .train_next    (request_addr),
    .train_tenant  (request_tenant),
    .cfg_valid     (cfg_valid[1]),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .throttle      (throttle),
    .cand_valid    (cand_valid[1]),
    .cand_addr     (cand_addr[1]),
    .cand_tenant   (cand_tenant[1]),
    .cand_credit   (cand_credit[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS])
  );

  crag_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid[2]),
    .lookup_addr   (request_addr),
    .lookup_tenant (request_tenant),
    .train_valid   (train_valid[2]),
    .train_prev    (train_prev),
    .train_next    (request_addr),
    .train_tenant  (request_tenant),
    .cfg_valid     (cfg_valid[2]),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .throttle      (throttle),
    .cand_valid    (cand_valid[2]),
    .cand_addr     (cand_addr[2]),
    .cand_tenant   (cand_tenant[2]),
    .cand_credit   (cand_credit[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS])
  );

  crag_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid[3]),
    .lookup_addr   (request_addr),
    .lookup_tenant (request_tenant),
    .train_valid   (train_valid[3]),
    .train_prev    (train_prev),
    .train_next    (request_addr),
    .train_tenant  (request_tenant),
    .cfg_valid     (cfg_valid[3]),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .throttle      (throttle),
    .cand_valid    (cand_valid[3]),
    .cand_addr     (cand_addr[3]),
    .cand_tenant   (cand_tenant[3]),
    .cand_credit   (cand_credit[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS])
  );

  crag_bank u_bank4 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid[4]),
    .lookup_addr   (request_addr),
    .lookup_tenant (request_tenant),
    .train_valid   (train_valid[4]),
    .train_prev    (train_prev),
    .train_next    (request_addr),
    .train_tenant  (request_tenant),
    .cfg_valid     (cfg_valid[4]),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .throttle      (throttle),
    .cand_valid    (cand_valid[4]),
    .cand_addr     (cand_addr[4]),
    .cand_tenant   (cand_tenant[4]),
    .cand_credit   (cand_credit[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 4*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 4*BANK_CHAINS +: BANK_CHAINS])
  );

  crag_bank u_bank5 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid[5]),
    .lookup_addr   (request_addr),
    .lookup_tenant (request_tenant),
    .train_valid   (train_valid[5]),
    .train_prev    (train_prev),
    .train_next    (request_addr),
    .train_tenant  (request_tenant),
    .cfg_valid     (cfg_valid[5]),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .throttle      (throttle),
    .cand_valid    (cand_valid[5]),
    .cand_addr     (cand_addr[5]),
    .cand_tenant   (cand_tenant[5]),
    .cand_credit   (cand_credit[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 5*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 5*BANK_CHAINS +: BANK_CHAINS])
  );

  crag_bank u_bank6 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid[6]),
    .lookup_addr   (request_addr),
    .lookup_tenant (request_tenant),
    .train_valid   (train_valid[6]),
    .train_prev    (train_prev),
    .train_next    (request_addr),
    .train_tenant  (request_tenant),
    .cfg_valid     (cfg_valid[6]),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[6]),
    .cfg_rdata     (cfg_rdata[6]),
    .throttle      (throttle),
    .cand_valid    (cand_valid[6]),
    .cand_addr     (cand_addr[6]),
    .cand_tenant   (cand_tenant[6]),
    .cand_credit   (cand_credit[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 6*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 6*BANK_CHAINS +: BANK_CHAINS])
  );

  crag_bank u_bank7 (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid[7]),
    .lookup_addr   (request_addr),
    .lookup_tenant (request_tenant),
    .train_valid   (train_valid[7]),
    .train_prev    (train_prev),
    .train_next    (request_addr),
    .train_tenant  (request_tenant),
    .cfg_valid     (cfg_valid[7]),
    .cfg_op        (cfg_op),
    .cfg_tenant    (cfg_tenant),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[7]),
    .cfg_rdata     (cfg_rdata[7]),
    .throttle      (throttle),
    .cand_valid    (cand_valid[7]),
    .cand_addr     (cand_addr[7]),
    .cand_tenant   (cand_tenant[7]),
    .cand_credit   (cand_credit[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 7*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 7*BANK_CHAINS +: BANK_CHAINS])
  );

  // ------------------------------------------------------------
  // Landing buffers
  // ------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_landing
    crag_top_landing u_landing (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .cand_valid   (cand_valid[b]),
      .cand_addr    (cand_addr[b]),
      .cand_tenant  (cand_tenant[b]),
      .cand_credit  (cand_credit[b]),
      .flush_active (flush_active),
      .flush_tenant (flush_tenant),
      .grant        (grant[b]),
      .head_request (head_request[b]),
      .head_addr    (head_addr[b]),
      .head_tenant  (head_tenant[b])
    );
  end

  // ------------------------------------------------------------
  // Arbiter and issue queue
  // ------------------------------------------------------------
  crag_top_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .request        (head_request),
    .request_addr   (head_addr),
    .request_tenant (head_tenant),
    .grant          (grant),
    .room           (room),
    .push_valid     (push_valid),
    .push_addr      (push_addr),
    .push_tenant    (push_tenant)
  );

  crag_top_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_addr    (push_addr),
    .push_tenant  (push_tenant),
    .room         (room),
    .flush_active (flush_active),
    .flush_tenant (flush_tenant),
    .pf_ready     (pf_ready),
    .pf_valid_q   (pf_valid_q),
    .pf_addr_q    (pf_addr_q),
    .pf_tenant_q  (pf_tenant_q)
  );

  // ------------------------------------------------------------
  // Accuracy and throttle
  // ------------------------------------------------------------
  crag_top_accuracy u_accuracy (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .pf_fire      (pf_valid_q & pf_ready),
    .pf_tenant    (pf_tenant_q),
    .fb_valid     (fb_valid),
    .fb_tenant    (fb_tenant),
    .fb_useful    (fb_useful),
    .flush_select (flush_select),
    .clear_valid  (flush_finish),
    .threshold    (threshold),
    .epoch_length (epoch_length),
    .issued_count (issued_count),
    .useful_count (useful_count),
    .throttle     (throttle)
  );

  // ------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------
  crag_top_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack_q         (reg_ack_q),
    .reg_rdata_q       (reg_rdata_q),
    .command_valid     (command_valid),
    .command_banks     (command_banks),
    .command_op        (command_op),
    .command_tenant    (command_tenant),
    .command_addr      (command_addr),
    .command_wdata     (command_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .flush_active      (flush_active),
    .flush_tenant      (flush_tenant),
    .flush_select      (flush_select),
    .match_block       (match_block),
    .flush_finish      (flush_finish),
    .slot_load_valid   (slot_load_valid),
    .slot_load_context (slot_load_context),
    .pf_valid_q        (pf_valid_q),
    .pf_tenant_q       (pf_tenant_q),
    .slot_valid        (slot_valid),
    .slot_context      (slot_context),
    .unmatched_count   (unmatched_count),
    .throttle          (throttle),
    .issued_count      (issued_count),
    .useful_count      (useful_count),
    .threshold         (threshold),
    .epoch_length      (epoch_length)
  );

endmodule
