// --------------------------------------------------------------
// crag_model_pkg.sv   Transaction-level reference model of Crag-TPF
// --------------------------------------------------------------
package crag_model_pkg;

  // ------------------------------------------------------------
  // Sizes and fixed figures
  // ------------------------------------------------------------
  localparam int BANKS        = 8;
  localparam int SETS         = 256;
  localparam int WAYS         = 4;
  localparam int TENANTS      = 16;
  localparam int FILTER_DEPTH = crag_pkg::FILTER_DEPTH;
  localparam int OUTQ_DEPTH   = 8;
  localparam int LAND_DEPTH   = 6;
  localparam int ISSUE_DEPTH  = 16;
  localparam int QUOTA_RESET  = 1024;
  localparam int EPOCH_RESET  = 4096;
  localparam int RESET_MIN    = 4;
  localparam int FIRST_EDGE   = 3;
  localparam int SWEEP_SETS   = 256;
  localparam int FLUSH_BOUND  = 1600;
  localparam int FIRST_START  = 270;

  // Lookup path, edge at which each register is written
  localparam int EDGE_MISS_INPUT = 0;
  localparam int EDGE_TENANT_MAP = 1;
  localparam int EDGE_DISPATCH   = 2;
  localparam int EDGE_BANK_INPUT = 3;
  localparam int EDGE_INDEX_ADDR = 4;
  localparam int EDGE_HIST_ADDR  = 5;
  localparam int EDGE_CANDIDATES = 6;
  localparam int EDGE_FILTER     = 7;
  localparam int EDGE_CAND_OUT   = 8;
  localparam int EDGE_LANDING    = 9;
  localparam int EDGE_ISSUE      = 10;
  localparam int EDGE_PF_OUT     = 11;
  localparam int LATENCY_BOUND   = 12;

  // Bank counters
  localparam int CNT_LOOKUP = 0;
  localparam int CNT_TRAIN  = 1;
  localparam int CNT_ALLOC  = 2;
  localparam int CNT_OUTQ   = 3;
  localparam int CNT_FILTER = 4;
  localparam int CNT_OCC    = 5;

  // Timing slack of the model
  localparam int TICK_SLACK      = 6;
  localparam int BANK_LAG        = 60;
  localparam int PF_DEADLINE     = 160;
  localparam int EPOCH_EARLY     = 4;
  localparam int EPOCH_LATE      = 32;
  localparam int THROTTLE_SETTLE = 30;

  // ------------------------------------------------------------
  // Address helpers
  // ------------------------------------------------------------
  function automatic int bank_of(logic [39:0] addr);
    logic [2:0] fold;
    fold = {2'b00, addr[39]};
    for (int group = 0; group < 13; group++)
      fold = fold ^ addr[3 * group +: 3];
    return int'(fold);
  endfunction

  function automatic int set_of(logic [39:0] addr);
    return int'(addr[10:3] ^ addr[18:11]);
  endfunction

  function automatic logic [31:0] tag_of(logic [39:0] addr);
    return {addr[39:11], addr[2:0]};
  endfunction

  // ------------------------------------------------------------
  // Model records
  // ------------------------------------------------------------
  typedef struct packed {
    bit        valid;
    bit [3:0]  tenant;
    bit [31:0] tag;
    bit        row;
    bit        row_valid;
    bit [1:0]  confidence;
    bit [1:0]  age_low;
    bit [1:0]  age_high;
    bit        flushed;
  } way_t;

  typedef struct packed {
    bit [39:0] successor0;
    bit [39:0] successor1;
    bit [39:0] successor2;
    bit [3:0]  tenant;
    bit [1:0]  owner;
    bit [1:0]  count;
  } row_t;

  // One filter write, certain or still unresolved
  typedef struct {
    int        id;
    bit [3:0]  tenant;
    bit [39:0] addr;
    longint    time_written;
    bit        pending;
    bit        valid;
  } push_t;

  // One expected candidate between its filter and the pf port
  typedef struct {
    int        id;
    int        bank;
    bit [3:0]  tenant;
    bit [39:0] addr;
    longint    time_miss;
    bit        required;
    bit        outq_unsure;
    bit        filter_unsure;
    bit        exist_unsure;
    bit        cancelled;
    int        push_id;
    int        event_outq;
    int        event_filter;
    int        ready_cycles;
  } expect_t;

  // Counter change with the window in which the block applies it
  typedef struct {
    int     bank;
    int     counter;
    int     tenant;
    longint time_early;
    longint time_late;
    int     low;
    int     high;
  } event_t;

  typedef struct {
    longint time_issued;
    int     bank;
    int     set;
    int     tenant;
  } recent_t;

  typedef struct {
    bit     known;
    bit     value;
    bit     previous;
    longint unsure_from;
    longint unsure_until;
  } throttle_t;

  // ------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------
  class crag_model;

    // Tenant map and history
    bit        slot_valid      [TENANTS];
    bit [9:0]  slot_context    [TENANTS];
    bit        slot_flushing   [TENANTS];
    bit        next_valid      [TENANTS];
    bit [9:0]  next_context    [TENANTS];
    longint    flush_start     [TENANTS];
    longint    flush_ack       [TENANTS];
    bit        history_a_valid [TENANTS];
    bit        history_b_valid [TENANTS];
    bit [39:0] history_a       [TENANTS];
    bit [39:0] history_b       [TENANTS];

    // Banks
    way_t      index_ways [BANKS][SETS][WAYS];
    row_t      rows       [BANKS][SETS][2];
    int        occupancy  [BANKS][TENANTS];
    int        flushed_occupancy [BANKS][TENANTS];
    int        quota      [TENANTS];
    int        quota_old  [TENANTS];
    longint    quota_time;
    push_t     filter     [BANKS][$];
    expect_t   expected   [BANKS][$];
    event_t    events     [$];
    int        next_id;

    // Top counters and registers
    int        issued_low  [TENANTS];
    int        issued_high [TENANTS];
    int        useful_low  [TENANTS];
    int        useful_high [TENANTS];
    int        issued_start_high [TENANTS];
    int        useful_start_high [TENANTS];
    int        issued_window_incs [TENANTS];
    int        useful_window_incs [TENANTS];
    int        issued_start_low [TENANTS];
    int        useful_start_low [TENANTS];
    throttle_t throttle [TENANTS];
    int        threshold;
    int        epoch;
    bit        epoch_unknown;
    int        unmatched_low;
    int        unmatched_high;

    // Timing anchors
    longint    release_edge;
    longint    tick_base;
    longint    epoch_window_start;
    longint    epoch_window_end;
    bit        in_epoch_window;
    bit        in_reset;
    longint    last_matched_miss;
    longint    last_flush_end;

    // Exactness and legality
    bit        trace;
    bit        exact;
    bit        overdue;
    bit [39:0] overdue_addr;
    bit [3:0]  overdue_tenant;
    int        overdue_bank;
    longint    overdue_miss;
    recent_t   recent_trains [$];
    longint    last_arrival [BANKS];
    int        last_kind [BANKS];
    longint    last_gap [BANKS];
    string     lenient_reason;
    bit        legal [TENANTS][bit [39:0]];
    int        lookups_sent [BANKS];
    int        trains_sent  [BANKS];
    int        misses_matched;
    int        candidates_expected;
    int        candidates_optional;
    int        filter_drops_expected;
    int        alloc_drops_expected;

    function new();
      next_id = 1;
      trace = 0;
      overdue = 0;
      misses_matched = 0;
      candidates_expected = 0;
      candidates_optional = 0;
      filter_drops_expected = 0;
      alloc_drops_expected = 0;
      reset_state(0);
      in_reset = 1;
    endfunction

    // ----------------------------------------------------------
    // Reset
    // ----------------------------------------------------------
    function void reset_state(longint now);
      for (int k = 0; k < TENANTS; k++) begin
        slot_valid[k] = 0;
        slot_context[k] = '0;
        slot_flushing[k] = 0;
        next_valid[k] = 0;
        next_context[k] = '0;
        flush_start[k] = -1;
        flush_ack[k] = -1;
        history_a_valid[k] = 0;
        history_b_valid[k] = 0;
        history_a[k] = '0;
        history_b[k] = '0;
        quota[k] = QUOTA_RESET;
        quota_old[k] = QUOTA_RESET;
        issued_low[k] = 0;
        issued_high[k] = 0;
        useful_low[k] = 0;
        useful_high[k] = 0;
        throttle[k] = '{known: 1, value: 0, previous: 0, unsure_from: -1, unsure_until: -1};
        legal[k].delete();
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++)
            index_ways[b][s][w] = '0;
          rows[b][s][0] = '0;
          rows[b][s][1] = '0;
        end
        for (int k = 0; k < TENANTS; k++) begin
          occupancy[b][k] = 0;
          flushed_occupancy[b][k] = 0;
        end
        filter[b].delete();
        expected[b].delete();
        recent_trains.delete();
        lookups_sent[b] = 0;
        trains_sent[b] = 0;
        last_arrival[b] = -1000;
        last_kind[b] = 0;
        last_gap[b] = 1000;
      end
      events.delete();
      quota_time = -1000;
      threshold = 0;
      epoch = EPOCH_RESET;
      epoch_unknown = 0;
      unmatched_low = 0;
      unmatched_high = 0;
      in_epoch_window = 0;
      last_matched_miss = -1000;
      last_flush_end = -1000;
      exact = 1;
      lenient_reason = "";
      // Anchors from the first accepted edge. The synchronized reset is
      // released one edge earlier and reaches the bank counters one later.
      release_edge = now;
      tick_base = now + SWEEP_SETS + 1;
      epoch_window_start = now - 2 + EPOCH_RESET - EPOCH_EARLY;
      epoch_window_end = now - 2 + EPOCH_RESET + EPOCH_LATE;
    endfunction

    // Edge in reset, rst_n low or still in the synchronizer
    function void hold_reset(longint now);
      if (!in_reset)
        reset_state(now);
      in_reset = 1;
    endfunction

    // First edge that takes a transfer, the third with rst_n high
    function void release_reset(longint now);
      reset_state(now);
      in_reset = 0;
    endfunction

    function void go_lenient(string reason);
      if (exact) begin
        exact = 0;
        lenient_reason = reason;
        $display("NOTE  model leaves exact mode: %s", reason);
        for (int b = 0; b < BANKS; b++)
          foreach (expected[b][i])
            expected[b][i].required = 0;
      end
    endfunction

    // ----------------------------------------------------------
    // Counter events
    // ----------------------------------------------------------
    function int add_event(int bank, int counter, int tenant, longint early, longint late, int low, int high);
      event_t item;
      item.bank = bank;
      item.counter = counter;
      item.tenant = tenant;
      item.time_early = early;
      item.time_late = late;
      item.low = low;
      item.high = high;
      events.push_back(item);
      return events.size() - 1;
    endfunction

    function void settle_event(int handle, int low, int high);
      if (handle >= 0 && handle < events.size()) begin
        events[handle].low = low;
        events[handle].high = high;
      end
    endfunction

    // Value range of a bank counter as seen at edge now
    function void counter_range(int bank, int counter, int tenant, longint now, output int low, output int high);
      low = 0;
      high = 0;
      foreach (events[i]) begin
        if (events[i].bank != bank || events[i].counter != counter)
          continue;
        if (counter == CNT_OCC && events[i].tenant != tenant)
          continue;
        if (events[i].time_late <= now) begin
          low += events[i].low;
          high += events[i].high;
        end else if (events[i].time_early <= now) begin
          low += (events[i].low < 0) ? events[i].low : 0;
          high += (events[i].high > 0) ? events[i].high : 0;
        end
      end
      if (counter == CNT_OCC) begin
        if (low < 0)
          low = 0;
        if (!exact) begin
          low = 0;
          high = SETS * WAYS;
        end
      end else begin
        if (low > 65535)
          low = 65535;
        if (high > 65535)
          high = 65535;
      end
    endfunction

    // ----------------------------------------------------------
    // Tenant map
    // ----------------------------------------------------------
    function int map_context(bit [9:0] context_id);
      for (int k = 0; k < TENANTS; k++)
        if (slot_valid[k] && !slot_flushing[k] && slot_context[k] == context_id)
          return k;
      return -1;
    endfunction

    // True when the context is that of a slot whose switch is near now
    function bit context_near_switch(bit [9:0] context_id, longint now);
      for (int k = 0; k < TENANTS; k++) begin
        if (flush_ack[k] >= 0 && now >= flush_ack[k] - 1 && now <= flush_ack[k] + 1)
          if (slot_context[k] == context_id)
            return 1;
      end
      return 0;
    endfunction

    // ----------------------------------------------------------
    // Observed miss
    // ----------------------------------------------------------
    function void miss(longint now, bit [39:0] addr, bit [9:0] context_id);
      int tenant;
      int spacing;
      if (context_near_switch(context_id, now))
        go_lenient("miss of a context at its slot switch");
      tenant = map_context(context_id);
      if (tenant < 0) begin
        if (unmatched_low < 65535)
          unmatched_low++;
        if (unmatched_high < 65535)
          unmatched_high++;
        return;
      end

      misses_matched++;
      spacing = any_flush_open() || (now - last_flush_end < 40) ? 8 : 4;
      begin
        int lookup_bank;
        int train_bank;
        lookup_bank = bank_of(addr);
        train_bank = -1;
        if (history_b_valid[tenant] && addr != history_b[tenant] &&
            !(history_a_valid[tenant] && addr == history_a[tenant]))
          train_bank = bank_of(history_b[tenant]);
        check_arrival(lookup_bank, train_bank == lookup_bank ? 3 : 1, spacing, now);
        if (train_bank >= 0 && train_bank != lookup_bank)
          check_arrival(train_bank, 2, spacing, now);
      end
      last_matched_miss = now;

      lookup(bank_of(addr), tenant[3:0], addr, now);

      if (history_b_valid[tenant] && addr == history_b[tenant])
        return;
      if (history_a_valid[tenant] && addr == history_a[tenant])
        return;
      if (history_b_valid[tenant]) begin
        train(bank_of(history_b[tenant]), tenant[3:0], history_b[tenant], addr, now);
        history_a[tenant] = history_b[tenant];
        history_a_valid[tenant] = 1;
      end
      history_b[tenant] = addr;
      history_b_valid[tenant] = 1;
    endfunction

    // A bank serves its requests in a fixed order when they arrive at
    // least spacing cycles apart. A lone lookup may follow a lone training
    // pair sooner, since the pair then issues at once and the lookup
    // either waits for its writes or reads another set.
    function void check_arrival(int bank, int kind, int spacing, longint now);
      longint gap;
      gap = now - last_arrival[bank];
      if (gap < spacing) begin
        if (!(spacing == 4 && kind == 1 && last_kind[bank] == 2 && last_gap[bank] >= spacing && gap >= 1))
          go_lenient($sformatf("requests closer than %0d cycles in bank %0d", spacing, bank));
      end
      last_gap[bank] = gap;
      last_arrival[bank] = now;
      last_kind[bank] = kind;
    endfunction

    function bit any_flush_open();
      for (int k = 0; k < TENANTS; k++)
        if (slot_flushing[k])
          return 1;
      return 0;
    endfunction

    // ----------------------------------------------------------
    // Throttle value that a hit at time now uses: 0, 1 or 2 (either)
    // ----------------------------------------------------------
    function int throttle_at(int tenant, longint now);
      if (throttle[tenant].unsure_from >= 0 && now >= throttle[tenant].unsure_from &&
          now <= throttle[tenant].unsure_until && throttle[tenant].previous != throttle[tenant].value)
        return 2;
      if (!throttle[tenant].known)
        return 2;
      if (in_epoch_window && threshold != 0)
        return 2;
      return throttle[tenant].value ? 1 : 0;
    endfunction

    // ----------------------------------------------------------
    // Filter
    // ----------------------------------------------------------
    // Filter ticks counted in (written, compared - 1] for a grid shift
    function int ticks_between(longint written, longint compared, longint shift);
      longint grid;
      longint first;
      longint last;
      grid = tick_base + shift;
      first = (written - grid + 1024 * 256) / 256;
      last = (compared - 1 - grid + 1024 * 256) / 256;
      return int'(last - first);
    endfunction

    // 2 surely live, 1 either, 0 surely expired
    function int filter_live(longint written, longint compared);
      int low;
      int high;
      low = 1 << 30;
      high = -1;
      for (int shift = -TICK_SLACK; shift <= TICK_SLACK; shift++) begin
        int count;
        count = ticks_between(written, compared, shift);
        if (count < low)
          low = count;
        if (count > high)
          high = count;
      end
      if (high < 4)
        return 2;
      if (low >= 4)
        return 0;
      return 1;
    endfunction

    // 2 surely removed, 1 either, 0 surely passes
    function int filter_match(int bank, bit [3:0] tenant, bit [39:0] addr, longint compared);
      int newer_certain;
      int newer_all;
      int result;
      newer_certain = 0;
      newer_all = 0;
      result = 0;
      for (int i = filter[bank].size() - 1; i >= 0; i--) begin
        push_t entry;
        entry = filter[bank][i];
        if (entry.valid && entry.tenant == tenant && entry.addr == addr) begin
          int live;
          live = filter_live(entry.time_written, compared);
          if (!entry.pending && newer_all < FILTER_DEPTH && live == 2)
            return 2;
          if (newer_certain < FILTER_DEPTH && live >= 1)
            result = 1;
        end
        if (!entry.pending)
          newer_certain++;
        newer_all++;
        if (newer_certain >= FILTER_DEPTH)
          break;
      end
      return result;
    endfunction

    function int push_filter(int bank, bit [3:0] tenant, bit [39:0] addr, longint written, bit pending);
      push_t entry;
      int certain;
      entry.id = next_id++;
      entry.tenant = tenant;
      entry.addr = addr;
      entry.time_written = written;
      entry.pending = pending;
      entry.valid = 1;
      filter[bank].push_back(entry);
      certain = 0;
      for (int i = filter[bank].size() - 1; i >= 0; i--) begin
        if (certain >= FILTER_DEPTH + 4) begin
          filter[bank].delete(i);
          continue;
        end
        if (!filter[bank][i].pending)
          certain++;
      end
      return entry.id;
    endfunction

    function void settle_push(int bank, int id, bit written);
      for (int i = 0; i < filter[bank].size(); i++) begin
        if (filter[bank][i].id == id) begin
          if (written)
            filter[bank][i].pending = 0;
          else
            filter[bank].delete(i);
          return;
        end
      end
    endfunction

    // ----------------------------------------------------------
    // Lookup and replay
    // ----------------------------------------------------------
    function void lookup(int bank, bit [3:0] tenant, bit [39:0] addr, longint now);
      int set;
      int hit;
      int count;
      int mode;
      int ahead;
      bit [39:0] successors [3];
      int verdicts [3];
      int confidence;
      set = set_of(addr);
      lookups_sent[bank]++;
      if (trace)
        $display("MODEL edge %0d: lookup %h tenant %0d bank %0d set %0d", now, addr, tenant, bank, set);
      if (!exact) begin
        void'(add_event(bank, CNT_LOOKUP, 0, now + 1, now + 200, 0, 1));
        void'(add_event(bank, CNT_OUTQ, 0, now + 1, now + 200, 0, 3));
        void'(add_event(bank, CNT_FILTER, 0, now + 1, now + 200, 0, 3));
        return;
      end

      hit = -1;
      for (int w = 0; w < WAYS; w++)
        if (index_ways[bank][set][w].valid && index_ways[bank][set][w].tenant == tenant &&
            index_ways[bank][set][w].tag == tag_of(addr))
          hit = w;
      if (hit < 0 || !owns_row(bank, set, hit))
        return;

      begin
        row_t row;
        row = rows[bank][set][index_ways[bank][set][hit].row];
        successors[0] = row.successor0;
        successors[1] = row.successor1;
        successors[2] = row.successor2;
        count = row.count;
        confidence = index_ways[bank][set][hit].confidence;
      end
      mode = throttle_at(tenant, now);

      // Filter compare against the state before this hit's writes
      for (int i = 0; i < count; i++) begin
        verdicts[i] = 0;
        for (int j = 0; j < i; j++)
          if (successors[j] == successors[i])
            verdicts[i] = 2;
        if (verdicts[i] == 0)
          verdicts[i] = filter_match(bank, tenant, successors[i], now + EDGE_FILTER);
      end

      ahead = 0;
      for (int i = 0; i < count; i++) begin
        bit exist_unsure;
        bit outq_unsure;
        expect_t item;
        if (i > 0 && (mode == 1 || confidence == 0))
          break;
        exist_unsure = (i > 0 && mode == 2);
        outq_unsure = (expected[bank].size() + ahead + 1 > OUTQ_DEPTH);

        if (trace)
          $display("MODEL edge %0d: bank %0d tenant %0d candidate %h verdict %0d outq_unsure %0d", now, bank,
                   tenant, successors[i], verdicts[i], outq_unsure);
        if (verdicts[i] == 2) begin
          if (!exist_unsure) begin
            void'(add_event(bank, CNT_FILTER, 0, now + 1, now + BANK_LAG, 1, 1));
            filter_drops_expected++;
          end else begin
            void'(add_event(bank, CNT_FILTER, 0, now + 1, now + BANK_LAG, 0, 1));
          end
          continue;
        end

        item.id = next_id++;
        item.bank = bank;
        item.tenant = tenant;
        item.addr = successors[i];
        item.time_miss = now;
        item.outq_unsure = outq_unsure;
        item.filter_unsure = (verdicts[i] == 1);
        item.exist_unsure = exist_unsure;
        item.required = !outq_unsure && verdicts[i] == 0 && !exist_unsure;
        item.cancelled = 0;
        item.ready_cycles = 0;
        item.push_id = push_filter(bank, tenant, successors[i], now + EDGE_FILTER, !item.required);
        item.event_outq = outq_unsure ? add_event(bank, CNT_OUTQ, 0, now + 1, now + BANK_LAG, 0, 1) : -1;
        item.event_filter = (verdicts[i] == 1) ? add_event(bank, CNT_FILTER, 0, now + 1, now + BANK_LAG, 0, 1) : -1;
        expected[bank].push_back(item);
        ahead++;
        if (item.required)
          candidates_expected++;
        else
          candidates_optional++;
      end
    endfunction

    function bit owns_row(int bank, int set, int way);
      way_t entry;
      row_t row;
      entry = index_ways[bank][set][way];
      if (!entry.valid || !entry.row_valid)
        return 0;
      row = rows[bank][set][entry.row];
      return row.tenant == entry.tenant && row.owner == way[1:0];
    endfunction

    // ----------------------------------------------------------
    // Training and allocation
    // ----------------------------------------------------------
    function bit over_quota(int bank, int tenant, bit pre_flush);
      int count;
      count = occupancy[bank][tenant];
      if (pre_flush && slot_flushing[tenant])
        count = flushed_occupancy[bank][tenant];
      return count > quota[tenant];
    endfunction

    // Winner among the ways in mask, highest age first then lowest way.
    // Returns -1 for an empty mask and -2 when the ages leave it open.
    function int oldest_way(way_t ways [WAYS], bit [3:0] mask, bit pre_flush);
      int winners;
      int winner;
      winners = 0;
      winner = -1;
      for (int w = 0; w < WAYS; w++) begin
        bit can_win;
        if (!mask[w])
          continue;
        can_win = 1;
        for (int v = 0; v < WAYS; v++) begin
          if (v == w || !mask[v])
            continue;
          if (v < w && age_high(ways[w], pre_flush) <= age_low(ways[v], pre_flush))
            can_win = 0;
          if (v > w && age_high(ways[w], pre_flush) < age_low(ways[v], pre_flush))
            can_win = 0;
        end
        if (can_win) begin
          winners++;
          winner = w;
        end
      end
      if (winners > 1)
        return -2;
      return winner;
    endfunction

    function int age_low(way_t entry, bit pre_flush);
      if (entry.flushed && !pre_flush)
        return 0;
      return int'(entry.age_low);
    endfunction

    function int age_high(way_t entry, bit pre_flush);
      if (entry.flushed)
        return pre_flush ? 3 : 0;
      return int'(entry.age_high);
    endfunction

    function bit view_valid(way_t entry, bit pre_flush);
      return entry.valid || (pre_flush && entry.flushed);
    endfunction

    // Way to allocate for tenant, -1 none, -2 open
    function int choose_way(int bank, int set, bit [3:0] tenant, bit pre_flush);
      way_t ways [WAYS];
      bit [3:0] invalid_mask;
      bit [3:0] own_mask;
      bit [3:0] over_mask;
      for (int w = 0; w < WAYS; w++)
        ways[w] = index_ways[bank][set][w];
      invalid_mask = '0;
      own_mask = '0;
      over_mask = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (!view_valid(ways[w], pre_flush))
          invalid_mask[w] = 1;
        else if (ways[w].tenant == tenant)
          own_mask[w] = 1;
        else if (over_quota(bank, ways[w].tenant, pre_flush))
          over_mask[w] = 1;
      end
      if (invalid_mask != 0) begin
        for (int w = 0; w < WAYS; w++)
          if (invalid_mask[w])
            return w;
      end
      if (own_mask != 0)
        return oldest_way(ways, own_mask, pre_flush);
      if (over_mask != 0)
        return oldest_way(ways, over_mask, pre_flush);
      return -1;
    endfunction

    // Owner way of a row in the view, -1 when free
    function int row_owner(int bank, int set, int row, int except_way, bit pre_flush);
      for (int w = 0; w < WAYS; w++) begin
        way_t entry;
        entry = index_ways[bank][set][w];
        if (w == except_way)
          continue;
        if (view_valid(entry, pre_flush) && entry.row_valid && entry.row == row[0])
          return w;
      end
      return -1;
    endfunction

    // Row to take for a rowless hit of way, -1 none, -2 open
    function int choose_row(int bank, int set, bit [3:0] tenant, int way, bit pre_flush);
      int owner [2];
      int rank [2];
      for (int r = 0; r < 2; r++) begin
        owner[r] = row_owner(bank, set, r, way, pre_flush);
        if (owner[r] < 0)
          rank[r] = 0;
        else if (index_ways[bank][set][owner[r]].tenant == tenant)
          rank[r] = 1;
        else if (over_quota(bank, index_ways[bank][set][owner[r]].tenant, pre_flush))
          rank[r] = 2;
        else
          rank[r] = 3;
      end
      if (rank[0] == 3 && rank[1] == 3)
        return -1;
      if (rank[0] < rank[1])
        return 0;
      if (rank[1] < rank[0])
        return 1;
      if (rank[0] == 0)
        return 0;
      begin
        way_t first;
        way_t second;
        first = index_ways[bank][set][owner[0]];
        second = index_ways[bank][set][owner[1]];
        if (age_low(first, pre_flush) >= age_high(second, pre_flush))
          return 0;
        if (age_low(second, pre_flush) > age_high(first, pre_flush))
          return 1;
        return -2;
      end
    endfunction

    function void age_set(int bank, int set, int way);
      for (int w = 0; w < WAYS; w++) begin
        if (w == way) begin
          index_ways[bank][set][w].age_low = 0;
          index_ways[bank][set][w].age_high = 0;
        end else if (index_ways[bank][set][w].valid) begin
          if (index_ways[bank][set][w].age_low != 3)
            index_ways[bank][set][w].age_low++;
          if (index_ways[bank][set][w].age_high != 3)
            index_ways[bank][set][w].age_high++;
        end
      end
    endfunction

    function bit set_holds_tenant(int bank, int set, int tenant);
      for (int w = 0; w < WAYS; w++)
        if (index_ways[bank][set][w].valid && index_ways[bank][set][w].tenant == tenant)
          return 1;
      return 0;
    endfunction

    function bit set_has_flushed(int bank, int set);
      for (int w = 0; w < WAYS; w++)
        if (index_ways[bank][set][w].flushed && slot_flushing[index_ways[bank][set][w].tenant])
          return 1;
      return 0;
    endfunction

    function void train(int bank, bit [3:0] tenant, bit [39:0] prev, bit [39:0] next, longint now);
      int set;
      int hit;
      bit two_views;
      set = set_of(prev);
      trains_sent[bank]++;
      recent_trains.push_back('{time_issued: now, bank: bank, set: set, tenant: int'(tenant)});
      if (recent_trains.size() > 8)
        void'(recent_trains.pop_front());
      legal[tenant][next] = 1;
      if (!exact) begin
        void'(add_event(bank, CNT_TRAIN, 0, now + 1, now + 200, 0, 1));
        void'(add_event(bank, CNT_ALLOC, 0, now + 1, now + 200, 0, 1));
        return;
      end
      if (now - quota_time < 12)
        for (int k = 0; k < TENANTS; k++)
          if ((occupancy[bank][k] > quota[k]) != (occupancy[bank][k] > quota_old[k]))
            go_lenient("training beside a quota change");
      two_views = set_has_flushed(bank, set);

      hit = -1;
      for (int w = 0; w < WAYS; w++)
        if (index_ways[bank][set][w].valid && index_ways[bank][set][w].tenant == tenant &&
            index_ways[bank][set][w].tag == tag_of(prev))
          hit = w;

      if (hit >= 0 && owns_row(bank, set, hit)) begin
        int row_number;
        row_t row;
        bit [39:0] list [3];
        int position;
        row_number = index_ways[bank][set][hit].row;
        row = rows[bank][set][row_number];
        list[0] = row.successor0;
        list[1] = row.successor1;
        list[2] = row.successor2;
        position = -1;
        for (int i = 0; i < row.count; i++)
          if (list[i] == next && position < 0)
            position = i;
        if (position >= 0) begin
          for (int i = position; i > 0; i--)
            list[i] = list[i - 1];
          list[0] = next;
          if (index_ways[bank][set][hit].confidence != 3)
            index_ways[bank][set][hit].confidence++;
        end else begin
          list[2] = list[1];
          list[1] = list[0];
          list[0] = next;
          if (row.count != 3)
            row.count++;
          if (index_ways[bank][set][hit].confidence != 0)
            index_ways[bank][set][hit].confidence--;
        end
        row.successor0 = list[0];
        row.successor1 = list[1];
        row.successor2 = list[2];
        rows[bank][set][row_number] = row;
        age_set(bank, set, hit);
        return;
      end

      if (hit >= 0) begin
        int taken;
        taken = choose_row(bank, set, tenant, hit, 0);
        if (two_views && choose_row(bank, set, tenant, hit, 1) != taken)
          go_lenient("row choice depends on the order of a flush sweep");
        if (taken == -2)
          go_lenient("row choice depends on unknown ages");
        if (!exact)
          return;
        if (taken < 0) begin
          age_set(bank, set, hit);
          return;
        end
        for (int w = 0; w < WAYS; w++)
          if (w != hit && index_ways[bank][set][w].valid && index_ways[bank][set][w].row_valid &&
              index_ways[bank][set][w].row == taken[0])
            index_ways[bank][set][w].row_valid = 0;
        rows[bank][set][taken] = '{successor0: next, successor1: '0, successor2: '0,
                                   tenant: tenant, owner: hit[1:0], count: 2'd1};
        index_ways[bank][set][hit].row = taken[0];
        index_ways[bank][set][hit].row_valid = 1;
        index_ways[bank][set][hit].confidence = 0;
        age_set(bank, set, hit);
        return;
      end

      begin
        int victim;
        way_t old;
        victim = choose_way(bank, set, tenant, 0);
        if (two_views && choose_way(bank, set, tenant, 1) != victim)
          go_lenient("way choice depends on the order of a flush sweep");
        if (victim == -2)
          go_lenient("way choice depends on unknown ages");
        if (!exact)
          return;
        if (victim < 0) begin
          void'(add_event(bank, CNT_ALLOC, 0, now + 1, now + BANK_LAG, 1, 1));
          alloc_drops_expected++;
          return;
        end
        old = index_ways[bank][set][victim];
        if (old.valid) begin
          occupancy[bank][old.tenant]--;
          void'(add_event(bank, CNT_OCC, old.tenant, now + 1, now + BANK_LAG, -1, -1));
        end
        index_ways[bank][set][victim] = '0;
        index_ways[bank][set][victim].valid = 1;
        index_ways[bank][set][victim].tenant = tenant;
        index_ways[bank][set][victim].tag = tag_of(prev);
        occupancy[bank][tenant]++;
        void'(add_event(bank, CNT_OCC, tenant, now + 1, now + BANK_LAG, 1, 1));
        age_set(bank, set, victim);
      end
    endfunction

    // ----------------------------------------------------------
    // Prefetch handshake at the pf port
    // ----------------------------------------------------------
    // Returns "" when the request is one the model allows.
    function string prefetch(longint now, bit [3:0] tenant, bit [39:0] addr, longint presented);
      int best_bank;
      int best_index;
      if (slot_flushing[tenant] && presented > flush_start[tenant] + 1)
        return $sformatf("tenant %0d presented at edge %0d after its slot write at edge %0d",
                         tenant, presented, flush_start[tenant]);
      if (!slot_valid[tenant] && !slot_flushing[tenant])
        return $sformatf("prefetch of tenant %0d whose slot is not valid", tenant);
      if (!legal[tenant].exists(addr))
        return $sformatf("prefetch %h of tenant %0d was never trained as a successor", addr, tenant);

      best_bank = -1;
      best_index = -1;
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < expected[b].size(); i++) begin
          if (expected[b][i].tenant == tenant && expected[b][i].addr == addr) begin
            if (best_bank < 0 || expected[b][i].time_miss < expected[best_bank][best_index].time_miss) begin
              best_bank = b;
              best_index = i;
            end
            break;
          end
          if (expected[b][i].required)
            break;
        end
      end

      if (best_bank < 0) begin
        if (!exact || slot_flushing[tenant])
          return "";
        for (int b = 0; b < BANKS; b++)
          foreach (expected[b][i])
            if (expected[b][i].tenant == tenant && expected[b][i].addr == addr)
              return $sformatf("prefetch %h of tenant %0d out of order in bank %0d", addr, tenant, b);
        return $sformatf("unexpected prefetch %h of tenant %0d", addr, tenant);
      end

      if (exact && now - expected[best_bank][best_index].time_miss < EDGE_PF_OUT + 1)
        return $sformatf("prefetch %h taken %0d cycles after its miss, before the pipeline allows",
                         addr, now - expected[best_bank][best_index].time_miss);
      for (int i = 0; i < best_index; i++) begin
        settle_expected(expected[best_bank][0], 0);
        void'(expected[best_bank].pop_front());
      end
      settle_expected(expected[best_bank][0], 1);
      void'(expected[best_bank].pop_front());
      return "";
    endfunction

    // Fix the counters and filter once an optional candidate is known
    function void settle_expected(expect_t item, bit issued);
      if (trace)
        $display("MODEL settle %h tenant %0d bank %0d required %0d issued %0d cancelled %0d", item.addr, item.tenant,
                 item.bank, item.required, issued, item.cancelled);
      if (item.cancelled) begin
        return;
      end
      settle_push(item.bank, item.push_id, issued);
      if (issued) begin
        settle_event(item.event_outq, 0, 0);
        settle_event(item.event_filter, 0, 0);
        return;
      end
      if (item.exist_unsure) begin
        if (!item.outq_unsure && !item.filter_unsure) begin
          settle_event(item.event_outq, 0, 0);
          settle_event(item.event_filter, 0, 0);
        end
        return;
      end
      if (item.outq_unsure && !item.filter_unsure)
        settle_event(item.event_outq, 1, 1);
      if (item.filter_unsure && !item.outq_unsure)
        settle_event(item.event_filter, 1, 1);
    endfunction

    // Called once per edge. Returns an error text for a candidate overdue.
    function string age_expected(bit ready);
      string message;
      message = "";
      overdue = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < expected[b].size(); i++)
          if (ready)
            expected[b][i].ready_cycles++;
        while (expected[b].size() > 0 && expected[b][0].ready_cycles > PF_DEADLINE) begin
          if (expected[b][0].required && !overdue) begin
            overdue = 1;
            overdue_addr = expected[b][0].addr;
            overdue_tenant = expected[b][0].tenant;
            overdue_bank = b;
            overdue_miss = expected[b][0].time_miss;
          end
          if (expected[b][0].required && message == "")
            message = $sformatf("prefetch %h of tenant %0d from bank %0d (miss at edge %0d) never issued",
                                expected[b][0].addr, expected[b][0].tenant, b, expected[b][0].time_miss);
          settle_expected(expected[b][0], 0);
          void'(expected[b].pop_front());
        end
      end
      return message;
    endfunction

    function int outstanding_required();
      int count;
      count = 0;
      for (int b = 0; b < BANKS; b++)
        foreach (expected[b][i])
          if (expected[b][i].required)
            count++;
      return count;
    endfunction

    function int outstanding_all();
      int count;
      count = 0;
      for (int b = 0; b < BANKS; b++)
        count += expected[b].size();
      return count;
    endfunction

    // ----------------------------------------------------------
    // Feedback and issue counts
    // ----------------------------------------------------------

    function void feedback(longint now, bit [3:0] tenant, bit useful);
      if (!useful)
        return;
      if (flush_start[tenant] >= 0 && now >= flush_start[tenant] - 1 && now <= flush_start[tenant] + 1) begin
        if (useful_high[tenant] < 65535)
          useful_high[tenant]++;
        return;
      end
      if (slot_flushing[tenant])
        return;
      if (!in_epoch_window && useful_low[tenant] < 65535)
        useful_low[tenant]++;
      if (useful_high[tenant] < 65535)
        useful_high[tenant]++;
      if (in_epoch_window)
        useful_window_incs[tenant]++;
    endfunction

    function void issued(bit [3:0] tenant);
      if (!in_epoch_window && issued_low[tenant] < 65535)
        issued_low[tenant]++;
      if (issued_high[tenant] < 65535)
        issued_high[tenant]++;
      if (in_epoch_window)
        issued_window_incs[tenant]++;
    endfunction

    // ----------------------------------------------------------
    // Epochs, called once per edge after that edge's events
    // ----------------------------------------------------------
    function void epoch_step(longint now);
      if (in_reset)
        return;
      if (epoch_unknown) begin
        for (int k = 0; k < TENANTS; k++) begin
          issued_low[k] = 0;
          useful_low[k] = 0;
          if (threshold != 0)
            throttle[k].known = 0;
        end
        return;
      end
      if (now == epoch_window_start) begin
        in_epoch_window = 1;
        for (int k = 0; k < TENANTS; k++) begin
          issued_start_low[k] = issued_low[k];
          useful_start_low[k] = useful_low[k];
          issued_start_high[k] = issued_high[k];
          useful_start_high[k] = useful_high[k];
          issued_window_incs[k] = 0;
          useful_window_incs[k] = 0;
          issued_low[k] = issued_low[k] / 2;
          useful_low[k] = useful_low[k] / 2;
        end
      end
      if (now == epoch_window_end) begin
        in_epoch_window = 0;
        for (int k = 0; k < TENANTS; k++) begin
          bit can_set;
          bit can_clear;
          bit value;
          can_set = 0;
          can_clear = 0;
          // The throttle test takes the extremes of both counts
          for (int corner = 0; corner < 4; corner++) begin
            longint used;
            longint given;
            used = corner[0] ? useful_start_high[k] + useful_window_incs[k] : useful_start_low[k];
            given = corner[1] ? issued_start_high[k] + issued_window_incs[k] : issued_start_low[k];
            if (used * 16 < longint'(threshold) * given)
              can_set = 1;
            else
              can_clear = 1;
          end
          throttle[k].previous = throttle[k].known ? throttle[k].value : !throttle[k].value;
          throttle[k].unsure_from = epoch_window_start;
          throttle[k].unsure_until = now + THROTTLE_SETTLE;
          if (can_set && can_clear) begin
            throttle[k].known = 0;
          end else begin
            value = can_set;
            if (!throttle[k].known)
              throttle[k].previous = !value;
            throttle[k].known = 1;
            throttle[k].value = value;
          end
          issued_high[k] = issued_start_high[k] / 2 + issued_window_incs[k];
          useful_high[k] = useful_start_high[k] / 2 + useful_window_incs[k];
          if (issued_low[k] > issued_high[k])
            issued_low[k] = issued_high[k];
          if (useful_low[k] > useful_high[k])
            useful_low[k] = useful_high[k];
        end
        epoch_window_start += epoch;
        epoch_window_end += epoch;
      end
    endfunction

    // ----------------------------------------------------------
    // Slot reassignment
    // ----------------------------------------------------------
    function void slot_write_start(longint now, int slot, bit [31:0] data);
      foreach (recent_trains[i])
        if (now - recent_trains[i].time_issued < 12 && recent_trains[i].tenant != slot &&
            set_holds_tenant(recent_trains[i].bank, recent_trains[i].set, slot))
          go_lenient("training just before a slot write into a set of the slot");
      next_valid[slot] = data[31];
      next_context[slot] = data[9:0];
      slot_flushing[slot] = 1;
      flush_start[slot] = now;
      for (int b = 0; b < BANKS; b++) begin
        flushed_occupancy[b][slot] = occupancy[b][slot];
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            if (index_ways[b][s][w].valid && index_ways[b][s][w].tenant == slot) begin
              index_ways[b][s][w].valid = 0;
              index_ways[b][s][w].flushed = 1;
              occupancy[b][slot]--;
              void'(add_event(b, CNT_OCC, slot, now, now, -1, -1));
            end
        foreach (filter[b][i])
          if (filter[b][i].tenant == slot)
            filter[b][i].valid = 0;
        foreach (expected[b][i]) begin
          if (expected[b][i].tenant != slot)
            continue;
          if (now - expected[b][i].time_miss < EDGE_FILTER + 4) begin
            void'(add_event(b, CNT_OUTQ, 0, now, now, 0, 1));
            void'(add_event(b, CNT_FILTER, 0, now, now, 0, 1));
          end else begin
            settle_push(b, expected[b][i].push_id, !expected[b][i].outq_unsure && !expected[b][i].filter_unsure);
            settle_event(expected[b][i].event_outq, 0, expected[b][i].outq_unsure);
            settle_event(expected[b][i].event_filter, 0, expected[b][i].filter_unsure);
          end
          expected[b][i].required = 0;
          expected[b][i].cancelled = 1;
        end
      end
    endfunction

    function void slot_write_ack(longint now, int slot);
      slot_valid[slot] = next_valid[slot];
      slot_context[slot] = next_context[slot];
      slot_flushing[slot] = 0;
      flush_ack[slot] = now;
      last_flush_end = now;
      history_a_valid[slot] = 0;
      history_b_valid[slot] = 0;
      issued_low[slot] = 0;
      issued_high[slot] = 0;
      useful_low[slot] = 0;
      useful_high[slot] = 0;
      if (throttle[slot].known && throttle[slot].value) begin
        throttle[slot].previous = 1;
        throttle[slot].unsure_from = now - 2;
        throttle[slot].unsure_until = now + THROTTLE_SETTLE;
      end
      throttle[slot].known = 1;
      throttle[slot].value = 0;
      legal[slot].delete();
      for (int b = 0; b < BANKS; b++) begin
        for (int i = expected[b].size() - 1; i >= 0; i--)
          if (expected[b][i].cancelled && expected[b][i].tenant == slot)
            expected[b].delete(i);
      end
    endfunction

    // ----------------------------------------------------------
    // Registers
    // ----------------------------------------------------------
    // Acknowledge latency of a request: 1, 5, 0 for SLOT writes, -1 for
    // the bank addresses that may answer either way.
    function int ack_latency(bit write, bit [11:0] addr);
      if (write)
        return (addr < 12'h010) ? 0 : 1;
      if (addr >= 12'h100 && addr <= 12'h1FF)
        return 5;
      return 1;
    endfunction

    function void write_register(longint now, bit [11:0] addr, bit [31:0] data);
      if (addr >= 12'h010 && addr < 12'h020) begin
        for (int k = 0; k < TENANTS; k++)
          quota_old[k] = quota[k];
        quota[addr[3:0]] = int'(data[10:0]);
        quota_time = now;
      end else if (addr == 12'h020) begin
        threshold = int'(data[4:0]);
      end else if (addr == 12'h021) begin
        if (int'(data[15:0]) != epoch)
          epoch_unknown = 1;
        epoch = int'(data[15:0]);
      end
    endfunction

    // Expected read value at edge now: value range, or a masked value
    function void read_register(longint now, bit [11:0] addr, output longint low, output longint high,
                                output bit [31:0] mask);
      int b;
      int value_low;
      int value_high;
      mask = '1;
      low = 0;
      high = 0;
      if (addr < 12'h010) begin
        low = {slot_valid[addr[3:0]], 21'b0, slot_context[addr[3:0]]};
        high = low;
      end else if (addr < 12'h020) begin
        low = quota[addr[3:0]];
        high = low;
      end else if (addr == 12'h020) begin
        low = threshold;
        high = low;
      end else if (addr == 12'h021) begin
        low = epoch;
        high = low;
      end else if (addr == 12'h022) begin
        bit [31:0] value;
        value = '0;
        for (int k = 0; k < TENANTS; k++) begin
          int mode;
          mode = throttle_at(k, now);
          if (mode == 2)
            mask[k] = 0;
          else
            value[k] = mode[0];
        end
        low = value;
        high = value;
      end else if (addr == 12'h023) begin
        low = unmatched_low;
        high = unmatched_high;
      end else if (addr >= 12'h030 && addr < 12'h040) begin
        low = issued_low[addr[3:0]];
        high = issued_high[addr[3:0]];
      end else if (addr >= 12'h040 && addr < 12'h050) begin
        low = useful_low[addr[3:0]];
        high = useful_high[addr[3:0]];
      end else if (addr >= 12'h100 && addr <= 12'h1FF) begin
        b = int'(addr[7:5]);
        if (addr[4:0] < 5'd16) begin
          counter_range(b, CNT_OCC, int'(addr[3:0]), now, value_low, value_high);
        end else if (addr[4:0] <= 5'd20) begin
          counter_range(b, int'(addr[4:0]) - 16, 0, now, value_low, value_high);
        end else begin
          value_low = 0;
          value_high = 0;
        end
        low = value_low;
        high = value_high;
      end
    endfunction

    // Occupancy of a bank recounted from the model's index
    function int recount(int bank, int tenant);
      int count;
      count = 0;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (index_ways[bank][s][w].valid && index_ways[bank][s][w].tenant == tenant)
            count++;
      return count;
    endfunction

  endclass

endpackage
