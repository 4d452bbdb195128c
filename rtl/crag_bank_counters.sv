// --------------------------------------------------------------
// crag_bank_counters.sv   Occupancy, drop counters, quotas and reads
// --------------------------------------------------------------
module crag_bank_counters
  import crag_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  // Quota write and counter read
  input  logic                  quota_write,
  input  logic [TENANT_W-1:0]   quota_tenant,
  input  logic [OCC_W-1:0]      quota_value,
  input  logic                  read,
  input  logic [4:0]            read_select,
  output logic [COUNT_W-1:0]    read_data,

  // Occupancy events
  input  logic                  increment_valid,
  input  logic [TENANT_W-1:0]   increment_tenant,
  input  logic                  decrement_valid,
  input  logic [TENANT_W-1:0]   decrement_tenant,
  input  logic [2:0]            decrement_count,
  output logic [TENANTS-1:0]    over_quota_low,
  output logic [TENANTS-1:0]    over_quota_high,
  output logic                  written_over,

  // Drops
  input  logic                  lookup_drop,
  input  logic                  train_drop,
  input  logic                  alloc_drop,
  input  logic [1:0]            queue_drops,
  input  logic [1:0]            filter_drops
);

  localparam int DROPS = 5;

  localparam logic [OCC_W-1:0] QUOTA_RESET = OCC_W'(1024);

  // Occupancy above quota, as a compare tree rather than a carry chain
  function automatic logic greater(input logic [OCC_W-1:0] left, input logic [OCC_W-1:0] right);
    logic [15:0] above;
    logic [15:0] equal;
    above = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < OCC_W; bit_index++) begin
      above[bit_index] = left[bit_index] & ~right[bit_index];
      equal[bit_index] = ~(left[bit_index] ^ right[bit_index]);
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int low = 0; low < 16; low = low + 2 * span) begin
        above[low] = above[low + span] | (equal[low + span] & above[low]);
        equal[low] = equal[low + span] & equal[low];
      end
    end
    return above[0];
  endfunction

  logic [OCC_W-1:0]     occupancy [TENANTS];
  logic [OCC_W-1:0]     quota     [TENANTS];
  logic [COUNT_W-1:0]   drops     [DROPS];
  logic [1:0]           drop_step [DROPS];
  logic [COUNT_W-1:0]   selected;
  logic [OCC_W-1:0]     occupancy_next [TENANTS];
  logic [OCC_W-1:0]     quota_next     [TENANTS];
  logic [TENANTS-1:0]   over_quota_q;
  logic [TENANTS-1:0]   written;

  logic                 occupancy_enable;
  logic                 quota_enable;
  logic                 drop_enable;
  logic                 occupancy_clk;
  logic                 quota_clk;
  logic                 drop_clk;

  // Clock gates
  assign occupancy_enable = reset | increment_valid | decrement_valid;
  assign quota_enable     = reset | quota_write;
  assign drop_enable      = reset | (drop_step[0] != '0) | (drop_step[1] != '0) | (drop_step[2] != '0) | (drop_step[3] != '0) | (drop_step[4] != '0);

  crag_clock_gate u_occupancy_gate (
    .clk         (clk),
    .enable      (occupancy_enable),
    .test_enable (test_enable),
    .gated_clk   (occupancy_clk)
  );

  crag_clock_gate u_quota_gate (
    .clk         (clk),
    .enable      (quota_enable),
    .test_enable (test_enable),
    .gated_clk   (quota_clk)
  );

  crag_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_enable),
    .test_enable (test_enable),
    .gated_clk   (drop_clk)
  );

  // Occupancy
  always_ff @(posedge occupancy_clk) begin
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      if (reset) begin
        occupancy[tenant] <= '0;
      end else begin
        occupancy[tenant] <= occupancy_next[tenant];
      end
    end
  end

  // Quotas
  always_ff @(posedge quota_clk) begin
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      if (reset) begin
        quota[tenant] <= QUOTA_RESET;
      end else if (quota_write && (quota_tenant == TENANT_W'(tenant))) begin
        quota[tenant] <= quota_value;
      end
    end
  end

  // Over-quota flags, registered from the next counter and quota values
  // The flags feed the allocation choice behind the index read, so they leave
  // a register. A quota write held in the input register counts in its own
  // cycle, and its tenant's flag comes late from a direct compare: the flag
  // vector is given with that tenant's flag low and high, and the choice is
  // made for both.
  always_comb begin
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      occupancy_next[tenant] = occupancy[tenant]
                             + OCC_W'(increment_valid && (increment_tenant == TENANT_W'(tenant)))
                             - ((decrement_valid && (decrement_tenant == TENANT_W'(tenant))) ? OCC_W'(decrement_count) : '0);
      if (quota_write && (quota_tenant == TENANT_W'(tenant))) begin
        quota_next[tenant] = quota_value;
      end else begin
        quota_next[tenant] = quota[tenant];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      if (reset) begin
        over_quota_q[tenant] <= 1'b0;
      end else begin
        over_quota_q[tenant] <= greater(occupancy_next[tenant], quota_next[tenant]);
      end
    end
  end

  always_comb begin
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      written[tenant] = quota_write && (quota_tenant == TENANT_W'(tenant));
    end
  end

  assign over_quota_low  = over_quota_q & ~written;
  assign over_quota_high = over_quota_q | written;
  // Without a quota write both flag vectors agree, and the select is held
  // low so that an unwritten input register never reaches the choice.
  assign written_over    = quota_write & greater(occupancy[quota_tenant], quota_value);

  // Drop counters, saturating
  // Drops are counted one cycle after they happen, which keeps the
  // saturating adders off the filter and queue paths.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_step[0] <= '0;
      drop_step[1] <= '0;
      drop_step[2] <= '0;
      drop_step[3] <= '0;
      drop_step[4] <= '0;
    end else begin
      drop_step[0] <= 2'(lookup_drop);
      drop_step[1] <= 2'(train_drop);
      drop_step[2] <= 2'(alloc_drop);
      drop_step[3] <= queue_drops;
      drop_step[4] <= filter_drops;
    end
  end

  always_ff @(posedge drop_clk) begin
    for (int counter = 0; counter < DROPS; counter++) begin
      if (reset) begin
        drops[counter] <= '0;
      end else if ({1'b0, drops[counter]} + (COUNT_W + 1)'(drop_step[counter]) > (COUNT_W + 1)'({COUNT_W{1'b1}})) begin
        drops[counter] <= '1;
      end else begin
        drops[counter] <= drops[counter] + COUNT_W'(drop_step[counter]);
      end
    end
  end

  // Counter read
  always_comb begin
    case (read_select)
      CNT_LOOKUP_DROP: selected = drops[0];
      CNT_TRAIN_DROP:  selected = drops[1];
      CNT_ALLOC_DROP:  selected = drops[2];
      CNT_OUTQ_DROP:   selected = drops[3];
      CNT_FILTER_DROP: selected = drops[4];
      default:         selected = read_select[4] ? '0 : COUNT_W'(occupancy[read_select[TENANT_W-1:0]]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= read ? selected : '0;
    end
  end

endmodule
