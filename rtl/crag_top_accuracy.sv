// --------------------------------------------------------------
// crag_top_accuracy.sv   Accuracy counts, epoch and throttle
// --------------------------------------------------------------
module crag_top_accuracy
  import crag_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Prefetch handshake
  input  logic                            pf_fire,
  input  logic [TENANT_W-1:0]             pf_tenant,

  // Usefulness feedback
  input  logic                            fb_valid,
  input  logic [TENANT_W-1:0]             fb_tenant,
  input  logic                            fb_useful,

  // Slot under flush and its clear at the acknowledge
  input  logic [TENANTS-1:0]              flush_select,
  input  logic                            clear_valid,

  // Settings
  input  logic [4:0]                      threshold,
  input  logic [15:0]                     epoch_length,

  // Counts and throttle vector
  output logic [TENANTS-1:0][COUNT_W-1:0] issued_count,
  output logic [TENANTS-1:0][COUNT_W-1:0] useful_count,
  output logic [TENANTS-1:0]              throttle
);

  localparam logic [15:0] EPOCH_MIN   = 16'd32;
  localparam logic [15:0] EPOCH_RESET = 16'h1000;

  logic                      useful_event;
  logic [TENANTS-1:0]        issued_inc;
  logic [TENANTS-1:0]        useful_inc;
  logic [TENANTS-1:0]        clear_select;
  logic [TENANTS-1:0]        halve_select;
  logic [TENANTS-1:0]        issued_clk;
  logic [TENANTS-1:0]        useful_clk;
  logic [TENANTS-1:0]        issued_pending;
  logic [TENANTS-1:0]        useful_pending;

  logic [15:0]               epoch_count;
  logic [15:0]               epoch_limit;
  logic                      epoch_end;
  logic                      eval_active;
  logic [TENANTS-1:0]        eval_select;

  logic                      stage_valid;
  logic [TENANTS-1:0]        stage_select;
  logic [COUNT_W-1:0]        stage_useful;
  logic [COUNT_W-1:0]        stage_issued;
  logic [COUNT_W-1:0]        stage_useful_next;
  logic [COUNT_W-1:0]        stage_issued_next;
  logic                      product_valid;
  logic [TENANTS-1:0]        product_select;
  logic [COUNT_W-1:0]        product_useful;
  logic [18:0]               product_low;
  logic [17:0]               product_high;
  logic [20:0]               issued_scaled;
  logic                      below_threshold;

  assign useful_event = fb_valid && fb_useful;

  // Sum of a stored count and its pending increment, saturating
  function automatic logic [COUNT_W-1:0] settle(input logic [COUNT_W-1:0] value, input logic pending);
    return (value == '1) ? value : value + COUNT_W'(pending);
  endfunction

  // ------------------------------------------------------------
  // Per-tenant counts
  // ------------------------------------------------------------
  // A count is held as a stored value plus a pending increment, and its
  // value is their sum. An increment at an edge only sets the pending bit,
  // which the stored value takes up at the next edge, so the late port
  // inputs reach a single flop and the adders see registers only. The sum
  // still follows every rule of the counts: a halving takes the sum and
  // keeps the new increment pending, and a clear empties both.
  for (genvar k = 0; k < TENANTS; k++) begin : g_count
    logic [COUNT_W-1:0] issued_q;
    logic [COUNT_W-1:0] useful_q;
    logic [COUNT_W-1:0] issued_sum;
    logic [COUNT_W-1:0] useful_sum;

    assign issued_inc[k]   = pf_fire && (pf_tenant == TENANT_W'(k));
    assign useful_inc[k]   = useful_event && (fb_tenant == TENANT_W'(k)) && !flush_select[k];
    assign clear_select[k] = clear_valid && flush_select[k];
    assign halve_select[k] = eval_select[k];

    assign issued_sum = settle(issued_q, issued_pending[k]);
    assign useful_sum = settle(useful_q, useful_pending[k]);

    crag_clock_gate u_issued_gate (
      .clk         (clk),
      .enable      (!rst_n || clear_select[k] || halve_select[k] || issued_pending[k]),
      .test_enable (scan_en),
      .gated_clk   (issued_clk[k])
    );

    crag_clock_gate u_useful_gate (
      .clk         (clk),
      .enable      (!rst_n || clear_select[k] || halve_select[k] || useful_pending[k]),
      .test_enable (scan_en),
      .gated_clk   (useful_clk[k])
    );

    always_ff @(posedge issued_clk[k]) begin
      if (!rst_n || clear_select[k]) begin
        issued_q <= '0;
      end else if (halve_select[k]) begin
        issued_q <= issued_sum >> 1;
      end else begin
        issued_q <= issued_sum;
      end
    end

    always_ff @(posedge useful_clk[k]) begin
      if (!rst_n || clear_select[k]) begin
        useful_q <= '0;
      end else if (halve_select[k]) begin
        useful_q <= useful_sum >> 1;
      end else begin
        useful_q <= useful_sum;
      end
    end

    // A saturated count takes no further increment
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued_pending[k] <= 1'b0;
        useful_pending[k] <= 1'b0;
      end else begin
        issued_pending[k] <= issued_inc[k] && !clear_select[k] && (halve_select[k] || (issued_sum != '1));
        useful_pending[k] <= useful_inc[k] && !clear_select[k] && (halve_select[k] || (useful_sum != '1));
      end
    end

    assign issued_count[k] = issued_sum;
    assign useful_count[k] = useful_sum;
  end

  // ------------------------------------------------------------
  // Epoch and evaluation sequence
  // ------------------------------------------------------------
  // The epoch counter counts down from a value loaded at reset release
  // and at each epoch end, so a write of EPOCH applies from the next load.
  assign epoch_limit = (epoch_length < EPOCH_MIN) ? EPOCH_MIN : epoch_length;
  assign epoch_end   = (epoch_count == 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= EPOCH_RESET;
      eval_active <= 1'b0;
      eval_select <= '0;
    end else begin
      if (epoch_end) begin
        epoch_count <= epoch_limit;
      end else begin
        epoch_count <= epoch_count - 1'b1;
      end

      if (epoch_end) begin
        eval_active <= 1'b1;
        eval_select <= TENANTS'(1);
      end else if (eval_active) begin
        eval_active <= !eval_select[TENANTS-1];
        eval_select <= eval_select << 1;
      end
    end
  end

  // ------------------------------------------------------------
  // Throttle compare, two cycles after the tenant's evaluation
  // ------------------------------------------------------------
  // The counts are captured in the evaluation cycle, multiplied in the
  // next and compared in the one after. A clear of the tenant on the way
  // cancels the compare.
  always_comb begin
    stage_useful_next = '0;
    stage_issued_next = '0;
    for (int k = 0; k < TENANTS; k++) begin
      stage_useful_next = stage_useful_next | ({COUNT_W{eval_select[k]}} & useful_count[k]);
      stage_issued_next = stage_issued_next | ({COUNT_W{eval_select[k]}} & issued_count[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      stage_valid   <= eval_active && !(|(clear_select & eval_select));
      product_valid <= stage_valid && !(|(clear_select & stage_select));
    end
  end

  always_ff @(posedge clk) begin
    stage_select   <= eval_select;
    stage_useful   <= stage_useful_next;
    stage_issued   <= stage_issued_next;
    product_select <= stage_select;
    product_useful <= stage_useful;
    product_low    <= 19'(stage_issued) * 19'(threshold[2:0]);
    product_high   <= 18'(stage_issued) * 18'(threshold[4:3]);
  end

  // The product is kept in two parts, so that the multiply and the
  // compare each get a cycle
  assign issued_scaled   = 21'(product_low) + {product_high, 3'b000};
  assign below_threshold = ({1'b0, product_useful, 4'b0000} < issued_scaled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle <= '0;
    end else begin
      for (int k = 0; k < TENANTS; k++) begin
        if (clear_select[k]) begin
          throttle[k] <= 1'b0;
        end else if (product_valid && product_select[k]) begin
          throttle[k] <= below_threshold;
        end
      end
    end
  end

endmodule
