// --------------------------------------------------------------
// crag_top_arbiter.sv   Round-robin arbiter over the landing buffers
// --------------------------------------------------------------
module crag_top_arbiter
  import crag_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Landing buffer heads
  input  logic [BANKS-1:0]                 request,
  input  logic [BANKS-1:0][ADDR_W-1:0]     request_addr,
  input  logic [BANKS-1:0][TENANT_W-1:0]   request_tenant,
  output logic [BANKS-1:0]                 grant,

  // Issue queue
  input  logic                             room,
  output logic                             push_valid,
  output logic [ADDR_W-1:0]                push_addr,
  output logic [TENANT_W-1:0]              push_tenant
);

  logic [BANKS-1:0] above_last;
  logic [BANKS-1:0] masked_request;
  logic [BANKS-1:0] chosen_request;
  logic [BANKS-1:0] chosen_below;

  // ------------------------------------------------------------
  // Grant, starting above the last winner
  // ------------------------------------------------------------
  assign masked_request = request & above_last;
  assign chosen_request = (|masked_request) ? masked_request : request;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      chosen_below[b] = |(chosen_request & BANKS'((1 << b) - 1));
    end
  end

  assign grant = chosen_request & ~chosen_below & {BANKS{room}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (|grant) begin
      for (int b = 0; b < BANKS; b++) begin
        above_last[b] <= |(grant & BANKS'((1 << b) - 1));
      end
    end
  end

  // ------------------------------------------------------------
  // Candidate to the issue queue
  // ------------------------------------------------------------
  assign push_valid = |grant;

  always_comb begin
    push_addr   = '0;
    push_tenant = '0;
    for (int b = 0; b < BANKS; b++) begin
      push_addr   = push_addr | ({ADDR_W{grant[b]}} & request_addr[b]);
      push_tenant = push_tenant | ({TENANT_W{grant[b]}} & request_tenant[b]);
    end
  end

endmodule
