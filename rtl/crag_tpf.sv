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

endmodule
