package vmu_ref_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int TAGS = 32;
  localparam int UTLB_PAGES = 16;
  localparam int HIT_CYCLES = 8;
  localparam longint RETURN_LIMIT = 6000;   // cycles from acceptance
  localparam int ERROR_LIMIT = 20;

  typedef logic [511:0] line_t;

  typedef struct packed {
    logic store;
    logic [1:0] mode;
    logic [1:0] size;
    logic [3:0] mask;
    logic [4:0] tag;
    logic [38:0] base;
    logic [38:0] stride;
    logic [255:0] elem;
  } beat_t;

  typedef struct packed {
    logic fault;
    logic [1:0] perm;
    logic [27:0] ppn;
  } pte_t;

  typedef struct {
    bit active;
    bit [38:0] va;
    bit [26:0] vpn;
    bit [39:0] pa;
    bit [1:0] bank;
    bit misaligned;
    bit fault;
    bit [63:0] data;
    int r;
  } elem_t;

  typedef struct {
    bit valid;
    bit fault;
    bit [63:0] data;
    longint accepted;
    longint exact;        // cycle of the return, or -1 when the unit chooses
    longint seq;
    longint beat;
    longint line;
    bit [26:0] vpn;
    bit load;             // a load element that reads the buffer
    bit page_mark;        // its return proves the page is in the micro-TLB
    int inv_epoch;
    int flush_epoch;
    int reset_epoch;
    bit after_flush;
    bit after_inv;
    bit in_figure;
    longint missed;       // the exact cycle that passed without the return, or -1
  } expect_t;

  typedef struct {
    longint beat;
    bit [26:0] vpn [LANES];
    int count;
  } beat_pages_t;

  // RUN STATE
  longint cycle = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d: %s", cycle, text);
  endfunction

  // RANDOM NUMBERS
  function automatic void seed_random(int seed);
    void'($urandom(seed));
  endfunction

  function automatic longint unsigned rand64();
    return {$urandom, $urandom};
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return urange(0, 99) < percent;
  endfunction

  // Own streams for the models, so that their draws do not depend on the order in
  // which processes run at a clock edge. The caller stores the returned state,
  // because an inout argument's update was lost in the Verilator 5.046 build when
  // the draw came from inside another function, and every draw_chance gave 1.
  function automatic longint unsigned next_random(longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // A stream that gives the same answer to every even chance is stuck, which
  // the end of a run reports.
  int unsigned model_chances = 0;
  int unsigned model_chance_yes = 0;

  function automatic void count_chance(int percent, bit yes);
    if (percent >= 25 && percent <= 75) begin
      model_chances++;
      model_chance_yes += int'(yes);
    end
  endfunction

  function automatic void check_model_chances();
    if (model_chances >= 200 && (model_chance_yes < model_chances / 10 || model_chance_yes > model_chances - model_chances / 10)) begin
      fail($sformatf("the models' random streams are stuck: %0d of %0d even chances gave 1", model_chance_yes, model_chances));
    end
  endfunction

  function automatic longint unsigned stream_seed(int stream);
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return (longint'(seed) * 64'h9E3779B97F4A7C15) ^ (longint'(stream + 1) * 64'hBF58476D1CE4E5B9) | 64'h1;
  endfunction

  // PAGE TABLE
  // VA[19:16] of a page selects its kind: F unmapped, E read-only, D write-only,
  // C no access. The physical page keeps VPN[1:0], so a page's sets are known.
  int pt_version = 0;
  int version_override = -1;

  function automatic pte_t page_entry(logic [26:0] vpn, int version);
    pte_t entry;
    logic [24:0] mix;
    mix = vpn[26:2] ^ 25'h0A5C3E1 ^ (25'(version) * 25'h0123457);
    entry.fault = (vpn[7:4] == 4'hF);
    case (vpn[7:4])
      4'hE: entry.perm = 2'b01;
      4'hD: entry.perm = 2'b10;
      4'hC: entry.perm = 2'b00;
      default: entry.perm = 2'b11;
    endcase
    entry.ppn = entry.fault ? 28'h0 : {version[0], mix, vpn[1:0]};
    return entry;
  endfunction

  // MEMORY
  line_t ref_mem [longint];     // lines the reference has written
  line_t l2_mem [longint];      // lines L2 has been written
  line_t versions [longint][$]; // contents a write-back may carry

  function automatic logic [63:0] init_word(logic [36:0] word);
    logic [63:0] x;
    x = {27'h0, word} ^ 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_t init_line(longint line);
    line_t value;
    for (int w = 0; w < 8; w++) begin
      value[64*w +: 64] = init_word({line[33:0], 3'(w)});
    end
    return value;
  endfunction

  function automatic line_t ref_line(longint line);
    return ref_mem.exists(line) ? ref_mem[line] : init_line(line);
  endfunction

  function automatic line_t l2_line(longint line);
    return l2_mem.exists(line) ? l2_mem[line] : init_line(line);
  endfunction

  function automatic logic [63:0] ref_read(logic [39:0] pa, int bytes);
    line_t value = ref_line(longint'(pa[39:6]));
    logic [63:0] data = '0;
    for (int k = 0; k < bytes; k++) begin
      data[8*k +: 8] = value[8*(int'(pa[5:0]) + k) +: 8];
    end
    return data;
  endfunction

  function automatic void ref_write(logic [39:0] pa, int bytes, logic [63:0] data);
    longint line = longint'(pa[39:6]);
    line_t old_line = ref_line(line);
    line_t new_line = old_line;
    for (int k = 0; k < bytes; k++) begin
      new_line[8*(int'(pa[5:0]) + k) +: 8] = data[8*k +: 8];
    end
    ref_mem[line] = new_line;
    if (versions[line].size() == 0) begin
      versions[line].push_back(old_line);
    end
    versions[line].push_back(new_line);
  endfunction

  // An eviction carries the line as it stood after some element in beat order,
  // never older than what the last write-back of the line carried.
  function automatic void l2_written(longint line, line_t data, int bank);
    int found = -1;
    if (versions.exists(line) && versions[line].size() != 0) begin
      for (int k = 0; k < versions[line].size(); k++) begin
        if (versions[line][k] == data) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("bank %0d wrote line %h with data that no sequence of its stores gives", bank, line));
      end else begin
        for (int k = 0; k < found; k++) begin
          void'(versions[line].pop_front());
        end
      end
    end else if (data != ref_line(line)) begin
      fail($sformatf("bank %0d wrote line %h with data other than its contents", bank, line));
    end
    l2_mem[line] = data;
  endfunction

  function automatic int compare_memory();
    int bad = 0;
    foreach (ref_mem[line]) begin
      if (l2_line(line) != ref_mem[line]) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("L2 line %h differs from the reference", line));
        end
      end
    end
    foreach (l2_mem[line]) begin
      if (!ref_mem.exists(line) && l2_mem[line] != init_line(line)) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("L2 line %h was written but never stored to", line));
        end
      end
    end
    return bad;
  endfunction

  // ELEMENTS
  function automatic bit elem_active(beat_t b, int i);
    return b.mask[i] && !(b.store && b.mode[1] && i >= 2);
  endfunction

  function automatic logic [38:0] elem_va(beat_t b, int i);
    logic [38:0] step;
    case (b.mode)
      2'd0: step = 39'(i) << b.size;
      2'd1: step = 39'(39'(i) * b.stride);
      default: step = b.elem[64*i +: 39];
    endcase
    return b.base + step;
  endfunction

  function automatic logic [63:0] size_mask(int bytes);
    return (bytes == 8) ? '1 : ((64'd1 << (8 * bytes)) - 1);
  endfunction

  // Bank of the element and the same-bank count n, as the acceptance stage sees them.
  function automatic int beat_n(beat_t b);
    int counts [4] = '{0, 0, 0, 0};
    int n = 0;
    for (int i = 0; i < LANES; i++) begin
      if (elem_active(b, i)) begin
        logic [38:0] va = elem_va(b, i);
        counts[va[7:6]]++;
        if (counts[va[7:6]] > n) begin
          n = counts[va[7:6]];
        end
      end
    end
    return n;
  endfunction

  // Issue cycles that a beat owes: a store narrower than 64 bits counts twice.
  function automatic int beat_cycles(beat_t b);
    int n = beat_n(b);
    if (b.store && b.size != 2'd3) begin
      n = 2 * n;
    end
    return n;
  endfunction

  // MODEL SETTINGS AND OBSERVATIONS
  int l2_delay_min [4] = '{8, 8, 8, 8};
  int l2_delay_max [4] = '{40, 40, 40, 40};
  int l2_credit_max [4] = '{6, 6, 6, 6};
  bit l2_hold [4] = '{default: 0};
  bit l2_credit_hold [4] = '{default: 0};
  longint l2_held_line [4] = '{default: -1};   // a line whose read response waits
  int l2_pending [4] = '{default: 0};
  int l2_open_reads [4] = '{default: 0};
  longint l2_last_active [4] = '{default: 0};
  int l2_writes [longint];
  int unsigned l2_reads = 0;
  int ptw_delay_min = 4;
  int ptw_delay_max = 30;
  int ptw_ready_percent = 60;
  bit ptw_hold = 0;
  bit ptw_busy = 0;
  longint ptw_last_active = 0;
  int walk_count [longint];
  int unsigned walks = 0;
  bit page_ever [longint];
  bit line_ever [longint];
  int store_count [longint];    // store elements accepted to each line
  longint walk_log [$];         // walked VPNs in order

  function automatic bit page_line_used(longint line);
    return line_ever.exists(line);
  endfunction

  // APB REQUESTS
  typedef struct packed {
    logic judged;
    logic fresh;                // starts while the APB synchronizer may still hold its reset
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_rdata [int];
  bit apb_error [int];
  bit apb_abandoned [int];
  int apb_waits [int];

  function automatic bit apb_error_expected(bit write, logic [11:0] addr);
    if (addr == 12'h000) begin
      return 0;
    end
    if (!write && (addr == 12'h004 || addr == 12'h010 || addr == 12'h014 || addr == 12'h018)) begin
      return 0;
    end
    return 1;
  endfunction

  // Judged by the register map, unless the caller judges the outcome itself.
  function automatic void apb_judge(apb_request_t request, logic [31:0] rdata, bit error, bit abandoned, int waits);
    if (!request.judged) begin
      return;
    end
    if (abandoned) begin
      fail($sformatf("APB access of %h was abandoned", request.addr));
      return;
    end
    if ((request.addr == 12'h000 || (request.addr == 12'h004 && !request.write)) && waits != 0 && !request.fresh) begin
      fail($sformatf("APB access of %h took %0d wait states", request.addr, waits));
    end
    if (error != apb_error_expected(request.write, request.addr)) begin
      fail($sformatf("APB %s of %h: pslverr %b", request.write ? "write" : "read", request.addr, error));
    end
    if (error && !request.write && rdata != 0) begin
      fail($sformatf("APB read of %h with pslverr returned %h", request.addr, rdata));
    end
  endfunction

  function automatic int apb_issue(bit write, logic [11:0] addr, logic [31:0] wdata, bit judged = 1);
    apb_request_t request;
    request.judged = judged;
    request.fresh = 0;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    apb_requests.push_back(request);
    apb_issued++;
    return apb_issued - 1;
  endfunction

  // TRACKING OF TRANSLATIONS
  // A page is known to be in the micro-TLB once an element of it has returned after
  // the last invalidate, while no more than UTLB_PAGES pages were used. A beat is held
  // to hit timing only when every earlier beat with a page not known has been seen
  // to issue, by a return of it or of a later beat.
  bit page_known [longint];
  bit page_seen [longint];
  beat_pages_t unissued [$];
  bit utlb_full = 0;
  int inv_epoch = 0;
  bit inv_pending = 0;
  longint beat_count = 0;
  longint last_uncertain_beat = -1;
  longint issued_upto = -1;

  // TRACKING OF LINES
  // A line is settled when a load of it accepted after the last flush has returned,
  // its set has held no more than two lines since the last reset or quiet flush, and
  // every element sent to it while it was not settled is known to be done. A load
  // return proves this for every element of its line ahead of it.
  bit resident [longint];
  longint done_upto [longint];
  longint last_uncertain [longint];
  longint touched [int][$];
  bit thrashed [256] = '{default: 0};
  bit line_seen [longint];
  longint elem_seq = 0;
  int flush_epoch = 0;
  bit flush_busy = 0;
  bit flush_quiet = 0;
  int reset_epoch = 0;

  // EXPECTED RETURNS
  expect_t expect_table [TAGS][LANES];
  int tag_outstanding [TAGS] = '{default: 0};
  bit tag_reserved [TAGS] = '{default: 0};
  int outstanding = 0;
  int tag_next = 0;
  longint hit_latency_max = 0;
  bit figure_enable = 0;

  // COUNTERS
  bit count_en = 0;               // COUNT_EN as the core sees it during traffic
  bit count_exact = 1;        // the expected values below are exact
  int unsigned exp_conflict = 0;
  int unsigned exp_counted = 0;
  int unsigned exp_hit_min = 0;
  int unsigned exp_miss_min = 0;

  // STATISTICS
  int unsigned stat_beats = 0;
  int unsigned stat_exact_beats = 0;
  int unsigned stat_returns = 0;
  int unsigned stat_faults = 0;
  int unsigned stat_n [5] = '{default: 0};

  function automatic bit is_settled(longint line);
    int set_key = int'(line[7:0]);
    if (thrashed[set_key] || !resident.exists(line)) begin
      return 0;
    end
    if (!last_uncertain.exists(line)) begin
      return 1;
    end
    return done_upto.exists(line) && done_upto[line] >= last_uncertain[line];
  endfunction

  function automatic void touch_line(longint line);
    int set_key = int'(line[7:0]);
    bit found = 0;
    longint lines [$] = touched[set_key];
    foreach (lines[k]) begin
      if (lines[k] == line) begin
        found = 1;
      end
    end
    if (!found) begin
      touched[set_key].push_back(line);
      if (touched[set_key].size() > 2) begin
        thrashed[set_key] = 1;
      end
    end
  endfunction

  function automatic void see_page(logic [26:0] vpn);
    if (!page_seen.exists(longint'(vpn))) begin
      page_seen[longint'(vpn)] = 1;
      if (page_seen.num() > UTLB_PAGES && !utlb_full) begin
        utlb_full = 1;
        page_known.delete();
      end
    end
  endfunction

  function automatic int alloc_tag();
    for (int k = 0; k < TAGS; k++) begin
      int t = (tag_next + k) % TAGS;
      if (tag_outstanding[t] == 0 && !tag_reserved[t]) begin
        tag_next = (t + 1) % TAGS;
        tag_reserved[t] = 1;
        return t;
      end
    end
    return -1;
  endfunction

  // ACCEPTANCE
  // Elements are performed here, in beat and lane order, which is the order the
  // specification gives for memory and load data.
  function automatic void accept(beat_t b, longint now);
    elem_t e [LANES];
    int counts [4] = '{0, 0, 0, 0};
    bit seen_before [LANES];
    bit settled [LANES];
    bit lost [LANES];
    bit won [4] = '{0, 0, 0, 0};
    int n = 0;
    int bytes = 1 << b.size;
    int version = (version_override >= 0) ? version_override : pt_version;
    bit pages_certain = 1;
    bit behind = issued_upto < last_uncertain_beat;
    bit all_hit;
    bit exact_faults;
    bit any_return = 0;
    longint this_beat = beat_count;
    beat_pages_t pages;

    beat_count++;
    version_override = -1;
    tag_reserved[b.tag] = 0;
    stat_beats++;

    // addresses, translation, faults
    pages.beat = this_beat;
    pages.count = 0;
    for (int i = 0; i < LANES; i++) begin
      pte_t entry;
      e[i].active = elem_active(b, i);
      e[i].va = elem_va(b, i);
      e[i].vpn = e[i].va[38:12];
      e[i].bank = e[i].va[7:6];
      e[i].misaligned = (e[i].va & 39'(bytes - 1)) != 0;
      entry = page_entry(e[i].vpn, version);
      e[i].pa = {entry.ppn, e[i].va[11:0]};
      e[i].fault = e[i].misaligned || entry.fault || (b.store ? !entry.perm[1] : !entry.perm[0]);
      e[i].data = (b.store && b.mode[1]) ? b.elem[128 + 64*i +: 64] : b.elem[64*i +: 64];
      e[i].data &= size_mask(bytes);
      e[i].r = 0;
      lost[i] = 0;
      if (e[i].active) begin
        e[i].r = counts[e[i].bank];
        counts[e[i].bank]++;
        if (counts[e[i].bank] > n) begin
          n = counts[e[i].bank];
        end
        lost[i] = won[e[i].bank];
        won[e[i].bank] = 1;
        see_page(e[i].vpn);
        page_ever[longint'(e[i].vpn)] = 1;
        if (!e[i].fault) begin
          line_ever[longint'(e[i].pa[39:6])] = 1;
        end
        if (!e[i].fault && b.store) begin
          store_count[longint'(e[i].pa[39:6])]++;
        end
        pages.vpn[pages.count] = e[i].vpn;
        pages.count++;
      end
    end
    stat_n[n]++;
    unissued.push_back(pages);

    for (int i = 0; i < LANES; i++) begin
      if (e[i].active && !page_known.exists(longint'(e[i].vpn))) begin
        pages_certain = 0;
      end
    end
    if (!pages_certain) begin
      last_uncertain_beat = this_beat;
    end

    // buffer state, in lane order
    for (int i = 0; i < LANES; i++) begin
      seen_before[i] = 0;
      settled[i] = 0;
      if (e[i].active && !e[i].fault) begin
        seen_before[i] = line_seen.exists(longint'(e[i].pa[39:6]));
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (e[i].active && !e[i].fault) begin
        longint line = longint'(e[i].pa[39:6]);
        touch_line(line);
        settled[i] = is_settled(line);
        if (!settled[i]) begin
          last_uncertain[line] = elem_seq + 1 + i;
        end
      end
    end
    all_hit = pages_certain && !behind;
    for (int i = 0; i < LANES; i++) begin
      if (e[i].active && !e[i].fault && !settled[i]) begin
        all_hit = 0;
      end
    end
    exact_faults = pages_certain && !behind;

    // memory and expected returns
    for (int i = 0; i < LANES; i++) begin
      if (e[i].active) begin
        longint seq = elem_seq + 1 + i;
        if (!e[i].fault) begin
          line_seen[longint'(e[i].pa[39:6])] = 1;
          if (b.store) begin
            ref_write(e[i].pa, bytes, e[i].data);
          end else begin
            e[i].data = ref_read(e[i].pa, bytes);
          end
        end
        if (!b.store || e[i].fault) begin
          expect_t x;
          if (expect_table[b.tag][i].valid) begin
            fail($sformatf("bench reused tag %0d lane %0d while outstanding", b.tag, i));
          end
          x.valid = 1;
          x.fault = e[i].fault;
          x.data = e[i].fault ? 64'h0 : e[i].data;
          x.accepted = now;
          x.exact = -1;
          if (e[i].fault ? exact_faults : all_hit) begin
            x.exact = now + HIT_CYCLES + e[i].r;
          end
          x.seq = seq;
          x.beat = this_beat;
          x.line = longint'(e[i].pa[39:6]);
          x.vpn = e[i].vpn;
          x.load = !b.store && !e[i].fault;
          x.page_mark = !e[i].misaligned;
          x.inv_epoch = inv_epoch;
          x.flush_epoch = flush_epoch;
          x.reset_epoch = reset_epoch;
          x.after_flush = !flush_busy;
          x.after_inv = !inv_pending;
          x.in_figure = figure_enable && !b.store && all_hit;
          x.missed = -1;
          expect_table[b.tag][i] = x;
          tag_outstanding[b.tag]++;
          outstanding++;
          any_return = 1;
        end
      end
    end
    elem_seq += LANES;
    if (all_hit && any_return) begin
      stat_exact_beats++;
    end

    // counters
    if (flush_busy) begin
      flush_quiet = 0;
    end
    if (count_en) begin
      for (int i = 0; i < LANES; i++) begin
        if (e[i].active && !e[i].fault) begin
          exp_counted++;
          if (lost[i]) begin
            exp_conflict++;
          end
          if (settled[i]) begin
            exp_hit_min++;
          end else if (!seen_before[i]) begin
            exp_miss_min++;
          end
        end
      end
    end
  endfunction

  // RETURNS
  function automatic void give_back(int lane, int tag, logic fault, logic [63:0] data, longint now);
    expect_t x;
    if (!expect_table[tag][lane].valid) begin
      fail($sformatf("lane %0d returned tag %0d, which has no element outstanding on that lane", lane, tag));
      return;
    end
    x = expect_table[tag][lane];
    if (fault !== x.fault) begin
      fail($sformatf("lane %0d tag %0d: fault %b, expected %b", lane, tag, fault, x.fault));
    end else if (data !== x.data) begin
      fail($sformatf("lane %0d tag %0d: data %h, expected %h", lane, tag, data, x.data));
    end
    if (x.missed >= 0) begin
      note($sformatf("lane %0d tag %0d, expected in cycle %0d of its beat, returned in cycle %0d",
                     lane, tag, x.missed - x.accepted, now - x.accepted));
    end
    if (x.exact >= 0 && now != x.exact) begin
      fail($sformatf("lane %0d tag %0d returned in cycle %0d of its beat, expected cycle %0d",
                     lane, tag, now - x.accepted, x.exact - x.accepted));
    end else if (now < x.accepted + HIT_CYCLES) begin
      fail($sformatf("lane %0d tag %0d returned in cycle %0d of its beat, before the hit pipeline allows",
                     lane, tag, now - x.accepted));
    end
    if (x.beat > issued_upto) begin
      issued_upto = x.beat;
      while (unissued.size() != 0 && unissued[0].beat <= issued_upto) begin
        void'(unissued.pop_front());
      end
    end
    if (x.load) begin
      if (!done_upto.exists(x.line) || done_upto[x.line] < x.seq) begin
        done_upto[x.line] = x.seq;
      end
      if (x.after_flush && x.flush_epoch == flush_epoch && !flush_busy) begin
        resident[x.line] = 1;
      end
    end
    if (x.page_mark && x.after_inv && x.inv_epoch == inv_epoch && !inv_pending && !utlb_full) begin
      page_known[longint'(x.vpn)] = 1;
    end
    if (x.in_figure && now - x.accepted > hit_latency_max) begin
      hit_latency_max = now - x.accepted;
    end
    if (x.fault) begin
      stat_faults++;
    end
    stat_returns++;
    expect_table[tag][lane].valid = 0;
    tag_outstanding[tag]--;
    outstanding--;
  endfunction

  function automatic void check_deadlines(longint now);
    if (outstanding == 0) begin
      return;
    end
    for (int t = 0; t < TAGS; t++) begin
      for (int i = 0; i < LANES; i++) begin
        if (expect_table[t][i].valid) begin
          if (expect_table[t][i].exact >= 0 && expect_table[t][i].exact < now) begin
            fail($sformatf("lane %0d tag %0d did not return in cycle %0d of its beat", i, t,
                           expect_table[t][i].exact - expect_table[t][i].accepted));
            expect_table[t][i].missed = expect_table[t][i].exact;
            expect_table[t][i].exact = -1;
          end
          if (now - expect_table[t][i].accepted == RETURN_LIMIT) begin
            fail($sformatf("lane %0d tag %0d has not returned %0d cycles after acceptance", i, t, RETURN_LIMIT));
          end
        end
      end
    end
  endfunction

  // EVENTS FROM THE TESTS
  function automatic void core_reset();
    for (int t = 0; t < TAGS; t++) begin
      for (int i = 0; i < LANES; i++) begin
        expect_table[t][i].valid = 0;
      end
      tag_outstanding[t] = 0;
      tag_reserved[t] = 0;
    end
    outstanding = 0;
    count_exact = 1;
    page_known.delete();
    page_seen.delete();
    unissued.delete();
    utlb_full = 0;
    inv_pending = 0;
    inv_epoch++;
    last_uncertain_beat = -1;
    issued_upto = -1;
    resident.delete();
    done_upto.delete();
    last_uncertain.delete();
    touched.delete();
    for (int k = 0; k < 256; k++) begin
      thrashed[k] = 0;
    end
    line_seen.delete();
    flush_busy = 0;
    flush_epoch++;
    reset_epoch++;
    version_override = -1;
    ref_mem = l2_mem;
    versions.delete();
    exp_conflict = 0;
    exp_counted = 0;
    exp_hit_min = 0;
    exp_miss_min = 0;
  endfunction

  function automatic void invalidate_start();
    page_known.delete();
    page_seen.delete();
    utlb_full = 0;
    inv_pending = 1;
    inv_epoch++;
    foreach (unissued[k]) begin
      for (int j = 0; j < unissued[k].count; j++) begin
        see_page(unissued[k].vpn[j]);
      end
    end
  endfunction

  function automatic void invalidate_done();
    inv_pending = 0;
  endfunction

  function automatic void flush_start(bit quiet);
    resident.delete();
    flush_busy = 1;
    flush_quiet = quiet;
    flush_epoch++;
  endfunction

  function automatic void flush_done();
    if (flush_busy && flush_quiet) begin
      touched.delete();
      for (int k = 0; k < 256; k++) begin
        thrashed[k] = 0;
      end
      line_seen.delete();
    end
    flush_busy = 0;
  endfunction

  // COUNTER CHECK
  function automatic void check_counters(int unsigned hit, int unsigned miss, int unsigned conflict, string where);
    if (!count_exact) begin
      return;
    end
    if (conflict != exp_conflict) begin
      fail($sformatf("%s: CONFLICT_COUNT %0d, expected %0d", where, conflict, exp_conflict));
    end
    if (hit + miss != exp_counted) begin
      fail($sformatf("%s: HIT_COUNT %0d + MISS_COUNT %0d, expected %0d elements", where, hit, miss, exp_counted));
    end
    if (hit < exp_hit_min || miss < exp_miss_min) begin
      fail($sformatf("%s: HIT_COUNT %0d and MISS_COUNT %0d, expected at least %0d hits and %0d misses",
                     where, hit, miss, exp_hit_min, exp_miss_min));
    end
  endfunction

endpackage
