// --------------------------------------------------------------
// crag_top_dispatch.sv   Dispatch register towards the eight banks
// --------------------------------------------------------------
module crag_top_dispatch
  import crag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Tenant map register
  input  logic                  map_lookup_valid,
  input  logic                  map_train_valid,
  input  logic [TENANT_W-1:0]   map_tenant,
  input  logic [ADDR_W-1:0]     map_addr,
  input  logic [ADDR_W-1:0]     map_prev,
  input  logic [BANK_W-1:0]     map_lookup_bank,

  // Configuration command from the register port
  input  logic                  command_valid,
  input  logic [BANKS-1:0]      command_banks,
  input  logic [1:0]            command_op,
  input  logic [TENANT_W-1:0]   command_tenant,
  input  logic [4:0]            command_addr,
  input  logic [OCC_W-1:0]      command_wdata,

  // Bank requests
  output logic [BANKS-1:0]      lookup_valid,
  output logic [BANKS-1:0]      train_valid,
  output logic [ADDR_W-1:0]     request_addr,
  output logic [TENANT_W-1:0]   request_tenant,
  output logic [ADDR_W-1:0]     train_prev,

  // Bank configuration
  output logic [BANKS-1:0]      cfg_valid,
  output logic [1:0]            cfg_op,
  output logic [TENANT_W-1:0]   cfg_tenant,
  output logic [4:0]            cfg_addr,
  output logic [OCC_W-1:0]      cfg_wdata
);

  logic [BANK_W-1:0] train_bank;

  assign train_bank = bank_hash(map_prev);

  // ------------------------------------------------------------
  // Per-bank valids
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      train_valid  <= '0;
      cfg_valid    <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        lookup_valid[b] <= map_lookup_valid && (map_lookup_bank == BANK_W'(b));
        train_valid[b]  <= map_train_valid && (train_bank == BANK_W'(b));
      end
      cfg_valid <= {BANKS{command_valid}} & command_banks;
    end
  end

  // ------------------------------------------------------------
  // Broadcast payloads
  // ------------------------------------------------------------
  // Payloads load only with their valid and are reset, so the banks
  // never capture an unknown value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_addr   <= '0;
      request_tenant <= '0;
    end else if (map_lookup_valid) begin
      request_addr   <= map_addr;
      request_tenant <= map_tenant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_prev <= '0;
    end else if (map_train_valid) begin
      train_prev <= map_prev;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_op     <= '0;
      cfg_tenant <= '0;
      cfg_addr   <= '0;
      cfg_wdata  <= '0;
    end else if (command_valid) begin
      cfg_op     <= command_op;
      cfg_tenant <= command_tenant;
      cfg_addr   <= command_addr;
      cfg_wdata  <= command_wdata;
    end
  end

endmodule
