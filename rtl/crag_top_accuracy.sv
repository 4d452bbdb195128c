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
  logic [20:0]               issued_scaled;
  logic                      below_threshold;

  assign useful_event = fb_valid && fb_useful;

  // Next value of a count. The plain step does not depend on the late
  // increment, which only adds to the halved value, and one prefix of
  // ones serves both sums.
  function automatic logic [COUNT_W-1:0] count_next(input logic [COUNT_W-1:0] value,
                                                     input logic               halve,
                                                     input logic               increment);
    logic [COUNT_W-1:0] ones_above;
    logic [COUNT_W-1:0] stepped;
    logic [COUNT_W-1:0] halved;
    logic               room;
    ones_above[0] = 1'b1;
    for (int i = 1; i < COUNT_W; i++) begin
      ones_above[i] = ones_above[i-1] & value[i];
    end
    room       = !(ones_above[COUNT_W-1] & value[0]);
    stepped[0] = value[0] ^ room;
    for (int i = 1; i < COUNT_W; i++) begin
      stepped[i] = value[i] ^ (room & value[0] & ones_above[i-1]);
    end
    halved = (value >> 1) ^ ({COUNT_W{increment}} & ones_above);
    return halve ? halved : stepped;
  endfunction

  // ------------------------------------------------------------
  // Per-tenant counts
  // ------------------------------------------------------------
  // The clock gate opens for an increment, a halving or a clear, so the
  // plain step needs no hold path.
  for (genvar k = 0; k < TENANTS; k++) begin : g_count
    logic [COUNT_W-1:0] issued_q;
    logic [COUNT_W-1:0] useful_q;

    assign issued_inc[k]   = pf_fire && (pf_tenant == TENANT_W'(k));
    assign useful_inc[k]   = useful_event && (fb_tenant == TENANT_W'(k)) && !flush_select[k];
    assign clear_select[k] = clear_valid && flush_select[k];
    assign halve_select[k] = eval_select[k];

    crag_clock_gate u_issued_gate (
      .clk         (clk),
      .enable      (!rst_n || clear_select[k] || halve_select[k] || issued_inc[k]),
      .test_enable (scan_en),
      .gated_clk   (issued_clk[k])
    );

    crag_clock_gate u_useful_gate (
      .clk         (clk),
      .enable      (!rst_n || clear_select[k] || halve_select[k] || useful_inc[k]),
      .test_enable (scan_en),
      .gated_clk   (useful_clk[k])
    );

    always_ff @(posedge issued_clk[k]) begin
      if (!rst_n || clear_select[k]) begin
        issued_q <= '0;
      end else begin
        issued_q <= count_next(issued_q, halve_select[k], issued_inc[k]);
      end
    end

    always_ff @(posedge useful_clk[k]) begin
      if (!rst_n || clear_select[k]) begin
        useful_q <= '0;
      end else begin
        useful_q <= count_next(useful_q, halve_select[k], useful_inc[k]);
      end
    end

    assign issued_count[k] = issued_q;
    assign useful_count[k] = useful_q;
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
  // next and compared in the one after, to keep the multiply off the
  // count path. A clear of the tenant on the way cancels the compare.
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
    issued_scaled  <= 21'(stage_issued) * 21'(threshold);
  end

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
