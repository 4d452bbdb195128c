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

endmodule
