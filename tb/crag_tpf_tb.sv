// --------------------------------------------------------------
// crag_tpf_tb.sv   Self-checking top-level testbench of Crag-TPF
// --------------------------------------------------------------
`timescale 1ns/1ps

module crag_tpf_tb;
  import crag_model_pkg::*;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------
  logic        clk = 0;
  logic        rst_n = 1;
  logic        miss_valid = 0;
  logic [39:0] miss_addr = '0;
  logic [9:0]  miss_ctx = '0;
  logic        pf_valid;
  logic        pf_ready = 0;
  logic [39:0] pf_addr;
  logic [3:0]  pf_tenant;
  logic        fb_valid = 0;
  logic [3:0]  fb_tenant = '0;
  logic        fb_useful = 0;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  crag_tpf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .miss_valid (miss_valid),
    .miss_addr  (miss_addr),
    .miss_ctx   (miss_ctx),
    .pf_valid   (pf_valid),
    .pf_ready   (pf_ready),
    .pf_addr    (pf_addr),
    .pf_tenant  (pf_tenant),
    .fb_valid   (fb_valid),
    .fb_tenant  (fb_tenant),
    .fb_useful  (fb_useful),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------
  localparam bit [11:0] A_SLOT      = 12'h000;
  localparam bit [11:0] A_QUOTA     = 12'h010;
  localparam bit [11:0] A_THRESHOLD = 12'h020;
  localparam bit [11:0] A_EPOCH     = 12'h021;
  localparam bit [11:0] A_THROTTLE  = 12'h022;
  localparam bit [11:0] A_UNMATCHED = 12'h023;
  localparam bit [11:0] A_UNMAPPED  = 12'h024;
  localparam bit [11:0] A_ISSUED    = 12'h030;
  localparam bit [11:0] A_USEFUL    = 12'h040;
  localparam bit [11:0] A_BANK      = 12'h100;

  // ------------------------------------------------------------
  // Test state
  // ------------------------------------------------------------
  crag_model   model;
  string       test_name;
  int unsigned seed = 0;
  int          errors = 0;
  real         period_ns = 1.0;
  longint      edge_count = 0;
  longint      release_edge = 0;
  longint      max_cycles = 0;
  bit          armed = '0;
  bit          exact_run = '0;
  bit          in_reset_now = '0;
  bit          trace = '0;
  int          reset_generation = 0;

  int          ready_mode = 0;
  int          ready_percent = 0;
  int          fb_mode = 0;
  int          fb_percent = 0;
  int          fb_useful_percent = 0;
  bit [15:0]   fb_mask = '0;
  bit [15:0]   echo_mask = '0;
  bit [3:0]    echo_queue [$];

  longint      misses_seen = 0;
  longint      pf_handshakes = 0;

  bit [39:0]   probe_addr = '0;
  longint      probe_miss_edge = 0;
  int          probe_latency = 0;
  bit          probe_armed = '0;

  // Handshakes recorded for a test's own checks
  bit          pf_logging = '0;
  bit [39:0]   pf_log_addr [$];
  bit [3:0]    pf_log_tenant [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  edge %0d: %s", edge_count, message);
  endfunction

  // ------------------------------------------------------------
  // Clock and edge count
  // ------------------------------------------------------------
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ------------------------------------------------------------
  // Port snapshots
  // ------------------------------------------------------------
  // A snapshot is taken a quarter period before each rising edge. It
  // holds the inputs that the edge samples and the outputs of the cycle
  // that the edge ends.
  typedef struct {
    bit        rst_n;
    bit        reset_between;
    bit        in_reset;
    bit        miss_valid;
    bit [39:0] miss_addr;
    bit [9:0]  miss_ctx;
    bit        fb_valid;
    bit [3:0]  fb_tenant;
    bit        fb_useful;
    bit        pf_ready;
    bit        reg_req;
    bit        reg_write;
    bit [11:0] reg_addr;
    bit [31:0] reg_wdata;
    bit        pf_valid;
    bit [39:0] pf_addr;
    bit [3:0]  pf_tenant;
    bit        reg_ack;
    bit [31:0] reg_rdata;
  } snap_t;

  snap_t  ring [16] = '{default: '{default: 0}};
  longint newest = 0;
  bit     reset_fell = '0;
  int     low_edges = 0;
  int     high_edges = 0;

  always @(negedge rst_n) begin
    reset_fell = 1;
    #(period_ns * 0.05);
    if (armed && pf_valid)
      fail("pf_valid high right after rst_n fell");
    if (armed && reg_ack)
      fail("reg_ack high right after rst_n fell");
  end

  always @(negedge clk) begin
    snap_t s;
    #(period_ns / 4.0);
    s.rst_n = rst_n;
    s.reset_between = reset_fell;
    reset_fell = 0;
    if (!rst_n || s.reset_between)
      high_edges = 0;
    if (rst_n)
      high_edges++;

    // The synchronizer holds the block in reset for the first two edges
    // with rst_n high, so the third is the first one that takes a transfer.
    s.in_reset = high_edges < FIRST_EDGE;
    s.miss_valid = miss_valid;
    s.miss_addr = miss_addr;
    s.miss_ctx = miss_ctx;
    s.fb_valid = fb_valid;
    s.fb_tenant = fb_tenant;
    s.fb_useful = fb_useful;
    s.pf_ready = pf_ready;
    s.reg_req = reg_req;
    s.reg_write = reg_write;
    s.reg_addr = reg_addr;
    s.reg_wdata = reg_wdata;
    s.pf_valid = pf_valid;
    s.pf_addr = pf_addr;
    s.pf_tenant = pf_tenant;
    s.reg_ack = reg_ack;
    s.reg_rdata = reg_rdata;
    newest = edge_count + 1;
    ring[newest % 16] = s;
    immediate_checks(newest);
    if (newest >= 3)
      process_edge(newest - 2);
    if (!s.rst_n)
      low_edges++;
    else
      low_edges = 0;
  end

  // ------------------------------------------------------------
  // Protocol checks on each snapshot
  // ------------------------------------------------------------
  function automatic void immediate_checks(longint e);
    snap_t s;
    snap_t p;
    s = ring[e % 16];
    p = ring[(e - 1) % 16];
    if (!armed)
      return;
    if (s.in_reset) begin
      if (s.pf_valid)
        fail("pf_valid high in reset");
      if (s.reg_ack)
        fail("reg_ack high in reset");
      if ((low_edges >= 1 || s.rst_n) && (s.pf_addr != 0 || s.pf_tenant != 0 || s.reg_rdata != 0))
        fail("an output other than scan_out is not low in reset");
      return;
    end
    if (s.reg_ack && p.reg_ack && !p.in_reset)
      fail("reg_ack high for two cycles");
    if (!p.in_reset && p.pf_valid && !p.pf_ready) begin
      if (!s.pf_valid)
        fail("pf_valid dropped before pf_ready");
      else if (s.pf_addr != p.pf_addr || s.pf_tenant != p.pf_tenant)
        fail($sformatf("pf payload changed while held: %h/%0d to %h/%0d", p.pf_addr, p.pf_tenant,
                       s.pf_addr, s.pf_tenant));
    end
    if (s.pf_valid && s.pf_ready && s.pf_tenant < 16 && echo_mask[s.pf_tenant])
      echo_queue.push_back(s.pf_tenant);
  endfunction

  // ------------------------------------------------------------
  // Register port monitor state
  // ------------------------------------------------------------
  bit          reg_busy = '0;
  longint      reg_start = 0;
  bit          reg_is_write = '0;
  bit [11:0]   reg_cur_addr = '0;
  bit [31:0]   reg_cur_data = '0;
  longint      reg_sample_edge = -1;
  longint      acc_low = 0;
  longint      acc_high = 0;
  bit [31:0]   acc_value = '0;
  bit [31:0]   acc_mask = '0;
  bit          pre_valid = '0;
  bit [11:0]   pre_addr = '0;
  longint      pre_low = 0;
  longint      pre_high = 0;
  bit [31:0]   pre_value = '0;
  bit [31:0]   pre_mask = '0;
  bit          first_request = '0;
  bit          first_ack_seen = '0;
  longint      slot_held_cycles = 0;
  longint      last_ack_latency = 0;
  bit [31:0]   slot_old_ctx = '0;

  function automatic void merge_read(bit [11:0] addr, longint e, bit init, inout longint low, inout longint high,
                                     inout bit [31:0] value, inout bit [31:0] mask);
    longint l;
    longint h;
    bit [31:0] m;
    model.read_register(e, addr, l, h, m);
    if (init) begin
      low = l;
      high = h;
      value = l[31:0];
      mask = m;
    end else begin
      if (l < low)
        low = l;
      if (h > high)
        high = h;
      mask = mask & m & ~(value ^ l[31:0]);
    end
  endfunction

  function automatic void check_read_data(bit [31:0] data);
    if (reg_cur_addr == A_THROTTLE) begin
      if (((data ^ acc_value) & acc_mask) != 0 || (data & 32'hFFFF_0000) != 0)
        fail($sformatf("THROTTLE read %h, expected %h under mask %h", data, acc_value, acc_mask));
      return;
    end
    if (longint'(data) < acc_low || longint'(data) > acc_high)
      fail($sformatf("read of %h gave %0d (%h), model allows %0d to %0d", reg_cur_addr, data, data,
                     acc_low, acc_high));
  endfunction

  // ------------------------------------------------------------
  // Delayed processing: events of edge e against the model
  // ------------------------------------------------------------
  longint pf_present_edge = 0;
  bit     was_in_reset = 1;

  function automatic void process_edge(longint e);
    snap_t s0;
    snap_t s1;
    snap_t s2;
    string message;
    s0 = ring[e % 16];
    s1 = ring[(e + 1) % 16];
    s2 = ring[(e + 2) % 16];

    // Reset
    if (s0.in_reset) begin
      model.hold_reset(e);
      reg_busy = 0;
      pre_valid = 0;
      was_in_reset = 1;
      in_reset_now = 1;
      return;
    end
    if (was_in_reset) begin
      was_in_reset = 0;
      in_reset_now = 0;
      model.release_reset(e);
      release_edge = e;
      first_request = 1;
      first_ack_seen = 0;
      reg_sample_edge = -1;
    end

    // Prefetch handshakes and presentations
    if (s0.pf_valid && s0.pf_ready) begin
      pf_handshakes++;
      model.issued(s0.pf_tenant);
      message = model.prefetch(e, s0.pf_tenant, s0.pf_addr, pf_present_edge);
      if (trace)
        $display("TRACE edge %0d: prefetch %h tenant %0d presented at %0d", e, s0.pf_addr, s0.pf_tenant,
                 pf_present_edge);
      if (message != "")
        fail(message);
      if (pf_logging) begin
        pf_log_addr.push_back(s0.pf_addr);
        pf_log_tenant.push_back(s0.pf_tenant);
      end
    end
    if (s1.pf_valid && (!s0.pf_valid || s0.pf_ready)) begin
      pf_present_edge = e;
      if (probe_armed && s1.pf_addr == probe_addr) begin
        probe_latency = int'(e - probe_miss_edge);
        probe_armed = 0;
      end
    end

    // Misses
    if (s0.miss_valid) begin
      misses_seen++;
      if (reg_busy && reg_is_write && reg_cur_addr < A_QUOTA && (s1.reg_ack || s2.reg_ack) &&
          (s0.miss_ctx == reg_cur_data[9:0] || s0.miss_ctx == slot_old_ctx[9:0]))
        model.go_lenient("miss of a context at its slot acknowledge");
      model.miss(e, s0.miss_addr, s0.miss_ctx);
    end

    // Feedback
    if (s0.fb_valid)
      model.feedback(e, s0.fb_tenant, s0.fb_useful);

    model.epoch_step(e);
    void'(model.age_expected(s0.pf_ready));
    if (model.overdue)
      fail($sformatf("prefetch %h of tenant %0d from bank %0d (miss at edge %0d) never issued",
                     model.overdue_addr, model.overdue_tenant, model.overdue_bank, model.overdue_miss));

    register_monitor(e, s0, s1, s2);
  endfunction

  function automatic void register_monitor(longint e, snap_t s0, snap_t s1, snap_t s2);
    int kind;
    longint latency;

    if (reg_busy) begin
      if ((reg_cur_addr >= A_BANK && reg_cur_addr < 12'h200) || reg_start < release_edge + FIRST_START)
        merge_read(reg_cur_addr, e, 0, acc_low, acc_high, acc_value, acc_mask);
      if (reg_is_write && reg_cur_addr < A_QUOTA && s1.pf_valid && !s1.pf_ready &&
          s1.pf_tenant == reg_cur_addr[3:0])
        slot_held_cycles++;
      if (s1.reg_ack) begin
        latency = e - reg_start;
        if (trace)
          $display("TRACE edge %0d: ack of %s %h after %0d, rdata %h, model %0d to %0d", e,
                   reg_is_write ? "write" : "read", reg_cur_addr, latency, s1.reg_rdata, acc_low, acc_high);
        last_ack_latency = latency;
        kind = model.ack_latency(reg_is_write, reg_cur_addr);
        if (!first_ack_seen && reg_start < release_edge + FIRST_START) begin
          if (e < release_edge + SWEEP_SETS + kind)
            fail($sformatf("first acknowledge after reset %0d edges after release, before the sweep",
                           e - release_edge));
          if (kind != 0 && e > release_edge - 1 + FIRST_START + kind)
            fail($sformatf("first acknowledge after reset %0d edges after release, later than the sweep allows",
                           e - release_edge));
          if (kind == 0 && e > release_edge - 1 + FIRST_START + FLUSH_BOUND + slot_held_cycles)
            fail($sformatf("first SLOT write after reset acknowledged %0d edges after release", e - release_edge));
        end else if (kind == 0) begin
          if (latency < SWEEP_SETS)
            fail($sformatf("SLOT write acknowledged after %0d cycles, shorter than a sweep", latency));
          if (latency > FLUSH_BOUND + slot_held_cycles)
            fail($sformatf("SLOT write acknowledged after %0d cycles, over the bound (%0d held)", latency,
                           slot_held_cycles));
        end else if (latency != kind) begin
          fail($sformatf("%s of %h acknowledged in cycle n+%0d, expected n+%0d", reg_is_write ? "write" : "read",
                         reg_cur_addr, latency, kind));
        end
        if (reg_is_write) begin
          if (s1.reg_rdata != 0)
            fail("reg_rdata not zero at a write acknowledge");
        end else begin
          check_read_data(s1.reg_rdata);
        end
        if (reg_is_write && reg_cur_addr < A_QUOTA) begin
          if (s1.pf_valid && s1.pf_tenant == reg_cur_addr[3:0])
            fail("SLOT write acknowledged while pf presents a request of the slot");
          model.slot_write_ack(e, int'(reg_cur_addr[3:0]));
        end
        first_ack_seen = 1;
        reg_busy = 0;
        reg_sample_edge = e + 1;
      end
    end else begin
      if (s1.reg_ack)
        fail("reg_ack without a request");
      if (s1.reg_rdata != 0)
        fail("reg_rdata not zero outside a read acknowledge");
    end
    if (reg_busy && reg_is_write && s1.reg_rdata != 0 && !s1.reg_ack)
      fail("reg_rdata not zero during a write");
    if (reg_busy && !reg_is_write && !s1.reg_ack && s1.reg_rdata != 0)
      fail("reg_rdata not zero before the acknowledge");

    // Request start
    if (!reg_busy && s0.reg_req && e > reg_sample_edge) begin
      reg_busy = 1;
      reg_start = e;
      if (trace)
        $display("TRACE edge %0d: start of %s %h data %h", e, s0.reg_write ? "write" : "read", s0.reg_addr,
                 s0.reg_wdata);
      reg_is_write = s0.reg_write;
      reg_cur_addr = s0.reg_addr;
      reg_cur_data = s0.reg_wdata;
      slot_held_cycles = 0;
      merge_read(reg_cur_addr, e, 1, acc_low, acc_high, acc_value, acc_mask);
      if (pre_valid && pre_addr == reg_cur_addr) begin
        if (pre_low < acc_low)
          acc_low = pre_low;
        if (pre_high > acc_high)
          acc_high = pre_high;
        acc_mask = acc_mask & pre_mask & ~(acc_value ^ pre_value);
      end
      if (reg_is_write) begin
        if (reg_cur_addr < A_QUOTA) begin
          slot_old_ctx = {model.slot_valid[reg_cur_addr[3:0]], 21'b0, model.slot_context[reg_cur_addr[3:0]]};
          model.slot_write_start(e, int'(reg_cur_addr[3:0]), reg_cur_data);
        end else begin
          model.write_register(e, reg_cur_addr, reg_cur_data);
        end
      end
    end
    pre_valid = 0;
    if (!reg_busy && s2.reg_req) begin
      merge_read(s2.reg_addr, e, 1, pre_low, pre_high, pre_value, pre_mask);
      pre_addr = s2.reg_addr;
      pre_valid = 1;
    end
  endfunction

  // ------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------
  always @(negedge clk) begin
    case (ready_mode)
      0: pf_ready = 0;
      1: pf_ready = 1;
      2: pf_ready = ($urandom % 100) < ready_percent;
      default: ;
    endcase
  end

  // Mode 3 leaves the feedback port to the test
  always @(negedge clk) begin
    if (fb_mode != 3) begin
      fb_valid = 0;
      fb_useful = 0;
    end
    if (fb_mode == 1 && ($urandom % 100) < fb_percent) begin
      bit [3:0] tenant;
      tenant = 4'($urandom);
      if (fb_mask[tenant]) begin
        fb_valid = 1;
        fb_tenant = tenant;
        fb_useful = ($urandom % 100) < fb_useful_percent;
      end
    end else if (fb_mode == 2 && echo_queue.size() > 0) begin
      fb_valid = 1;
      fb_tenant = echo_queue.pop_front();
      fb_useful = 1;
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // One miss in the current cycle, from a negedge
  task automatic miss(bit [39:0] addr, bit [9:0] context_id);
    miss_valid = 1;
    miss_addr = addr;
    miss_ctx = context_id;
    @(negedge clk);
    miss_valid = 0;
  endtask

  task automatic miss_gap(bit [39:0] addr, bit [9:0] context_id, int gap);
    miss(addr, context_id);
    idle(gap - 1);
  endtask

  // Register request, from a negedge; returns at the negedge after the
  // edge that sampled reg_ack. Returns 0 when a reset cut it short.
  task automatic reg_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] rdata,
                            output bit done, input bit keep = 0);
    int generation;
    int waited;
    generation = reset_generation;
    reg_req = 1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    done = 0;
    rdata = '0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (reset_generation != generation || !rst_n) begin
        reg_req = 0;
        return;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
      waited++;
      if (waited > 6000) begin
        fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", addr));
        reg_req = 0;
        return;
      end
    end
    @(negedge clk);
    if (!keep) begin
      reg_req = 0;
      reg_write = 0;
      reg_addr = '0;
      reg_wdata = '0;
    end
    done = 1;
  endtask

  task automatic reg_wr(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit done;
    reg_access(1, addr, data, rdata, done);
  endtask

  task automatic reg_rd(bit [11:0] addr, output bit [31:0] data);
    bit done;
    reg_access(0, addr, '0, data, done);
  endtask

  // ------------------------------------------------------------
  // Addresses
  // ------------------------------------------------------------
  function automatic bit [39:0] make_addr(int bank, int set, int serial);
    bit [39:0] addr;
    bit [7:0] high_set;
    int delta;
    high_set = 8'((serial * 37 + 11) ^ (serial >> 3));
    addr[39:24] = 16'(serial) ^ 16'(seed * 7919);
    addr[23:21] = '0;
    addr[20:19] = 2'(serial >> 4);
    addr[18:11] = high_set;
    addr[10:3] = 8'(set) ^ high_set;
    addr[2:0] = 3'(serial);
    delta = bank_of(addr) ^ bank;
    addr[23:21] = 3'(delta);
    return addr;
  endfunction

  int serial_next = 1;

  function automatic bit [39:0] fresh_addr(int bank, int set);
    serial_next++;
    return make_addr(bank, set, serial_next);
  endfunction

  function automatic bit [9:0] ctx_of(int tenant);
    return 10'(10'h100 + tenant * 10'h23);
  endfunction

  // ------------------------------------------------------------
  // Common sequences
  // ------------------------------------------------------------
  task automatic wait_sweep();
    bit [31:0] data;
    reg_rd(A_THRESHOLD, data);
  endtask

  task automatic slot_write(int slot, bit valid, bit [9:0] context_id);
    reg_wr(A_SLOT + 12'(slot), {valid, 21'b0, context_id});
  endtask

  // Gives the trigger its successors, so that its row holds them newest
  // first. The first successor is seen twice because the first pair only
  // allocates the trigger's way, and the last twice to raise confidence.
  task automatic build_row(int tenant, bit [39:0] trigger, bit [39:0] successors [$], bit [39:0] spacer, int gap,
                           int context_id = -1);
    bit [9:0] context_used;
    context_used = (context_id < 0) ? ctx_of(tenant) : 10'(context_id);
    miss_gap(trigger, context_used, gap);
    miss_gap(successors[0], context_used, gap);
    miss_gap(spacer, context_used, gap);
    foreach (successors[i]) begin
      miss_gap(trigger, context_used, gap);
      miss_gap(successors[i], context_used, gap);
      miss_gap(spacer, context_used, gap);
    end

    // Seen again, so confidence rises above 0 and the whole row replays
    miss_gap(trigger, context_used, gap);
    miss_gap(successors[successors.size() - 1], context_used, gap);
    miss_gap(spacer, context_used, gap);
  endtask

  task automatic drain(int cycles);
    ready_mode = 1;
    idle(cycles);
  endtask

  task automatic check_occupancy(int tenant);
    bit [31:0] data;
    for (int b = 0; b < 8; b++) begin
      reg_rd(A_BANK + 12'(32 * b) + 12'(tenant), data);
      if (model.exact && int'(data) != model.recount(b, tenant))
        fail($sformatf("OCC[%0d][%0d] read %0d, recount of the model %0d", b, tenant, data,
                       model.recount(b, tenant)));
    end
  endtask

  task automatic read_bank_counters(int bank);
    bit [31:0] data;
    for (int c = 0; c < 21; c++)
      reg_rd(A_BANK + 12'(32 * bank) + 12'(c), data);
  endtask

  // Occupancy of every tenant in one bank against a recount of the model
  task automatic check_bank_occupancy(int bank);
    bit [31:0] data;
    for (int k = 0; k < 16; k++) begin
      reg_rd(A_BANK + 12'(32 * bank) + 12'(k), data);
      if (model.exact && int'(data) != model.recount(bank, k))
        fail($sformatf("OCC[%0d][%0d] read %0d, recount of the model %0d", bank, k, data,
                       model.recount(bank, k)));
    end
  endtask

  // A set of the bank that holds no valid entry in the model, searched
  // upward from a start and never below the first set given
  function automatic int empty_set(int bank, int start, int lowest = 16);
    for (int step = 0; step < 256; step++) begin
      int set;
      bit used;
      set = lowest + (start - lowest + step) % (256 - lowest);
      used = 0;
      for (int w = 0; w < 4; w++)
        used |= model.index_ways[bank][set][w].valid;
      if (!used)
        return set;
    end
    fail($sformatf("no empty set left in bank %0d", bank));
    return start;
  endfunction

  // Tails of training chains go to the upper sets of the opposite bank,
  // so they never land in the sets that a test prepares
  int spare_serial = 0;

  function automatic bit [39:0] spare_line(int bank);
    spare_serial++;
    return fresh_addr((bank + 4) % 8, 224 + spare_serial % 32);
  endfunction

  // Each trigger is trained by the miss after it, the last by a spare line
  task automatic train_chain(int tenant, bit [39:0] triggers [$], int bank, int gap = 5);
    foreach (triggers[i])
      miss_gap(triggers[i], ctx_of(tenant), gap);
    miss_gap(spare_line(bank), ctx_of(tenant), gap);
  endtask

  // QUOTA of one tenant written back to back with one value
  bit quota_stream_stop = '0;

  task automatic quota_stream(int tenant, bit [31:0] value);
    while (!quota_stream_stop)
      reg_wr(A_QUOTA + 12'(tenant), value);
  endtask

  // Misses four cycles apart against QUOTA writes three cycles apart, so
  // three decisions in a row fall once on every cycle of the write
  task automatic misses_under_writes(int tenant, bit [39:0] lines [$], int bank, int written, bit [31:0] value);
    quota_stream_stop = 0;
    fork
      quota_stream(written, value);
      begin
        idle(2);
        train_chain(tenant, lines, bank, 4);
        idle(8);
        quota_stream_stop = 1;
      end
    join
  endtask

  // Handshakes of a tenant and address in the log
  function automatic int logged(bit [3:0] tenant, bit [39:0] addr);
    int count;
    count = 0;
    foreach (pf_log_addr[i])
      if (pf_log_addr[i] == addr && pf_log_tenant[i] == tenant)
        count++;
    return count;
  endfunction

  task automatic finish_test();
    drain(400);
    if (model.outstanding_required() != 0)
      fail($sformatf("%0d required prefetches never issued", model.outstanding_required()));
    if (exact_run && !model.exact)
      fail({"model left exact mode: ", model.lenient_reason});
    $display("SUMMARY test=%s edges=%0d misses=%0d matched=%0d prefetches=%0d expected=%0d optional=%0d filter_drops=%0d alloc_drops=%0d exact=%0d",
             test_name, edge_count, misses_seen, model.misses_matched, pf_handshakes, model.candidates_expected,
             model.candidates_optional, model.filter_drops_expected, model.alloc_drops_expected, model.exact);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (max_cycles > 0);
    wait (edge_count >= max_cycles);
    fail($sformatf("watchdog at %0d cycles", max_cycles));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // ------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------
  // Line of a tenant in a bank and one of the tenant's own sets
  function automatic bit [39:0] own_line(int tenant, int bank = -1);
    int chosen;
    chosen = (bank < 0) ? int'($urandom % 8) : bank;
    return fresh_addr(chosen, tenant * 16 + int'($urandom % 16));
  endfunction

  task automatic open_slots(int count, int first = 0);
    for (int k = first; k < first + count; k++)
      slot_write(k, 1, ctx_of(k));
    idle(40);
  endtask

  // Trigger with three successors and its own spacer line
  typedef struct {
    bit [39:0] trigger;
    bit [39:0] spacer;
    bit [39:0] successors [3];
  } pattern_t;

  function automatic pattern_t new_pattern(int tenant, int bank = -1);
    pattern_t p;
    p.trigger = own_line(tenant, bank);
    p.spacer = own_line(tenant);
    for (int i = 0; i < 3; i++)
      p.successors[i] = own_line(tenant);
    return p;
  endfunction

  task automatic train_pattern(int tenant, pattern_t p, int gap, int context_id = -1);
    bit [39:0] list [$];
    list.delete();
    for (int i = 0; i < 3; i++)
      list.push_back(p.successors[i]);
    build_row(tenant, p.trigger, list, p.spacer, gap, context_id);
  endtask

  // ----------------------------------------------------------
  // Sustained workload, one miss per cycle over 16 tenants
  // ----------------------------------------------------------
  task automatic test_workload();
    bit [39:0] nodes [16][48];
    int position [16];
    bit [31:0] data;
    longint drops_before;
    longint drops_after;
    longint window_start;
    longint window_end;
    longint misses_start;
    longint misses_end;
    longint pf_start;
    longint pf_end;
    bit stop;
    int figure_misses;
    int figure_prefetches;
    bit [31:0] burst_train_drops;

    exact_run = 0;
    max_cycles = 24000;
    wait_sweep();
    open_slots(16);
    for (int k = 0; k < 16; k++) begin
      position[k] = 0;
      for (int n = 0; n < 48; n++)
        nodes[k][n] = fresh_addr(int'($urandom % 8), int'($urandom % 256));
    end
    fb_mode = 1;
    fb_percent = 100;
    fb_useful_percent = 60;
    fb_mask = '1;
    ready_mode = 1;
    stop = 0;

    fork
      begin
        int cycle;
        cycle = 0;
        while (!stop) begin
          int tenant;
          tenant = cycle % 16;
          position[tenant] = (position[tenant] + 1 + int'($urandom % 3)) % 48;
          miss(nodes[tenant][position[tenant]], ctx_of(tenant));
          cycle++;
        end
      end
      begin
        idle(3500);
        drops_before = 0;
        for (int b = 0; b < 8; b++) begin
          reg_rd(A_BANK + 12'(32 * b) + 12'h10, data);
          drops_before += data;
        end
        window_start = edge_count;
        misses_start = misses_seen;
        pf_start = pf_handshakes;
        idle(4000);
        window_end = edge_count;
        misses_end = misses_seen;
        pf_end = pf_handshakes;
        drops_after = 0;
        for (int b = 0; b < 8; b++) begin
          reg_rd(A_BANK + 12'(32 * b) + 12'h10, data);
          drops_after += data;
        end
        reg_rd(A_UNMATCHED, data);
        for (int b = 0; b < 8; b++)
          reg_rd(A_BANK + 12'(32 * b) + 12'(b), data);
        stop = 1;
      end
    join

    figure_misses = int'(((misses_end - misses_start - (drops_after - drops_before)) * 1000 +
                          (window_end - window_start) / 2) / (window_end - window_start));
    figure_prefetches = int'(((pf_end - pf_start) * 1000 + (window_end - window_start) / 2) /
                             (window_end - window_start));
    $display("window %0d cycles: %0d misses, %0d lookups dropped, %0d prefetches", window_end - window_start,
             misses_end - misses_start, drops_after - drops_before, pf_end - pf_start);
    $display("FIGURE misses_per_kcycle %0d", figure_misses);
    $display("FIGURE prefetches_per_kcycle %0d", figure_prefetches);
    fb_mode = 0;

    // Counts of every tenant, read away from an epoch end
    idle(100);
    while ((edge_count - release_edge) % 4096 < 100 || (edge_count - release_edge) % 4096 > 3900)
      @(negedge clk);
    for (int k = 0; k < 16; k++) begin
      reg_rd(A_ISSUED + 12'(k), data);
      if (data == 0)
        fail($sformatf("ISSUED[%0d] is zero after the workload", k));
      reg_rd(A_USEFUL + 12'(k), data);
    end

    // A burst into one bank fills its queues, training pairs go first
    idle(200);
    for (int i = 0; i < 240; i++)
      miss(fresh_addr(3, int'($urandom % 256)), ctx_of(i % 16));
    idle(200);
    reg_rd(A_BANK + 12'(32 * 3) + 12'h11, burst_train_drops);
    if (burst_train_drops == 0)
      fail("no training pair dropped in a burst of one miss per cycle into bank 3");
    reg_rd(A_BANK + 12'(32 * 3) + 12'h10, data);
    if (data >= burst_train_drops)
      fail($sformatf("burst into bank 3 dropped %0d lookups and %0d training pairs", data, burst_train_drops));
    reg_rd(A_BANK + 12'(32 * 3) + 12'h12, data);
  endtask

  // ----------------------------------------------------------
  // Miss to first prefetch through each bank, bank 7 last
  // ----------------------------------------------------------
  task automatic test_latency();
    bit [39:0] x;
    bit [39:0] y;
    bit [39:0] z;
    max_cycles = 8000;
    wait_sweep();
    open_slots(1);
    for (int b = 0; b < 8; b++) begin
      x = own_line(0, b);
      y = own_line(0, (b + 3) % 8);
      z = own_line(0, (b + 5) % 8);
      miss_gap(x, ctx_of(0), 20);
      miss_gap(y, ctx_of(0), 20);
      miss_gap(z, ctx_of(0), 20);
      miss_gap(x, ctx_of(0), 20);
      miss_gap(y, ctx_of(0), 20);
      miss_gap(z, ctx_of(0), 40);
      probe_addr = y;
      probe_miss_edge = edge_count + 1;
      probe_latency = -1;
      probe_armed = 1;
      miss_gap(x, ctx_of(0), 40);
      if (probe_armed)
        fail($sformatf("no prefetch of %h through bank %0d", y, b));
      else if (probe_latency != EDGE_PF_OUT)
        fail($sformatf("miss to prefetch through bank %0d took %0d cycles, the pipeline gives %0d", b,
                       probe_latency, EDGE_PF_OUT));
      $display("bank %0d: miss to prefetch %0d cycles", b, probe_latency);
      if (b == 7 && !probe_armed)
        $display("FIGURE miss_to_prefetch_cycles %0d", probe_latency);
      probe_armed = 0;
    end
  endtask

  // ----------------------------------------------------------
  // Register map, access and acknowledge latency
  // ----------------------------------------------------------
  task automatic test_registers();
    bit [31:0] data;
    bit done;
    bit [11:0] unmapped [$];
    pattern_t p;
    max_cycles = 9000;

    // Reset values, the first request waits for the sweep
    reg_rd(A_QUOTA + 12'd3, data);
    for (int k = 0; k < 16; k++)
      reg_rd(A_SLOT + 12'(k), data);
    for (int k = 0; k < 16; k++)
      reg_rd(A_QUOTA + 12'(k), data);
    for (int a = 12'h020; a <= 12'h024; a++)
      reg_rd(12'(a), data);
    for (int k = 0; k < 16; k++) begin
      reg_rd(A_ISSUED + 12'(k), data);
      reg_rd(A_USEFUL + 12'(k), data);
    end

    // Traffic so that counters move
    open_slots(2);
    p = new_pattern(1);
    train_pattern(1, p, 6);
    miss_gap(p.trigger, ctx_of(1), 30);
    for (int i = 0; i < 5; i++)
      miss_gap(own_line(3), 10'h3F0 + 10'(i), 5);
    fb_mode = 1;
    fb_percent = 30;
    fb_useful_percent = 60;
    idle(100);
    fb_mode = 0;
    idle(40);

    // Counters of every bank, acknowledged in cycle n+5
    for (int b = 0; b < 8; b++)
      read_bank_counters(b);
    for (int b = 0; b < 8; b++)
      for (int a = 21; a < 32; a++)
        reg_rd(A_BANK + 12'(32 * b) + 12'(a), data);

    // Field widths of the writable registers
    for (int k = 0; k < 16; k++)
      reg_wr(A_QUOTA + 12'(k), 32'hFFFF_F800 | 32'(k * 67));
    for (int k = 0; k < 16; k++)
      reg_rd(A_QUOTA + 12'(k), data);
    for (int k = 0; k < 16; k++)
      reg_wr(A_QUOTA + 12'(k), 32'h400);
    reg_wr(A_THRESHOLD, 32'hFFFF_FFF3);
    reg_rd(A_THRESHOLD, data);
    reg_wr(A_THRESHOLD, 32'h0);
    slot_write(5, 1, 10'h3FF);
    reg_wr(A_SLOT + 12'd6, 32'h7FFF_FC00);
    reg_rd(A_SLOT + 12'd5, data);
    reg_rd(A_SLOT + 12'd6, data);

    // Read-only and unmapped addresses
    unmapped = '{12'h022, 12'h023, 12'h024, 12'h033, 12'h041, 12'h105, 12'h110, 12'h1F4};
    foreach (unmapped[i])
      reg_wr(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_rd(unmapped[i], data);
    unmapped = '{12'h025, 12'h02F, 12'h050, 12'h0FF, 12'h200, 12'h7FF, 12'hFFF, 12'h02A};
    foreach (unmapped[i]) begin
      reg_wr(unmapped[i], 32'hA5A5_A5A5);
      reg_rd(unmapped[i], data);
    end

    // Requests back to back with reg_req held high
    for (int k = 0; k < 16; k++)
      reg_access(0, A_QUOTA + 12'(k), '0, data, done, 1);
    for (int b = 0; b < 8; b++)
      reg_access(0, A_BANK + 12'(32 * b) + 12'h14, '0, data, done, 1);
    reg_access(0, A_UNMAPPED, '0, data, done, 0);

    // Epoch length last, since it moves the epoch boundaries
    reg_wr(A_EPOCH, 32'hFFFF_0020);
    reg_rd(A_EPOCH, data);
    reg_wr(A_EPOCH, 32'h0000_0005);
    reg_rd(A_EPOCH, data);
  endtask

  // ----------------------------------------------------------
  // Random traffic over a few tenants, for the reset runs
  // ----------------------------------------------------------
  bit traffic_stop = '0;

  task automatic random_traffic(int tenants, int percent, bit [39:0] lines [$]);
    while (!traffic_stop) begin
      if (rst_n && ($urandom % 100) < percent) begin
        int tenant;
        tenant = int'($urandom % tenants);
        miss_valid = 1;
        miss_addr = lines[$urandom % lines.size()];
        miss_ctx = ctx_of(tenant);
      end else begin
        miss_valid = 0;
      end
      @(negedge clk);
    end
    miss_valid = 0;
  endtask

  task automatic random_reads(int count);
    bit [31:0] data;
    bit done;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      bit [11:0] addr;
      case ($urandom % 4)
        0: addr = A_BANK + 12'(32 * ($urandom % 8)) + 12'($urandom % 21);
        1: addr = A_ISSUED + 12'($urandom % 16);
        2: addr = A_USEFUL + 12'($urandom % 16);
        default: addr = A_UNMATCHED;
      endcase
      reg_access(0, addr, '0, data, done);
      idle(int'($urandom % 8));
    end
  endtask

  // Short exact check that training and replay work after a reset
  task automatic exact_round(int tenant);
    pattern_t p;
    p = new_pattern(tenant);
    train_pattern(tenant, p, 6);
    idle(30);
    miss_gap(p.trigger, ctx_of(tenant), 30);
    check_occupancy(tenant);
  endtask

  // Accesses on every port in the first cycle after a reset; the
  // register request is a SLOT write, which waits for the sweep. The
  // same miss and feedback in the two cycles before it must be ignored.
  task automatic release_with_accesses(int slot);
    bit [31:0] rdata;
    bit done;
    @(negedge clk);
    rst_n = 1;
    fb_mode = 3;
    pf_ready = 1;
    for (int cycle = 1; cycle <= FIRST_EDGE; cycle++) begin
      miss_valid = 1;
      miss_addr = own_line(0);
      miss_ctx = 10'h3EE;
      fb_valid = 1;
      fb_tenant = 4'd5;
      fb_useful = 1;
      if (cycle < FIRST_EDGE)
        @(negedge clk);
    end
    fork
      begin
        @(negedge clk);
        miss_valid = 0;
        fb_valid = 0;
        fb_useful = 0;
      end
    join_none
    reg_access(1, A_SLOT + 12'(slot), {1'b1, 21'b0, ctx_of(slot)}, rdata, done);
    if (!done)
      fail("SLOT write in the first cycle after reset not acknowledged");
    fb_mode = 0;
  endtask

  // Minimum reset in each cycle from n to n+6 of a bank counter read
  // started at edge n. The bank answers in n+3, the registered OR holds the
  // value in n+4 and reg_rdata carries it in n+5, so every stage is cut
  // once. Bank 7 takes the reset after the negedge and has its fresh read
  // as the first request after reset.
  task automatic reset_read_phases(int tenant);
    int banks [2] = '{0, 7};
    bit [31:0] data;
    bit done;
    longint start_edge;
    foreach (banks[i]) begin
      bit [11:0] counter;
      counter = A_BANK + 12'(32 * banks[i]) + 12'(tenant);
      for (int delay = 0; delay <= 6; delay++) begin
        bit [39:0] triggers [$];

        // Known count
        triggers.delete();
        for (int t = 0; t < 3; t++)
          triggers.push_back(own_line(tenant, banks[i]));
        train_chain(tenant, triggers, banks[i]);
        idle(20);
        reg_rd(counter, data);
        if (data == 0 || (model.exact && int'(data) != model.recount(banks[i], tenant)))
          fail($sformatf("OCC[%0d][%0d] read %0d before the reset, recount of the model %0d", banks[i], tenant,
                         data, model.recount(banks[i], tenant)));

        // Read cut by the reset
        start_edge = edge_count + 1;
        fork
          reg_access(0, counter, '0, data, done);
        join_none
        repeat (delay) @(posedge clk);
        apply_hold(RESET_MIN, (i == 0) ? 0.2 : 0.6);
        disable fork;
        reg_req = 0;
        if (reg_start != start_edge)
          fail($sformatf("read of %h started at edge %0d, not %0d", counter, reg_start, start_edge));

        // First request after reset, then a fresh read
        if (i == 0) begin
          release_with_accesses(tenant);
          reg_rd(counter, data);
        end else begin
          @(negedge clk);
          rst_n = 1;
          idle(FIRST_EDGE - 1);
          reg_rd(counter, data);
          slot_write(tenant, 1, ctx_of(tenant));
        end
        if (data != 0)
          fail($sformatf("OCC[%0d][%0d] read %0d after a reset in cycle n+%0d of a read", banks[i], tenant, data,
                         delay));
        idle(40);
      end
    end
  endtask

  // ----------------------------------------------------------
  // Reset in mid-traffic, in a register transfer and a pf transfer
  // ----------------------------------------------------------
  task automatic test_reset_mid();
    bit [39:0] lines [$];
    bit [31:0] data;
    bit done;
    pattern_t p [4];
    int length;
    max_cycles = 26000;
    wait_sweep();
    open_slots(4);
    for (int k = 0; k < 4; k++) begin
      p[k] = new_pattern(k);
      train_pattern(k, p[k], 6);
      lines.push_back(p[k].trigger);
      lines.push_back(p[k].spacer);
      for (int i = 0; i < 3; i++)
        lines.push_back(p[k].successors[i]);
    end
    idle(50);

    // Dense traffic with feedback and random pf_ready, then a SLOT
    // write that is cut by the reset while pf holds a request
    traffic_stop = 0;
    ready_mode = 2;
    ready_percent = 60;
    fb_mode = 1;
    fb_percent = 30;
    fb_useful_percent = 50;
    fork
      random_traffic(4, 80, lines);
      random_reads(1000);
      begin
        idle(700);
        fork
          reg_access(1, A_SLOT + 12'd1, {1'b1, 21'b0, 10'h2AA}, data, done);
        join_none
        idle(40);
        ready_mode = 3;
        pf_ready = 0;
        wait (pf_valid);
        idle(3);
        length = RESET_MIN + int'($urandom % 6);
        apply_hold(length, 0.2);
        traffic_stop = 1;
      end
    join
    disable fork;
    reg_req = 0;
    ready_mode = 1;
    release_with_accesses(1);
    reg_rd(A_UNMATCHED, data);
    reg_rd(A_USEFUL + 12'd5, data);
    if (data != 1)
      fail($sformatf("feedback in the first cycle after reset counted %0d times", data));
    reg_rd(A_UNMAPPED, data);
    for (int k = 0; k < 16; k++) begin
      reg_rd(A_ISSUED + 12'(k), data);
      reg_rd(A_USEFUL + 12'(k), data);
    end
    for (int k = 0; k < 4; k++)
      reg_rd(A_SLOT + 12'(k), data);
    for (int k = 0; k < 4; k++)
      check_occupancy(k);
    read_bank_counters(3);
    idle(40);

    // Old lines of the slot no longer replay
    for (int i = 0; i < lines.size(); i++)
      miss_gap(lines[i], ctx_of(1), 6);
    for (int i = 0; i < lines.size(); i++)
      miss_gap(lines[i], ctx_of(0), 6);
    exact_round(1);

    // Minimum reset while a bank counter read is in flight and pf is held
    p[1] = new_pattern(1);
    train_pattern(1, p[1], 6);
    idle(1100);
    ready_mode = 0;
    miss_gap(p[1].trigger, ctx_of(1), 20);
    if (!pf_valid)
      fail("no request presented before the second reset");
    fork
      reg_access(0, A_BANK + 12'(32 * 6) + 12'h13, '0, data, done);
    join_none
    idle(2);
    apply_hold(RESET_MIN, 0.6);
    disable fork;
    reg_req = 0;
    ready_mode = 1;
    release_with_accesses(2);
    reg_rd(A_UNMATCHED, data);
    idle(40);
    exact_round(2);

    // Minimum reset at each cycle of a bank counter read
    reset_read_phases(2);

    // In test mode rst_n drives the reset without the synchronizer. The
    // block leaves reset up to two edges before the monitor assumes, so
    // no request starts until the sweep is surely over.
    test_mode = 1;
    idle(4);
    apply_hold(RESET_MIN, 0.4);
    @(negedge clk);
    rst_n = 1;
    idle(FIRST_START + 20);
    reg_rd(A_UNMATCHED, data);
    open_slots(1, 3);
    exact_round(3);
    test_mode = 0;
    idle(20);
  endtask

  // Assert rst_n inside a cycle and hold it for the given edges; the
  // caller releases it.
  task automatic apply_hold(int cycles, real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 0;
    reset_generation++;
    repeat (cycles) @(posedge clk);
  endtask

  // ----------------------------------------------------------
  // Minimum reset at a random cycle from random traffic
  // ----------------------------------------------------------
  task automatic test_reset_random();
    bit [31:0] data;
    bit [39:0] lines [$];
    max_cycles = 20000;
    for (int round = 0; round < 3; round++) begin
      int tenants;
      tenants = 2 + int'($urandom % 3);
      if (round == 0)
        wait_sweep();
      open_slots(tenants);
      lines.delete();
      for (int i = 0; i < 12; i++)
        lines.push_back(own_line(int'($urandom % tenants)));
      traffic_stop = 0;
      ready_mode = 2;
      ready_percent = 30 + int'($urandom % 71);
      fb_mode = 1;
      fb_percent = 20;
      fb_useful_percent = 50;
      fork
        random_traffic(tenants, 30 + int'($urandom % 71), lines);
        random_reads(1000);
        begin
          idle(200 + int'($urandom % 600));
          apply_hold(RESET_MIN, 0.05 + 0.6 * real'($urandom % 100) / 100.0);
          traffic_stop = 1;
        end
      join
      disable fork;
      reg_req = 0;
      ready_mode = 1;
      release_with_accesses(0);
      reg_rd(A_UNMATCHED, data);
      reg_rd(A_USEFUL + 12'd5, data);
      idle(40);
      exact_round(0);
      for (int k = 0; k < tenants; k++)
        check_occupancy(k);
      if (round < 2) begin
        apply_hold(RESET_MIN, 0.05 + 0.6 * real'($urandom % 100) / 100.0);
        @(negedge clk);
        rst_n = 1;
        wait_sweep();
      end
    end
  endtask

  // ----------------------------------------------------------
  // Slot reassignment with candidates and feedback in flight
  // ----------------------------------------------------------
  task automatic test_reassign();
    localparam int X = 5;
    int neighbours [4];
    pattern_t own [3];
    pattern_t near [4];
    pattern_t fresh;
    bit [31:0] data;
    bit ack_done;
    bit [9:0] new_ctx;
    max_cycles = 24000;
    new_ctx = 10'h2C5;
    neighbours = '{4, 7, 1, 13};
    wait_sweep();
    slot_write(X, 1, ctx_of(X));
    foreach (neighbours[n])
      slot_write(neighbours[n], 1, ctx_of(neighbours[n]));
    idle(40);
    for (int j = 0; j < 3; j++) begin
      own[j] = new_pattern(X, j);
      train_pattern(X, own[j], 4);
    end
    foreach (neighbours[n]) begin
      near[n] = new_pattern(neighbours[n], 4 + n);
      train_pattern(neighbours[n], near[n], 4);
    end
    idle(1100);

    // Candidates of the slot until pf holds one of them, then a few of
    // each neighbour that sit behind it
    fb_mode = 1;
    fb_percent = 20;
    fb_useful_percent = 70;
    fb_mask = 16'h20B2;
    ready_mode = 3;
    pf_ready = 1;
    for (int j = 0; j < 3; j++)
      miss_gap(own[j].trigger, ctx_of(X), 4);
    for (int i = 0; i < 200 && !(pf_valid && pf_tenant == 4'(X)); i++)
      @(negedge clk);
    pf_ready = 0;
    if (!(pf_valid && pf_tenant == 4'(X)))
      fail("no request of the slot presented before its write");
    foreach (neighbours[n])
      miss_gap(near[n].trigger, ctx_of(neighbours[n]), 4);
    idle(12);

    // Slot write with pf_ready low; the neighbours go on training
    ack_done = 0;
    fork
      begin
        slot_write(X, 1, new_ctx);
        ack_done = 1;
        fb_mask = 16'h2092;
      end
      begin
        idle(10);
        for (int i = 0; i < 120; i++)
          miss_gap(own_line(neighbours[i % 4]), ctx_of(neighbours[i % 4]), 12);
      end
      begin
        idle(FLUSH_BOUND + 200);
        if (ack_done)
          fail("SLOT write acknowledged while pf held a request of the slot");
        pf_ready = 1;
        ready_mode = 1;
      end
    join
    fb_mode = 0;
    idle(40);

    // Nothing of the old context is left
    reg_rd(A_ISSUED + 12'(X), data);
    if (data != 0)
      fail($sformatf("ISSUED[%0d] is %0d after the reassignment", X, data));
    reg_rd(A_USEFUL + 12'(X), data);
    reg_rd(A_THROTTLE, data);
    reg_rd(A_SLOT + 12'(X), data);
    check_occupancy(X);
    foreach (neighbours[n])
      check_occupancy(neighbours[n]);
    for (int j = 0; j < 3; j++) begin
      miss_gap(own[j].trigger, new_ctx, 8);
      miss_gap(own[j].trigger, ctx_of(X), 8);
    end
    reg_rd(A_UNMATCHED, data);

    // The new context trains and replays from scratch
    fresh = new_pattern(X);
    train_pattern(X, fresh, 8, int'(new_ctx));
    miss_gap(fresh.trigger, new_ctx, 30);
    check_occupancy(X);
    reg_rd(A_ISSUED + 12'(X), data);
    slow_sweep(X, new_ctx, 10'h2D9, 4);
    slow_sweep(X, 10'h2D9, 10'h2DA, 7);
    queued_requests();
  endtask

  // Requests that wait in the queues of bank 7 keep their own payload,
  // and lookups of tenant 4 that wait in the lookup queue when the flush
  // of slot 5 arrives are served. Both need requests closer together
  // than the model follows, so the model leaves exact mode here and the
  // checks are the test's own.
  task automatic queued_requests();
    localparam int BANK = 7;
    localparam int PAIRS = 12;
    localparam int PROBES = 16;
    bit [39:0] trigger [PAIRS];
    bit [39:0] successor [PAIRS];
    bit [39:0] probe [PROBES];
    bit [39:0] target [PROBES];
    bit [39:0] filler [8];
    bit [39:0] list [$];
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit        acknowledged;
    int        cursor;
    int        served;

    // Triggers of tenant 7 with a way and no row, triggers of tenant 4
    // with a row of one successor, and lines of tenant 4 to keep bank 7
    // busy
    cursor = 16;
    for (int i = 0; i < PAIRS; i++) begin
      cursor = empty_set(BANK, cursor + 1);
      trigger[i] = fresh_addr(BANK, cursor);
      successor[i] = fresh_addr(i % 7, 200 + i);
      list.push_back(trigger[i]);
    end
    train_chain(7, list, BANK);
    for (int i = 0; i < PROBES; i++) begin
      cursor = empty_set(BANK, cursor + 1);
      probe[i] = fresh_addr(BANK, cursor);
      target[i] = fresh_addr(i % 7, 180 + i);
      for (int round = 0; round < 2; round++) begin
        miss_gap(probe[i], ctx_of(4), 4);
        miss_gap(target[i], ctx_of(4), 4);
        miss_gap(spare_line(BANK), ctx_of(4), 4);
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (i % 4 == 0)
        cursor = empty_set(BANK, cursor + 1);
      filler[i] = fresh_addr(BANK, cursor);
    end
    idle(40);
    check_occupancy(7);
    check_occupancy(4);

    exact_run = 0;
    pf_log_addr.delete();
    pf_log_tenant.delete();
    pf_logging = 1;

    // One miss per cycle, so the pairs queue behind the lookups; the
    // bank serves one miss in three cycles and the queue holds eight
    reg_rd(A_BANK + 12'(32 * BANK) + 12'h11, drops_before);
    for (int i = 0; i < PAIRS; i++) begin
      miss(trigger[i], ctx_of(7));
      miss(successor[i], ctx_of(7));
    end
    idle(100);
    reg_rd(A_BANK + 12'(32 * BANK) + 12'h11, drops_after);
    if (drops_after != drops_before)
      fail($sformatf("%0d of %0d training pairs of a burst dropped", drops_after - drops_before, PAIRS));
    for (int i = 0; i < PAIRS; i++)
      miss_gap(trigger[i], ctx_of(7), 10);
    idle(100);
    for (int i = 0; i < PAIRS; i++)
      if (logged(4'd7, successor[i]) == 0)
        fail($sformatf("trigger %h of a burst pair does not replay its successor %h", trigger[i], successor[i]));

    // The lookups fill their queue through the flush of slot 13 and keep
    // it full at one per cycle, so the probes wait there when the flush
    // of slot 5 starts just after the first acknowledge
    acknowledged = 0;
    fork
      begin
        int j;
        j = 0;
        while (!acknowledged) begin
          miss(filler[j % 8], ctx_of(4));
          j++;
        end
        for (int i = 0; i < PROBES; i++)
          miss(probe[i], ctx_of(4));
      end
      begin
        slot_write(13, 1, ctx_of(13));
        acknowledged = 1;
        reg_rd(A_BANK + 12'(32 * BANK) + 12'h10, drops_before);
        slot_write(5, 1, 10'h2DB);
      end
    join
    idle(200);
    reg_rd(A_BANK + 12'(32 * BANK) + 12'h10, drops_after);
    pf_logging = 0;
    served = 0;
    for (int i = 0; i < PROBES; i++)
      if (logged(4'd4, target[i]) != 0)
        served++;
    if (served != PROBES - int'(drops_after - drops_before))
      fail($sformatf("%0d of %0d probes of tenant 4 replayed with %0d dropped across the flush of slot 5",
                     served, PROBES, drops_after - drops_before));
    $display("probes across the flush of slot 5: %0d replayed, %0d dropped", served, drops_after - drops_before);

    for (int b = 0; b < BANK; b++)
      queued_pairs(b);
  endtask

  // The burst of training pairs in each other bank, so that every slot of
  // each training queue holds a pair while later pairs are written. The
  // triggers take sets that this test leaves empty.
  task automatic queued_pairs(int bank);
    localparam int PAIRS = 12;
    bit [39:0] trigger [PAIRS];
    bit [39:0] successor [PAIRS];
    bit [39:0] list [$];
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    int        cursor;

    cursor = 32;
    for (int i = 0; i < PAIRS; i++) begin
      cursor = empty_set(bank, cursor + 1);
      trigger[i] = fresh_addr(bank, cursor);
      successor[i] = fresh_addr(other_bank(bank, i), 200 + i);
      list.push_back(trigger[i]);
    end
    train_chain(7, list, bank);
    idle(40);

    pf_log_addr.delete();
    pf_log_tenant.delete();
    pf_logging = 1;
    reg_rd(A_BANK + 12'(32 * bank) + 12'h11, drops_before);
    for (int i = 0; i < PAIRS; i++) begin
      miss(trigger[i], ctx_of(7));
      miss(successor[i], ctx_of(7));
    end
    idle(100);
    reg_rd(A_BANK + 12'(32 * bank) + 12'h11, drops_after);
    if (drops_after != drops_before)
      fail($sformatf("%0d of %0d training pairs of a burst dropped in bank %0d", drops_after - drops_before, PAIRS,
                     bank));
    for (int i = 0; i < PAIRS; i++)
      miss_gap(trigger[i], ctx_of(7), 10);
    idle(100);
    pf_logging = 0;
    for (int i = 0; i < PAIRS; i++)
      if (logged(4'd7, successor[i]) == 0)
        fail($sformatf("trigger %h of a burst pair does not replay its successor %h in bank %0d", trigger[i],
                       successor[i], bank));
  endtask

  // Training pairs into one bank all through a flush slow its sweep down,
  // and the acknowledge must still wait for it. The renamed slot then
  // misses at once on a trigger in the last set that the bank sweeps.
  // The load keeps to sets that hold nothing of the slot.
  task automatic slow_sweep(int slot, bit [9:0] context_id, bit [9:0] renamed, int bank);
    bit [39:0] trigger;
    bit [39:0] successors [$];
    bit [39:0] load [$];
    bit acknowledged;
    trigger = fresh_addr(bank, 255);
    for (int i = 0; i < 3; i++)
      successors.push_back(own_line(slot));
    build_row(slot, trigger, successors, own_line(slot), 6, int'(context_id));
    for (int i = 0; i < 48; i++)
      load.push_back(fresh_addr(bank, 128 + int'($urandom % 72)));
    idle(40);
    acknowledged = 0;
    fork
      begin
        slot_write(slot, 1, renamed);
        acknowledged = 1;
      end
      begin
        idle(4);
        for (int i = 0; !acknowledged; i++)
          miss_gap(load[i % 48], ctx_of(4), 8);
      end
    join
    miss_gap(trigger, renamed, 40);
    check_occupancy(slot);
  endtask

  // ----------------------------------------------------------
  // pf_ready low for a long time with a slot write in the middle
  // ----------------------------------------------------------
  task automatic test_backpressure();
    pattern_t p [2][8];
    bit [31:0] data;
    int occupancy_before;
    int occupancy_after;
    int outq_drops;
    longint write_edge;
    max_cycles = 20000;
    wait_sweep();
    open_slots(4);
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < 8; j++) begin
        p[k][j] = new_pattern(k, 7);
        train_pattern(k, p[k][j], 6);
      end
    for (int i = 0; i < 24; i++)
      miss_gap(own_line(3), ctx_of(3), 6);
    idle(1100);

    ready_mode = 0;
    occupancy_before = 0;
    for (int b = 0; b < 8; b++) begin
      reg_rd(A_BANK + 12'(32 * b) + 12'd0, data);
      occupancy_before += data;
    end
    fork
      begin
        idle(150);
        write_edge = edge_count;
        slot_write(3, 1, 10'h1D3);
        $display("SLOT write with pf_ready low acknowledged after %0d cycles", edge_count - write_edge);
      end
      begin
        for (int i = 0; i < 16; i++)
          miss_gap(p[i % 2][i / 2].trigger, ctx_of(i % 2), 10);
        for (int i = 0; i < 60; i++)
          miss_gap(own_line(0), ctx_of(0), 10);
      end
    join
    idle(40);
    occupancy_after = 0;
    for (int b = 0; b < 8; b++) begin
      reg_rd(A_BANK + 12'(32 * b) + 12'd0, data);
      occupancy_after += data;
    end
    if (occupancy_after <= occupancy_before)
      fail($sformatf("training stopped with pf_ready low: occupancy %0d then %0d", occupancy_before,
                     occupancy_after));
    outq_drops = 0;
    for (int b = 0; b < 8; b++) begin
      reg_rd(A_BANK + 12'(32 * b) + 12'h13, data);
      outq_drops += data;
    end
    if (outq_drops == 0)
      fail("no output-queue drop counted with pf_ready low");
    if (edge_count - write_edge < 500)
      fail("pf_ready was not held low across the slot write");
    ready_mode = 1;
    idle(300);
    check_occupancy(3);
    check_occupancy(0);
    check_occupancy(1);
    output_queue_fill();
  endtask

  // With pf_ready low from an empty block, the candidates of one bank
  // fill the pf register, the issue queue, their landing buffer and the
  // output queue, 1 + 16 + 6 + 8 = 31, in candidate order. Every later
  // candidate is dropped and counted in OUTQ_DROP, and once pf_ready
  // rises exactly those 31 are issued.
  task automatic output_queue_fill();
    localparam int BANK = 7;
    localparam int HELD = 1 + ISSUE_DEPTH + LAND_DEPTH + OUTQ_DEPTH;
    pattern_t  p [11];
    bit [39:0] order [$];
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    int        cursor;
    cursor = 100;
    for (int j = 0; j < 11; j++) begin
      cursor = empty_set(BANK, cursor + 1);
      p[j] = new_pattern(0);
      p[j].trigger = fresh_addr(BANK, cursor);
      train_pattern(0, p[j], 6);
      for (int i = 2; i >= 0; i--)
        order.push_back(p[j].successors[i]);
    end
    idle(1100);

    reg_rd(A_BANK + 12'(32 * BANK) + 12'h13, drops_before);
    ready_mode = 0;
    idle(4);
    pf_log_addr.delete();
    pf_log_tenant.delete();
    pf_logging = 1;
    for (int j = 0; j < 11; j++)
      miss_gap(p[j].trigger, ctx_of(0), 8);
    idle(60);
    reg_rd(A_BANK + 12'(32 * BANK) + 12'h13, drops_after);
    if (drops_after - drops_before != 33 - HELD)
      fail($sformatf("OUTQ_DROP rose by %0d with %0d candidates held, expected %0d", drops_after - drops_before, HELD,
                     33 - HELD));
    ready_mode = 1;
    idle(120);
    pf_logging = 0;
    if (pf_log_addr.size() != HELD)
      fail($sformatf("%0d requests issued after pf_ready rose, expected %0d", pf_log_addr.size(), HELD));
    for (int i = 0; i < pf_log_addr.size() && i < HELD; i++)
      if (pf_log_addr[i] != order[i])
        fail($sformatf("request %0d after pf_ready rose is %h, expected %h", i, pf_log_addr[i], order[i]));
    check_occupancy(0);
  endtask

  // ----------------------------------------------------------
  // Quota and row contention, and a flush with training into the
  // sets that it sweeps
  // ----------------------------------------------------------
  task automatic train_into(int tenant, bit [39:0] triggers [$], int gap);
    bit [39:0] tail;
    foreach (triggers[i])
      miss_gap(triggers[i], ctx_of(tenant), gap);
    tail = own_line(tenant);
    miss_gap(tail, ctx_of(tenant), gap);
  endtask

  task automatic test_quota();
    localparam int U = 1;
    localparam int O = 2;
    localparam int X = 3;
    localparam int Z = 4;
    localparam int T = 5;
    bit [39:0] list [$];
    bit [39:0] u_lines [6];
    bit [39:0] o_lines [8];
    bit [39:0] u_next [6];
    bit [39:0] o_next [8];
    bit [31:0] data;
    int shared_set [3];
    max_cycles = 110000;
    wait_sweep();
    open_slots(16);
    full_bank();
    for (int b = 0; b < 8; b++) begin
      quota_edges(b);
      choices_under_writes(b);
    end

    reg_wr(A_QUOTA + 12'(O), 32'd1);
    reg_wr(A_QUOTA + 12'(X), 32'd0);
    idle(20);
    shared_set = '{200, 201, 202};

    // Set A: U owns both rows, O takes the free ways but gets no row
    for (int i = 0; i < 2; i++) begin
      u_lines[i] = fresh_addr(7, shared_set[0]);
      u_next[i] = own_line(U, 6);
    end
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 2; i++) begin
        miss_gap(u_lines[i], ctx_of(U), 6);
        miss_gap(u_next[i], ctx_of(U), 6);
      end
    for (int i = 0; i < 3; i++) begin
      o_lines[i] = fresh_addr(7, shared_set[0]);
      o_next[i] = own_line(O, 6);
    end
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 2; i++) begin
        miss_gap(o_lines[i], ctx_of(O), 6);
        miss_gap(o_next[i], ctx_of(O), 6);
      end
    miss_gap(o_lines[2], ctx_of(O), 6);
    miss_gap(o_next[2], ctx_of(O), 6);
    idle(1100);
    for (int i = 0; i < 2; i++) begin
      miss_gap(u_lines[i], ctx_of(U), 20);
      miss_gap(o_lines[i], ctx_of(O), 20);
    end

    // Set B: O fills it with rows, U evicts the oldest O way and takes
    // an O row
    for (int i = 3; i < 7; i++) begin
      o_lines[i] = fresh_addr(7, shared_set[1]);
      o_next[i] = own_line(O, 6);
    end
    for (int round = 0; round < 2; round++)
      for (int i = 3; i < 7; i++) begin
        miss_gap(o_lines[i], ctx_of(O), 6);
        miss_gap(o_next[i], ctx_of(O), 6);
      end
    u_lines[2] = fresh_addr(7, shared_set[1]);
    u_next[2] = own_line(U, 6);
    for (int round = 0; round < 2; round++) begin
      miss_gap(u_lines[2], ctx_of(U), 6);
      miss_gap(u_next[2], ctx_of(U), 6);
    end
    idle(1100);
    miss_gap(u_lines[2], ctx_of(U), 20);
    for (int i = 3; i < 7; i++)
      miss_gap(o_lines[i], ctx_of(O), 20);

    // Set C: U fills it, O finds no way and the pair is dropped
    list.delete();
    for (int i = 0; i < 4; i++)
      list.push_back(fresh_addr(7, shared_set[2]));
    train_into(U, list, 6);
    o_lines[7] = fresh_addr(7, shared_set[2]);
    list.delete();
    list.push_back(o_lines[7]);
    train_into(O, list, 6);
    train_into(O, list, 6);
    idle(80);
    for (int k = 1; k <= 2; k++)
      check_occupancy(k);
    read_bank_counters(7);

    // Flush of X over quota while T trains into the sets of X and Z
    for (int s = 0; s < 4; s++) begin
      list.delete();
      for (int i = 0; i < 3; i++)
        list.push_back(fresh_addr(2, 100 + s));
      train_into(Z, list, 6);
      list.delete();
      list.push_back(fresh_addr(2, 100 + s));
      train_into(X, list, 6);
    end
    idle(60);
    check_occupancy(X);
    check_occupancy(Z);
    list.delete();
    for (int s = 0; s < 4; s++)
      list.push_back(fresh_addr(2, 100 + s));
    fork
      slot_write(X, 1, 10'h0F7);
      begin
        idle(12);
        train_into(T, list, 10);
      end
    join
    idle(80);
    for (int k = 1; k <= 5; k++)
      check_occupancy(k);
    read_bank_counters(2);
    read_bank_counters(7);

    quota_rewrites();
    over_quota_ways();
  endtask

  // Tenant 15 fills all 1024 ways of bank 7 and is not over the reset
  // quota of 1024. Tenant 14 then trains into its full sets at a quota
  // equal to the occupancy, where every pair is dropped, and at quotas
  // that clear one bit of the occupancy, each bit in turn, where each
  // pair evicts a way of tenant 15 while the quota lasts. The QUOTA is
  // written back to back meanwhile, so decisions also fall in the cycle
  // of a write.
  task automatic full_bank();
    localparam int BANK = 7;
    localparam int FULL = 15;
    localparam int TRAINER = 14;
    bit [39:0] list [$];
    bit [31:0] data;
    bit [9:0]  covered;
    int        next_set;

    for (int set = 0; set < 256; set++)
      for (int w = 0; w < 4; w++)
        list.push_back(fresh_addr(BANK, set));
    train_chain(FULL, list, BANK, 4);
    idle(20);
    reg_rd(A_BANK + 12'(32 * BANK) + 12'(FULL), data);
    if (data != 1024)
      fail($sformatf("OCC[%0d][%0d] is %0d after filling the bank", BANK, FULL, data));

    // At the reset quota, and at 1023 after one eviction
    next_set = 128;
    list.delete();
    for (int i = 0; i < 3; i++)
      list.push_back(fresh_addr(BANK, next_set++));
    misses_under_writes(TRAINER, list, BANK, FULL, 32'd1024);
    reg_wr(A_QUOTA + 12'(FULL), 32'd1023);
    idle(16);
    list.delete();
    list.push_back(fresh_addr(BANK, next_set++));
    train_chain(TRAINER, list, BANK, 4);
    list.delete();
    for (int i = 0; i < 3; i++)
      list.push_back(fresh_addr(BANK, next_set++));
    misses_under_writes(TRAINER, list, BANK, FULL, 32'd1023);

    // Quota below the occupancy in exactly one bit
    covered = '0;
    for (int round = 0; round < 10; round++) begin
      int bit_index;
      bit [31:0] quota;
      reg_rd(A_BANK + 12'(32 * BANK) + 12'(FULL), data);
      bit_index = -1;
      for (int i = 9; i >= 0; i--)
        if (!covered[i] && data[i])
          bit_index = i;
      if (bit_index < 0)
        break;
      covered[bit_index] = 1;
      quota = data & ~(32'h1 << bit_index);
      reg_wr(A_QUOTA + 12'(FULL), quota);
      idle(16);
      list.delete();
      for (int i = 0; i < 3; i++)
        list.push_back(fresh_addr(BANK, next_set++));
      misses_under_writes(TRAINER, list, BANK, FULL, quota);
    end
    if (covered != '1)
      fail($sformatf("quota bits %b of the full bank not reached", ~covered));
    reg_wr(A_QUOTA + 12'(FULL), 32'h400);
    idle(20);
    check_bank_occupancy(BANK);
    reg_rd(A_BANK + 12'(32 * BANK) + 12'h12, data);

    // The flush empties the bank again
    slot_write(FULL, 1, ctx_of(FULL));
    idle(20);
    check_bank_occupancy(BANK);
  endtask

  // Every tenant fills one set of the bank and holds an odd number of
  // entries there. With every quota at 0 each tenant in turn gets a quota
  // equal to its occupancy: pairs of another tenant into its full set
  // must then find no way, also in the cycles of QUOTA writes of a third
  // tenant that is over its quota. At one below, the oldest way goes.
  task automatic quota_edges(int bank);
    bit [39:0] list [$];
    bit [31:0] data;

    for (int k = 0; k < 16; k++) begin
      list.delete();
      for (int i = 0; i < 4; i++)
        list.push_back(fresh_addr(bank, 16 + k));
      train_chain(k, list, bank, 4);
    end
    idle(20);
    for (int k = 0; k < 16; k++) begin
      reg_rd(A_BANK + 12'(32 * bank) + 12'(k), data);
      if (!data[0]) begin
        list.delete();
        list.push_back(fresh_addr(bank, 32 + k));
        train_chain(k, list, bank, 4);
      end
    end
    idle(20);
    for (int k = 0; k < 16; k++)
      reg_wr(A_QUOTA + 12'(k), 32'd0);
    idle(16);

    for (int t = 0; t < 16; t++) begin
      int trainer;
      int written;
      int count;
      trainer = (t + 5) % 16;
      written = (t + 11) % 16;
      reg_rd(A_BANK + 12'(32 * bank) + 12'(t), data);
      count = int'(data);
      reg_wr(A_QUOTA + 12'(t), 32'(count));
      idle(16);
      list.delete();
      for (int i = 0; i < 3; i++)
        list.push_back(fresh_addr(bank, 16 + t));
      misses_under_writes(trainer, list, bank, written, 32'd0);
      reg_wr(A_QUOTA + 12'(t), 32'(count - 1));
      idle(16);
      list.delete();
      list.push_back(fresh_addr(bank, 16 + t));
      train_chain(trainer, list, bank, 4);
      reg_wr(A_QUOTA + 12'(t), 32'd0);
      idle(16);
    end

    for (int k = 0; k < 16; k++)
      reg_wr(A_QUOTA + 12'(k), 32'h400);
    idle(20);
    check_bank_occupancy(bank);
    reg_rd(A_BANK + 12'(32 * bank) + 12'h12, data);
  endtask

  // The QUOTA of a tenant over its quota is written back to back while
  // pairs of other tenants allocate the lowest invalid way of sets that
  // hold one to three ways, and while rowless hits of every way take the
  // row of the older of two owners. Lookups then show which ways kept
  // their rows.
  task automatic choices_under_writes(int bank);
    bit [39:0] list [$];
    bit [39:0] way_line [4][3][4];
    bit [39:0] next_line [4][3][4];
    bit [39:0] free_line [4][3];
    bit [39:0] free_next [4][3];
    bit [31:0] data;
    int        written;
    int        owner;
    int        trainer;
    int        cursor;

    written = (bank + 3) % 16;
    owner = (bank + 6) % 16;
    trainer = (bank + 7) % 16;
    cursor = 63;
    reg_wr(A_QUOTA + 12'(written), 32'd0);
    idle(16);

    // Lowest invalid way
    for (int used = 1; used < 4; used++) begin
      int sets [3];
      list.delete();
      for (int r = 0; r < 3; r++) begin
        cursor = empty_set(bank, cursor + 1);
        sets[r] = cursor;
        for (int i = 0; i < used; i++)
          list.push_back(fresh_addr(bank, sets[r]));
      end
      train_chain(owner, list, bank, 4);
      list.delete();
      for (int r = 0; r < 3; r++)
        list.push_back(fresh_addr(bank, sets[r]));
      misses_under_writes(trainer, list, bank, written, 32'd0);
    end

    // Row taken from the older owner, ways 2 and 3 owning rows for hits
    // of ways 0 and 1, and ways 0 and 1 for hits of ways 2 and 3
    for (int hit = 0; hit < 4; hit++) begin
      int first;
      first = (hit < 2) ? 2 : 0;
      for (int r = 0; r < 3; r++) begin
        cursor = empty_set(bank, cursor + 1);
        list.delete();
        for (int w = 0; w < 4; w++) begin
          way_line[hit][r][w] = fresh_addr(bank, cursor);
          next_line[hit][r][w] = spare_line(bank);
          list.push_back(way_line[hit][r][w]);
        end
        train_chain(owner, list, bank, 4);
        for (int w = first; w < first + 2; w++) begin
          miss_gap(way_line[hit][r][w], ctx_of(owner), 4);
          miss_gap(next_line[hit][r][w], ctx_of(owner), 4);
        end
      end
      list.delete();
      for (int r = 0; r < 3; r++) begin
        list.push_back(way_line[hit][r][hit]);
        list.push_back(next_line[hit][r][hit]);
      end
      misses_under_writes(owner, list, bank, written, 32'd0);
    end

    // Free second row for rowless hits of every way, while the first row
    // belongs to a tenant under its quota, which the hit may not take
    for (int hit = 0; hit < 4; hit++) begin
      bit [39:0] held_line [$];
      bit [39:0] held_next [$];
      bit [39:0] lower [$];
      bit [39:0] upper [$];
      for (int r = 0; r < 3; r++) begin
        cursor = empty_set(bank, cursor + 1);
        held_line.push_back(fresh_addr(bank, cursor));
        held_next.push_back(spare_line(bank));
        for (int w = 1; w < hit; w++)
          upper.push_back(fresh_addr(bank, cursor));
        free_line[hit][r] = fresh_addr(bank, cursor);
        free_next[hit][r] = spare_line(bank);
        if (hit == 0)
          lower.push_back(free_line[hit][r]);
        else
          upper.push_back(free_line[hit][r]);
      end
      if (hit == 0)
        train_chain(trainer, lower, bank, 4);
      train_chain(owner, held_line, bank, 4);
      if (hit > 0)
        train_chain(trainer, upper, bank, 4);
      for (int r = 0; r < 3; r++) begin
        miss_gap(held_line[r], ctx_of(owner), 4);
        miss_gap(held_next[r], ctx_of(owner), 4);
      end
      list.delete();
      for (int r = 0; r < 3; r++) begin
        list.push_back(free_line[hit][r]);
        list.push_back(free_next[hit][r]);
      end
      misses_under_writes(trainer, list, bank, written, 32'd0);
    end
    reg_wr(A_QUOTA + 12'(written), 32'h400);
    idle(16);

    for (int hit = 0; hit < 4; hit++)
      for (int r = 0; r < 3; r++)
        miss_gap(free_line[hit][r], ctx_of(trainer), 5);

    for (int hit = 0; hit < 4; hit++) begin
      int first;
      first = (hit < 2) ? 2 : 0;
      for (int r = 0; r < 3; r++) begin
        miss_gap(way_line[hit][r][first + 1], ctx_of(owner), 5);
        miss_gap(way_line[hit][r][hit], ctx_of(owner), 5);
        miss_gap(way_line[hit][r][first], ctx_of(owner), 5);
      end
    end
    idle(40);
    check_bank_occupancy(bank);
    reg_rd(A_BANK + 12'(32 * bank) + 12'h12, data);
  endtask

  // In every bank each tenant fills a set, and the next tenant trains
  // into it with the first one over or under its quota, so a way of
  // every tenant number is evicted or kept by class.
  task automatic over_quota_ways();
    bit [39:0] list [$];
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 16; k++) begin
        bit over;
        over = (b + k) % 2;
        list.delete();
        for (int i = 0; i < 4; i++)
          list.push_back(fresh_addr(b, 160 + k));
        train_into(k, list, 5);
        if (over)
          reg_wr(A_QUOTA + 12'(k), 32'd1);
        idle(20);
        list.delete();
        for (int i = 0; i < 3; i++)
          list.push_back(fresh_addr(b, 160 + k));
        train_into((k + 1 + b) % 16, list, 5);
        idle(20);
        if (over) begin
          reg_wr(A_QUOTA + 12'(k), 32'h400);
          idle(20);
        end
      end
    end
    for (int k = 0; k < 16; k++)
      check_occupancy(k);
  endtask

  // Each tenant fills one set of bank 7 with four ways. Its QUOTA is then
  // written again and again with one value, a single bit from 4 to 1024,
  // while the next tenant trains into that set, so the compare in the
  // write cycle must keep every way of the tenant.
  task automatic quota_rewrites();
    localparam int X = 3;
    bit [39:0] list [$];
    slot_write(X, 1, ctx_of(X));
    for (int k = 6; k < 16; k++)
      slot_write(k, 1, ctx_of(k));
    idle(40);
    for (int k = 0; k < 16; k++) begin
      int trainer;
      trainer = (k + 1) % 16;
      list.delete();
      for (int i = 0; i < 4; i++)
        list.push_back(fresh_addr(7, 100 + k));
      train_into(k, list, 6);
      for (int bit_index = 2; bit_index < 11; bit_index++) begin
        bit [31:0] value;
        value = 32'h1 << bit_index;
        reg_wr(A_QUOTA + 12'(k), value);
        idle(20);
        list.delete();
        for (int i = 0; i < 6; i++)
          list.push_back(fresh_addr(7, 100 + k));
        fork
          for (int i = 0; i < 12; i++)
            reg_wr(A_QUOTA + 12'(k), value);
          begin
            idle(2);
            train_into(trainer, list, 5);
          end
        join
      end
      reg_wr(A_QUOTA + 12'(k), 32'h400);
    end
    idle(60);
    for (int k = 0; k < 16; k++)
      check_occupancy(k);
    read_bank_counters(7);
  endtask


  // ----------------------------------------------------------
  // Way and row eviction by age in every bank, and a lookup right
  // behind a training pair of its set
  // ----------------------------------------------------------
  task automatic test_evict();
    bit [39:0] triggers [8][7];
    bit [39:0] next_line [8][7];
    bit [39:0] spacer [8];
    bit [39:0] late [8];
    bit [31:0] data;
    int set;
    max_cycles = 30000;
    wait_sweep();
    open_slots(2);

    for (int b = 0; b < 8; b++) begin
      set = int'($urandom % 256);
      spacer[b] = own_line(0);
      for (int i = 0; i < 7; i++) begin
        triggers[b][i] = fresh_addr(b, set);
        next_line[b][i] = own_line(i < 5 ? 0 : 1);
      end
      late[b] = own_line(0, (b + 4) % 8);

      // Six triggers of tenant 0 and one of tenant 1 in one set
      for (int i = 0; i < 7; i++) begin
        int tenant;
        tenant = (i == 5) ? 1 : 0;
        miss_gap(triggers[b][i], ctx_of(tenant), 4);
        miss_gap(next_line[b][i], ctx_of(tenant), 4);
        miss_gap(spacer[b], ctx_of(tenant), 4);
        miss_gap(triggers[b][i], ctx_of(tenant), 4);
        miss_gap(next_line[b][i], ctx_of(tenant), 4);
        if (i == 2) begin
          miss_gap(triggers[b][0], ctx_of(0), 4);
          miss_gap(next_line[b][0], ctx_of(0), 4);
        end
      end

      // Training pair into the set, then its lookup one cycle later
      miss_gap(spacer[b], ctx_of(0), 4);
      miss_gap(triggers[b][6], ctx_of(0), 4);
      miss_gap(late[b], ctx_of(0), 1);
      miss_gap(triggers[b][6], ctx_of(0), 8);
    end
    idle(1100);

    // Which triggers still replay
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 7; i++)
        miss_gap(triggers[b][i], ctx_of(i == 5 ? 1 : 0), 4);
    idle(60);
    check_occupancy(0);
    check_occupancy(1);
    for (int b = 0; b < 8; b++)
      reg_rd(A_BANK + 12'(32 * b) + 12'h12, data);
    mixed_sets();
    successor_positions();
  endtask

  // Two triggers of one set own its two rows, each row full with
  // confidence 1. A pair then names the successor at one position of the
  // row, so it moves to the front and confidence rises, which a lookup
  // shows after the filter has forgotten the row. Every position is done
  // in both rows, once with a line and once with its complement, so that
  // each address bit is compared at both values. The lookups are far
  // enough apart that the model requires every candidate of a row.
  task automatic successor_positions();
    bit [39:0] trigger [8][6][2];
    bit [39:0] named [8][6][2];
    bit [39:0] spacer;
    spacer = own_line(0);
    for (int b = 0; b < 8; b++)
      for (int c = 0; c < 6; c++) begin
        int set;
        set = empty_set(b, 16 + 37 * c + 5 * b);
        for (int row = 0; row < 2; row++) begin
          bit [39:0] list [$];
          bit [39:0] base;
          base = own_line(0);
          named[b][c][row] = (c < 3) ? base : ~base;
          trigger[b][c][row] = fresh_addr(b, set);
          for (int i = 0; i < 3; i++)
            list.push_back((i == 2 - c % 3) ? named[b][c][row] : own_line(0));
          build_row(0, trigger[b][c][row], list, spacer, 4);
        end
      end
    for (int b = 0; b < 8; b++)
      for (int c = 0; c < 6; c++)
        for (int row = 0; row < 2; row++) begin
          miss_gap(trigger[b][c][row], ctx_of(0), 4);
          miss_gap(named[b][c][row], ctx_of(0), 4);
        end
    idle(1100);
    for (int b = 0; b < 8; b++)
      for (int c = 0; c < 6; c++)
        for (int row = 0; row < 2; row++)
          miss_gap(trigger[b][c][row], ctx_of(0), 20);
    idle(60);
    check_occupancy(0);
  endtask

  // Ways of tenants 0 and 1 alternate in one set of each bank, each
  // taking a row, so rows pass between ways of both tenants. The fifth
  // and sixth triggers evict the oldest way of their own tenant.
  task automatic mixed_sets();
    bit [39:0] triggers [8][6];
    bit [39:0] next_line [$];
    bit [39:0] spacer [2];
    bit [31:0] data;
    int set;
    spacer[0] = own_line(0);
    spacer[1] = own_line(1);
    for (int b = 0; b < 8; b++) begin
      set = int'($urandom % 256);
      single_bit_lines(0, 6, next_line);
      for (int i = 0; i < 6; i++) begin
        triggers[b][i] = fresh_addr(b, set);
        for (int round = 0; round < 2; round++) begin
          miss_gap(triggers[b][i], ctx_of(i % 2), 4);
          miss_gap(next_line[i], ctx_of(i % 2), 4);
          miss_gap(spacer[i % 2], ctx_of(i % 2), 4);
        end
      end
    end
    idle(1100);
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 6; i++)
        miss_gap(triggers[b][i], ctx_of(i % 2), 4);
    idle(60);
    check_occupancy(0);
    check_occupancy(1);
    for (int b = 0; b < 8; b++)
      reg_rd(A_BANK + 12'(32 * b) + 12'h12, data);
  endtask

  // ----------------------------------------------------------
  // One context in two slots, and filter expiry
  // ----------------------------------------------------------
  task automatic test_expiry();
    bit [39:0] loop [8];
    bit [31:0] data;
    longint start_count;
    max_cycles = 70000;
    wait_sweep();
    slot_write(3, 1, 10'h055);
    slot_write(9, 1, 10'h055);
    idle(40);

    // A loop of one line in each bank, prefetched again after expiry
    for (int i = 0; i < 8; i++)
      loop[i] = own_line(3, i);
    start_count = pf_handshakes;
    for (int pass = 0; pass < 90; pass++)
      for (int i = 0; i < 8; i++)
        miss_gap(loop[i], 10'h055, 4);
    idle(40);
    if (pf_handshakes - start_count < 24)
      fail($sformatf("loop lines prefetched %0d times over 90 passes, expected again after expiry",
                     pf_handshakes - start_count));
    $display("loop of 8 lines over 90 passes: %0d prefetches", pf_handshakes - start_count);
    reg_rd(A_ISSUED + 12'd3, data);
    reg_rd(A_ISSUED + 12'd9, data);
    if (data != 0)
      fail("the higher slot of a shared context was used");
    for (int b = 0; b < 8; b++)
      reg_rd(A_BANK + 12'(32 * b) + 12'h14, data);

    // Slot 3 invalid, the context now maps to slot 9 with a fresh history
    slot_write(3, 0, 10'h055);
    idle(40);
    check_occupancy(3);
    for (int pass = 0; pass < 4; pass++)
      for (int i = 0; i < 8; i++)
        miss_gap(loop[i], 10'h055, 4);
    idle(40);
    reg_rd(A_ISSUED + 12'd9, data);
    if (data == 0)
      fail("no prefetch of slot 9 after slot 3 was invalidated");
    check_occupancy(9);

    filter_flush();
    purge_ctx = ctx_of(4);
    for (int b = 0; b < 8; b++) begin
      filter_slots(b);
      filter_purge(b);
    end
    filter_entries(7);
    filter_gaps();
  endtask

  // Lines that differ from one base line in a single bit each
  function automatic void single_bit_lines(int tenant, int count, output bit [39:0] lines [$]);
    bit [39:0] base;
    int bits [$];
    base = own_line(tenant);
    for (int i = 0; i < 40; i++)
      bits.push_back(i);
    bits.shuffle();
    lines.delete();
    for (int i = 0; i < count; i++)
      lines.push_back(base ^ (40'h1 << bits[i]));
  endfunction

  // Hits of two tenants in one bank whose rows share successors, so that
  // the filter takes every mix of kept and repeated candidates at every
  // write position
  task automatic filter_slots(int bank);
    bit [39:0] pool [$];
    bit [39:0] trigger [12];
    bit [39:0] spacer [2];
    int owner [12];
    single_bit_lines(1, 24, pool);
    spacer[0] = own_line(1);
    spacer[1] = own_line(2);
    for (int k = 0; k < 12; k++) begin
      bit [39:0] list [$];
      int picks [$];
      owner[k] = 1 + k % 2;
      trigger[k] = fresh_addr(bank, 80 + int'($urandom % 48));
      for (int i = 0; i < 24; i++)
        picks.push_back(i);
      picks.shuffle();
      for (int i = 0; i < 3; i++)
        list.push_back(pool[picks[i]]);
      build_row(owner[k], trigger[k], list, spacer[k % 2], 6);
    end
    idle(40);
    for (int hit = 0; hit < 60; hit++) begin
      int k;
      k = int'($urandom % 12);
      miss_gap(trigger[k], ctx_of(owner[k]), 12);
    end
    idle(40);
    reg_rd(A_BANK + 12'(32 * bank) + 12'h14, bank_data);
  endtask

  // A flush removes the slot's filter entries, so the renamed slot must
  // replay lines that are still in the filter under the old name. Each
  // round writes a chain of lines to the filter, and after the flush
  // replays it newest first, so that half of the entries are compared
  // before new writes reach them. The second round moves the write
  // position by eight to cover the other half.
  bit [9:0] purge_ctx = '0;
  int       purge_serial = 0;

  // The chains take sets of their own, so that every link keeps its row
  task automatic filter_purge(int bank);
    int sets [$];
    for (int set = 160; set < 256; set++)
      sets.push_back(set);
    sets.shuffle();
    purge_round(bank, 16, sets);
    purge_round(bank, 24, sets);
  endtask

  task automatic purge_round(int bank, int length, ref int sets [$]);
    bit [39:0] chain [$];
    bit [9:0] renamed;
    for (int i = 0; i <= length; i++)
      chain.push_back(fresh_addr(bank, sets.pop_front()));
    purge_serial++;
    renamed = 10'h300 + 10'(purge_serial);
    for (int pass = 0; pass < 2; pass++)
      foreach (chain[i])
        miss_gap(chain[i], purge_ctx, 4);
    wait_tick(8);
    for (int i = 0; i < length; i++)
      miss_gap(chain[i], purge_ctx, 4);
    idle(20);
    slot_write(4, 1, renamed);
    purge_ctx = renamed;
    idle(40);
    for (int pass = 0; pass < 2; pass++)
      foreach (chain[i])
        miss_gap(chain[i], purge_ctx, 4);
    for (int i = length - 1; i >= 0; i--)
      miss_gap(chain[i], purge_ctx, 4);
    idle(40);
  endtask

  // One of the seven other banks
  function automatic int other_bank(int bank, int serial);
    return (bank + 1 + serial % 7) % 8;
  endfunction

  // Every filter entry of one bank, at each write position. Hits of
  // three new candidates, one for each entry, place the third candidate
  // once in every entry, and a second hit of the same trigger right
  // after must find all three. When the depth is a multiple of three, a
  // single candidate after each third of the hits moves the position on.
  // Single candidates then fill every entry once, and after 1,100 quiet
  // cycles each of them must be prefetched again. Successors and spacers
  // lie in other banks, so only the triggers write this bank's filter.
  task automatic filter_entries(int bank);
    pattern_t three [FILTER_DEPTH];
    bit [39:0] single [FILTER_DEPTH + 2];
    bit [39:0] next_line [FILTER_DEPTH + 2];
    int third;
    int set;
    slot_write(6, 1, ctx_of(6));
    idle(40);

    // Rows of three successors, and triggers with one
    set = 128;
    foreach (three[k]) begin
      set = empty_set(bank, set + 1);
      three[k].trigger = fresh_addr(bank, set);
      three[k].spacer = own_line(6, other_bank(bank, k + 3));
      for (int i = 0; i < 3; i++)
        three[k].successors[i] = own_line(6, other_bank(bank, k + i));
      train_pattern(6, three[k], 4);
    end
    foreach (single[i]) begin
      set = empty_set(bank, set + 1);
      single[i] = fresh_addr(bank, set);
      next_line[i] = own_line(6, other_bank(bank, i));
    end
    for (int round = 0; round < 2; round++)
      foreach (single[i]) begin
        miss_gap(single[i], ctx_of(6), 4);
        miss_gap(next_line[i], ctx_of(6), 4);
      end
    idle(1100);

    // Third candidate at every position, each hit repeated
    third = (FILTER_DEPTH % 3 == 0) ? FILTER_DEPTH / 3 : FILTER_DEPTH;
    pf_log_addr.delete();
    pf_log_tenant.delete();
    pf_logging = 1;
    foreach (three[k]) begin
      miss_gap(three[k].trigger, ctx_of(6), 8);
      miss_gap(three[k].trigger, ctx_of(6), 8);
      if ((k + 1) % third == 0 && k + 1 < FILTER_DEPTH) begin
        miss_gap(single[FILTER_DEPTH + (k + 1) / third - 1], ctx_of(6), 4);
        miss_gap(next_line[FILTER_DEPTH + (k + 1) / third - 1], ctx_of(6), 4);
      end
    end
    idle(40);
    foreach (three[k])
      for (int i = 0; i < 3; i++)
        if (logged(6, three[k].successors[i]) != 1)
          fail($sformatf("successor %0d of hit %0d prefetched %0d times over two hits in bank %0d", i, k,
                         logged(6, three[k].successors[i]), bank));

    // Every entry written once, then expired
    for (int round = 0; round < 2; round++) begin
      pf_log_addr.delete();
      pf_log_tenant.delete();
      for (int i = 0; i < FILTER_DEPTH; i++) begin
        miss_gap(single[i], ctx_of(6), 4);
        miss_gap(next_line[i], ctx_of(6), 4);
      end
      idle(round == 0 ? 1100 : 40);
    end
    pf_logging = 0;
    for (int i = 0; i < FILTER_DEPTH; i++)
      if (logged(6, next_line[i]) != 1)
        fail($sformatf("line %0d of a full filter prefetched %0d times after expiry in bank %0d", i,
                       logged(6, next_line[i]), bank));
    reg_rd(A_BANK + 12'(32 * bank) + 12'h14, bank_data);
  endtask

  // Hits whose middle candidate is already in the filter, so that the
  // third one takes the entry right after the first. A hit of a trigger
  // with that middle line as its only successor goes just before, and
  // each hit moves the write position by three, so the third candidate
  // reaches every entry of every bank. A second hit right after must
  // find both candidates.
  task automatic filter_gaps();
    bit [39:0] single [8][FILTER_DEPTH];
    pattern_t  three [8][FILTER_DEPTH];
    int set;

    for (int b = 0; b < 8; b++) begin
      set = 160;
      foreach (three[b][k]) begin
        set = empty_set(b, set + 1);
        single[b][k] = fresh_addr(b, set);
        set = empty_set(b, set + 1);
        three[b][k].trigger = fresh_addr(b, set);
        three[b][k].spacer = own_line(6, other_bank(b, k + 3));
        for (int i = 0; i < 3; i++)
          three[b][k].successors[i] = own_line(6, other_bank(b, k + i));
        train_pattern(6, three[b][k], 4);
      end
      for (int round = 0; round < 2; round++)
        foreach (three[b][k]) begin
          miss_gap(single[b][k], ctx_of(6), 4);
          miss_gap(three[b][k].successors[1], ctx_of(6), 4);
        end
    end
    idle(1100);

    pf_log_addr.delete();
    pf_log_tenant.delete();
    pf_logging = 1;
    for (int b = 0; b < 8; b++)
      foreach (three[b][k]) begin
        miss_gap(single[b][k], ctx_of(6), 8);
        miss_gap(three[b][k].trigger, ctx_of(6), 8);
        miss_gap(three[b][k].trigger, ctx_of(6), 8);
      end
    idle(40);
    pf_logging = 0;
    for (int b = 0; b < 8; b++)
      foreach (three[b][k])
        for (int i = 0; i < 3; i++)
          if (logged(6, three[b][k].successors[i]) != 1)
            fail($sformatf("successor %0d of hit %0d prefetched %0d times beside a repeated one in bank %0d", i, k,
                           logged(6, three[b][k].successors[i]), b));
  endtask

  // Filter entries of a flushed tenant go, those of its neighbours stay
  task automatic wait_tick(int offset);
    while ((edge_count + 1 - model.tick_base) % 256 != offset)
      @(negedge clk);
  endtask

  task automatic filter_flush();
    int tenants [5];
    bit [39:0] trigger [5][8];
    bit [39:0] successor [5][8];
    bit [39:0] spacer [5][8];
    bit [9:0] renamed;
    tenants = '{0, 1, 2, 4, 8};
    foreach (tenants[t])
      slot_write(tenants[t], 1, ctx_of(tenants[t]));
    idle(40);
    foreach (tenants[t])
      for (int b = 0; b < 8; b++) begin
        trigger[t][b] = own_line(tenants[t], b);
        successor[t][b] = own_line(tenants[t]);
        spacer[t][b] = own_line(tenants[t]);
        miss_gap(trigger[t][b], ctx_of(tenants[t]), 4);
        miss_gap(successor[t][b], ctx_of(tenants[t]), 4);
        miss_gap(spacer[t][b], ctx_of(tenants[t]), 4);
        miss_gap(trigger[t][b], ctx_of(tenants[t]), 4);
        miss_gap(successor[t][b], ctx_of(tenants[t]), 4);
      end

    // Tenant 0 prefetches in every bank, is flushed, and its new context
    // replays the same lines before the old filter entries would expire
    wait_tick(8);
    for (int b = 0; b < 8; b++)
      miss_gap(trigger[0][b], ctx_of(0), 4);
    renamed = 10'h3A1;
    slot_write(0, 1, renamed);
    for (int b = 0; b < 8; b++) begin
      miss_gap(trigger[0][b], renamed, 8);
      miss_gap(successor[0][b], renamed, 8);
      miss_gap(spacer[0][b], renamed, 8);
      miss_gap(trigger[0][b], renamed, 8);
      miss_gap(successor[0][b], renamed, 8);
      miss_gap(trigger[0][b], renamed, 8);
    end

    // The neighbours' entries survive a flush of tenant 0. A trigger is
    // followed by its own successor, so that no new pair changes its row.
    for (int group = 0; group < 2; group++) begin
      wait_tick(8);
      for (int t = 1 + 2 * group; t < 3 + 2 * group; t++)
        for (int b = 0; b < 8; b++) begin
          miss_gap(trigger[t][b], ctx_of(tenants[t]), 4);
          miss_gap(successor[t][b], ctx_of(tenants[t]), 4);
        end
      slot_write(0, 1, ctx_of(0) ^ 10'(group + 1));
      idle(40);
      for (int t = 1 + 2 * group; t < 3 + 2 * group; t++)
        for (int b = 0; b < 8; b++) begin
          miss_gap(trigger[t][b], ctx_of(tenants[t]), 4);
          miss_gap(successor[t][b], ctx_of(tenants[t]), 4);
        end
    end
    idle(40);
    for (int b = 0; b < 8; b++)
      reg_rd(A_BANK + 12'(32 * b) + 12'h14, bank_data);
  endtask

  bit [31:0] bank_data;

  // ----------------------------------------------------------
  // Repeat rule with history entries that are not valid
  // ----------------------------------------------------------
  // A reset or a slot write makes A and B invalid while their registers
  // keep the last misses. A miss equal to an invalid entry is no repeat:
  // it is recorded, and it trains the pair that follows it or that ends
  // in it. Occupancy against the model, and later lookups, show every
  // pair that was trained.
  task automatic test_history();
    bit [39:0] older;
    bit [39:0] newer;
    bit [39:0] line;
    bit [39:0] other;
    max_cycles = 16000;
    wait_sweep();
    open_slots(2);

    // Line 0 as the first miss after reset
    line = own_line(0);
    miss_gap(40'h0, ctx_of(0), 10);
    miss_gap(line, ctx_of(0), 10);
    miss_gap(40'h0, ctx_of(0), 10);
    miss_gap(own_line(0), ctx_of(0), 10);
    miss_gap(40'h0, ctx_of(0), 10);
    miss_gap(line, ctx_of(0), 10);
    miss_gap(own_line(0), ctx_of(0), 10);
    check_occupancy(0);

    // After a slot write the first miss equals the old B
    older = own_line(1);
    newer = own_line(1);
    miss_gap(older, ctx_of(1), 10);
    miss_gap(newer, ctx_of(1), 10);
    slot_write(1, 1, ctx_of(1));
    idle(40);
    other = own_line(1);
    miss_gap(newer, ctx_of(1), 10);
    miss_gap(other, ctx_of(1), 10);
    check_occupancy(1);

    // After a slot write the second miss equals the old B, now the
    // invalid A
    older = other;
    slot_write(1, 1, ctx_of(1));
    idle(40);
    line = own_line(1);
    miss_gap(line, ctx_of(1), 10);
    miss_gap(older, ctx_of(1), 10);
    check_occupancy(1);

    // With both valid, misses equal to A or B train nothing
    miss_gap(line, ctx_of(1), 10);
    miss_gap(older, ctx_of(1), 10);
    miss_gap(own_line(1), ctx_of(1), 10);
    check_occupancy(1);

    // The same two cases after a reset of minimum length
    older = own_line(0);
    newer = own_line(0);
    miss_gap(older, ctx_of(0), 10);
    miss_gap(newer, ctx_of(0), 10);
    idle(40);
    apply_hold(RESET_MIN, 0.3);
    @(negedge clk);
    rst_n = 1;
    wait_sweep();
    open_slots(1);
    miss_gap(newer, ctx_of(0), 10);
    miss_gap(own_line(0), ctx_of(0), 10);
    check_occupancy(0);
    older = own_line(0);
    newer = own_line(0);
    miss_gap(older, ctx_of(0), 10);
    miss_gap(newer, ctx_of(0), 10);
    idle(40);
    apply_hold(RESET_MIN, 0.7);
    @(negedge clk);
    rst_n = 1;
    wait_sweep();
    open_slots(1);
    line = own_line(0);
    miss_gap(line, ctx_of(0), 10);
    miss_gap(newer, ctx_of(0), 10);
    miss_gap(own_line(0), ctx_of(0), 10);
    check_occupancy(0);

    // Rows of the pairs replay once the filter has forgotten them
    miss_gap(line, ctx_of(0), 10);
    miss_gap(newer, ctx_of(0), 10);
    miss_gap(own_line(0), ctx_of(0), 10);
    idle(1100);
    miss_gap(line, ctx_of(0), 30);
  endtask

  // ----------------------------------------------------------
  // Accuracy counts and the epoch throttle
  // ----------------------------------------------------------
  task automatic test_throttle();
    pattern_t p [2][8];
    bit [31:0] data;
    bit [31:0] issued_first;
    max_cycles = 12000;
    wait_sweep();
    open_slots(2, 1);
    reg_wr(A_THRESHOLD, 32'd8);
    fb_mode = 2;
    echo_mask = 16'h0002;
    for (int j = 0; j < 6; j++)
      for (int k = 0; k < 2; k++) begin
        p[k][j] = new_pattern(k + 1);
        train_pattern(k + 1, p[k][j], 6);
      end
    idle(60);

    // Useful counts large enough to fill the upper bits after halving
    fb_mode = 3;
    for (int i = 0; i < 900; i++) begin
      fb_valid = 1;
      fb_tenant = (i < 600) ? 4'd8 : 4'(4 + 8 * (i % 2));
      fb_useful = 1;
      @(negedge clk);
    end
    fb_valid = 0;
    fb_useful = 0;
    fb_mode = 2;
    if (edge_count - release_edge > 3600)
      fail("training ran past the quiet window before the first epoch end");
    wait (edge_count - release_edge >= 3620);
    @(negedge clk);
    reg_rd(A_ISSUED + 12'd1, issued_first);
    reg_rd(A_ISSUED + 12'd2, data);
    reg_rd(A_USEFUL + 12'd1, data);
    reg_rd(A_USEFUL + 12'd2, data);
    reg_rd(A_USEFUL + 12'd8, data);
    if (data != 600)
      fail($sformatf("USEFUL[8] %0d before the epoch end, expected 600", data));
    if (issued_first == 0)
      fail("no prefetch of tenant 1 before the first epoch end");

    // Past the first epoch end: tenant 2 throttled, counts halved
    wait (edge_count - release_edge >= 4420);
    @(negedge clk);
    reg_rd(A_THROTTLE, data);
    if (data[15:0] != 16'h0004)
      fail($sformatf("THROTTLE %h after the first epoch, expected 0004", data));
    reg_rd(A_ISSUED + 12'd1, data);
    if (data != issued_first / 2)
      fail($sformatf("ISSUED[1] %0d after the epoch, expected %0d", data, issued_first / 2));
    reg_rd(A_USEFUL + 12'd1, data);
    for (int k = 4; k <= 12; k += 4)
      reg_rd(A_USEFUL + 12'(k), data);
    if (data != 75)
      fail($sformatf("USEFUL[12] %0d after the epoch, expected 75", data));
    idle(20);

    // A throttled tenant replays only its newest successor
    for (int j = 0; j < 6; j++)
      for (int k = 0; k < 2; k++)
        miss_gap(p[k][j].trigger, ctx_of(k + 1), 12);
    idle(60);
    reg_rd(A_ISSUED + 12'd1, data);
    reg_rd(A_ISSUED + 12'd2, data);
    reg_rd(A_THROTTLE, data);
    fb_mode = 0;
    echo_mask = '0;
  endtask

  initial begin
    model = new();
    errors = 0;
    edge_count = 0;
    max_cycles = 0;
    seed = 1;
    ready_mode = 1;
    ready_percent = 100;
    fb_mode = 0;
    fb_mask = '1;
    echo_mask = '0;
    probe_armed = 0;
    was_in_reset = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    model.trace = trace;
    void'($urandom(seed));
    exact_run = 1;

    // Initial reset, from whatever state the block starts in
    #(period_ns * 0.3);
    rst_n = 0;
    reset_generation++;
    repeat (2) @(posedge clk);
    armed = 1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "registers":  test_registers();
      "reset_mid":  test_reset_mid();
      "reset_random": test_reset_random();
      "reassign":   test_reassign();
      "backpressure": test_backpressure();
      "quota":      test_quota();
      "evict":      test_evict();
      "expiry":     test_expiry();
      "throttle":   test_throttle();
      "history":    test_history();
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_test();
  end

endmodule
