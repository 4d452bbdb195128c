// --------------------------------------------------------------
// crag_bank_queue.sv   Bank request queue with bypass and discard
// --------------------------------------------------------------
module crag_bank_queue
  import crag_pkg::*;
#(
  parameter int DEPTH     = LOOKUP_DEPTH,
  parameter int PAYLOAD_W = ADDR_W
)
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  // Request from the input register
  input  logic                  in_valid,
  input  logic [TENANT_W-1:0]   in_tenant,
  input  logic [PAYLOAD_W-1:0]  in_payload,

  // Flush command
  input  logic                  discard_valid,
  input  logic [TENANT_W-1:0]   discard_tenant,

  // Offer to the issue stage
  output logic                  offer_valid,
  output logic [TENANT_W-1:0]   offer_tenant,
  output logic [PAYLOAD_W-1:0]  offer_payload,
  input  logic                  offer_taken,

  output logic                  drop
);

  localparam int PTR_W  = $clog2(DEPTH);
  localparam int USED_W = $clog2(DEPTH + 1);

  localparam logic [PTR_W-1:0]  LAST_SLOT = PTR_W'(DEPTH - 1);
  localparam logic [USED_W-1:0] FULL      = USED_W'(DEPTH);

  logic [DEPTH-1:0]          entry_valid;
  logic [TENANT_W-1:0]       entry_tenant  [DEPTH];
  logic [PAYLOAD_W-1:0]      entry_payload [DEPTH];
  logic [PTR_W-1:0]          head;
  logic [PTR_W-1:0]          tail;
  logic [USED_W-1:0]         used;

  logic                      empty;
  logic                      in_keep;
  logic                      head_keep;
  logic                      pop;
  logic                      push;
  logic                      write;
  logic [PTR_W-1:0]          head_next;
  logic [PTR_W-1:0]          tail_next;
  logic                      gate_enable;
  logic                      gated_clk;

  // Offer: queue head, or the input register when the queue is empty
  assign empty     = (used == '0);
  assign in_keep   = in_valid & ~(discard_valid & (in_tenant == discard_tenant));
  assign head_keep = entry_valid[head] & ~(discard_valid & (entry_tenant[head] == discard_tenant));

  // A request of a tenant under a new flush may still issue in the command's cycle;
  // its candidates and entries are removed later, which keeps the compare off the issue path.
  assign offer_valid   = empty ? in_valid : entry_valid[head];
  assign offer_tenant  = empty ? in_tenant : entry_tenant[head];
  assign offer_payload = empty ? in_payload : entry_payload[head];

  // Pop a taken head, and a discarded one without issue
  assign pop   = ~empty & (offer_taken | ~head_keep);
  assign push  = in_keep & ~(empty & offer_taken);
  assign write = push & ((used != FULL) | pop);
  assign drop  = push & ~write;

  assign head_next = (head == LAST_SLOT) ? '0 : head + PTR_W'(1);
  assign tail_next = (tail == LAST_SLOT) ? '0 : tail + PTR_W'(1);

  // Storage clock gate
  assign gate_enable = reset | write | pop | discard_valid;

  crag_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Pointers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (write) begin
        tail <= tail_next;
      end
      used <= used + USED_W'(write) - USED_W'(pop);
    end
  end

  // Entries
  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (reset) begin
        entry_valid[slot]   <= 1'b0;
        entry_tenant[slot]  <= '0;
        entry_payload[slot] <= '0;
      end else if (write && (tail == PTR_W'(slot))) begin
        entry_valid[slot]   <= 1'b1;
        entry_tenant[slot]  <= in_tenant;
        entry_payload[slot] <= in_payload;
      end else if (discard_valid && (entry_tenant[slot] == discard_tenant)) begin
        entry_valid[slot]   <= 1'b0;
      end
    end
  end

endmodule
