// --------------------------------------------------------------
// crag_bank_issue.sv   Issue stage, slot reservation and interlock
// --------------------------------------------------------------
module crag_bank_issue
  import crag_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Lookup offer
  input  logic                 lookup_valid,
  input  logic [TENANT_W-1:0]  lookup_tenant,
  input  logic [ADDR_W-1:0]    lookup_addr,
  output logic                 lookup_taken,

  // Training offer
  input  logic                 train_valid,
  input  logic [TENANT_W-1:0]  train_tenant,
  input  logic [ADDR_W-1:0]    train_prev,
  input  logic [ADDR_W-1:0]    train_next,
  output logic                 train_taken,

  // Sweep step offer
  input  logic                 sweep_valid,
  input  logic [SET_W-1:0]     sweep_set,
  input  logic [TENANT_W-1:0]  sweep_tenant,
  output logic                 sweep_taken,
  input  logic                 reset_sweep,

  // Operation at the match stage, issued two cycles earlier
  input  logic                 match_writes,

  // Index read at this edge
  output logic                 read_enable,
  output logic [SET_W-1:0]     read_set,

  // Issued operation
  output logic                 issue_valid,
  output logic                 issue_lookup,
  output logic                 issue_train,
  output logic                 issue_sweep,
  output logic [SET_W-1:0]     issue_set,
  output logic [TENANT_W-1:0]  issue_tenant,
  output logic [TAG_W-1:0]     issue_tag,
  output logic [ADDR_W-1:0]    issue_next
);

  logic                 port_free;
  logic                 writer_ahead;
  logic [SET_W-1:0]     lookup_set;
  logic [SET_W-1:0]     train_set;
  logic                 lookup_ready;
  logic                 train_ready;
  logic                 sweep_ready;
  logic                 other_ready;
  logic                 sweep_yield;
  logic                 pick_sweep;
  logic                 pick_lookup;
  logic                 pick_train;
  logic [TENANT_W-1:0]  pick_tenant;
  logic [TAG_W-1:0]     pick_tag;

  assign lookup_set = set_index(lookup_addr);
  assign train_set  = set_index(train_prev);

  // Slot reservation and same-set interlock
  // A writer issued two cycles ago owns the index port now, and its history write
  // falls on this operation's history read, so one check covers both SRAMs.
  assign port_free    = ~match_writes & ~reset_sweep;
  assign writer_ahead = issue_valid & (issue_train | issue_sweep);

  assign lookup_ready = lookup_valid & port_free & ~(writer_ahead & (lookup_set == issue_set));
  assign train_ready  = train_valid & port_free & ~(writer_ahead & (train_set == issue_set));
  assign sweep_ready  = sweep_valid & port_free & ~(writer_ahead & (sweep_set == issue_set));
  assign other_ready  = lookup_ready | train_ready;

  // Priority: sweep step, lookup, training pair
  // After a sweep step one other request goes first, which bounds the flush at full load.
  // A training pair passes a held lookup only when their sets differ.
  assign pick_sweep  = sweep_ready & ~(sweep_yield & other_ready);
  assign pick_lookup = lookup_ready & ~pick_sweep;
  assign pick_train  = train_ready & ~pick_sweep & ~lookup_ready & ~(lookup_valid & (lookup_set == train_set));

  assign lookup_taken = pick_lookup;
  assign train_taken  = pick_train;
  assign sweep_taken  = pick_sweep;

  assign read_enable = pick_sweep | pick_lookup | pick_train;
  assign read_set    = pick_sweep ? sweep_set : (pick_lookup ? lookup_set : train_set);

  assign pick_tenant = pick_sweep ? sweep_tenant : (pick_lookup ? lookup_tenant : train_tenant);
  assign pick_tag    = pick_lookup ? tag_of(lookup_addr) : tag_of(train_prev);

  // Sweep turn
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_yield <= 1'b0;
    end else if (pick_sweep) begin
      sweep_yield <= 1'b1;
    end else if (pick_lookup || pick_train) begin
      sweep_yield <= 1'b0;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid  <= 1'b0;
      issue_lookup <= 1'b0;
      issue_train  <= 1'b0;
      issue_sweep  <= 1'b0;
      issue_set    <= '0;
      issue_tenant <= '0;
      issue_tag    <= '0;
      issue_next   <= '0;
    end else begin
      issue_valid  <= read_enable;
      issue_lookup <= pick_lookup;
      issue_train  <= pick_train;
      issue_sweep  <= pick_sweep;
      issue_set    <= read_set;
      issue_tenant <= pick_tenant;
      issue_tag    <= pick_tag;
      issue_next   <= train_next;
    end
  end

endmodule
