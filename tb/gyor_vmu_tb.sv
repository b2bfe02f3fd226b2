module gyor_vmu_tb;
  import vmu_pkg::*;
  import vmu_ref_pkg::*;

  // CLOCKS AND RESETS
  real clk_period = 1.176;
  real pclk_period = 10.0;
  real drive_delay = 0.2;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 200.0;

  // DUT PORTS
  logic [SCAN_CHAINS-1:0] scan_out;
  logic seq_ready;
  logic seq_valid_drive = 0;
  logic seq_valid;
  beat_t seq_beat = '0;
  logic [3:0] rf_valid;
  logic [19:0] rf_tag;
  logic [3:0] rf_fault;
  logic [255:0] rf_data;
  logic [3:0] l2_req_valid;
  logic [3:0] l2_req_write;
  logic [BANKS*L2_ID_BITS-1:0] l2_req_id;
  logic [135:0] l2_req_addr;
  logic [1023:0] l2_req_data;
  logic [3:0] l2_req_credit;
  logic [3:0] l2_rsp_valid;
  logic [BANKS*L2_ID_BITS-1:0] l2_rsp_id;
  logic [3:0] l2_rsp_last;
  logic [1023:0] l2_rsp_data;
  logic ptw_req_valid;
  logic ptw_req_ready;
  logic [26:0] ptw_req_vpn;
  logic ptw_rsp_valid;
  logic [27:0] ptw_rsp_ppn;
  logic [1:0] ptw_rsp_perm;
  logic ptw_rsp_fault;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // The sequencer is reset with the unit, so it offers nothing while rst_n is low.
  // With reset_noise set, the valid and response inputs toggle at random instead,
  // which the unit must ignore while it is in reset.
  bit reset_noise = 0;
  logic test_mode_drive = 0;
  bit test_mode_port_low = 0;   // bad-input mode: the port stays low while the checks expect test mode
  bit in_reset = 1;
  int reset_edges = 0;
  logic [6:0] noise = '0;
  logic [3:0] model_credit;
  logic [3:0] model_rsp_valid;
  logic model_ptw_ready;
  logic model_ptw_rsp_valid;

  // The noise starts once the unit's reset synchronizer has surely taken rst_n.
  always @(posedge clk) begin
    noise <= (reset_noise && !rst_n && reset_edges >= 3) ? 7'(rand64()) : 7'h0;
  end

  assign seq_valid = rst_n ? seq_valid_drive : noise[0];
  assign l2_req_credit = rst_n ? model_credit : noise[4:1];
  assign l2_rsp_valid = rst_n ? model_rsp_valid : noise[4:1];
  assign ptw_req_ready = rst_n ? model_ptw_ready : noise[5];
  assign ptw_rsp_valid = rst_n ? model_ptw_rsp_valid : noise[6];

  gyor_vmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(test_mode_drive && !test_mode_port_low),
    .scan_in('0),
    .scan_out(scan_out),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_store(seq_beat.store),
    .seq_mode(seq_beat.mode),
    .seq_size(seq_beat.size),
    .seq_mask(seq_beat.mask),
    .seq_tag(seq_beat.tag),
    .seq_base(seq_beat.base),
    .seq_stride(seq_beat.stride),
    .seq_elem(seq_beat.elem),
    .rf_valid(rf_valid),
    .rf_tag(rf_tag),
    .rf_fault(rf_fault),
    .rf_data(rf_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_id(l2_req_id),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_last(l2_rsp_last),
    .l2_rsp_data(l2_rsp_data),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(ptw_req_ready),
    .ptw_req_vpn(ptw_req_vpn),
    .ptw_rsp_valid(ptw_rsp_valid),
    .ptw_rsp_ppn(ptw_rsp_ppn),
    .ptw_rsp_perm(ptw_rsp_perm),
    .ptw_rsp_fault(ptw_rsp_fault),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // MODELS
  for (genvar k = 0; k < 4; k++) begin : gen_l2
    vmu_l2_link #(.BANK(k)) u_l2 (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(l2_req_valid[k]),
      .req_write(l2_req_write[k]),
      .req_id(l2_req_id[L2_ID_BITS*k +: L2_ID_BITS]),
      .req_addr(l2_req_addr[34*k +: 34]),
      .req_data(l2_req_data[256*k +: 256]),
      .req_credit(model_credit[k]),
      .rsp_valid(model_rsp_valid[k]),
      .rsp_id(l2_rsp_id[L2_ID_BITS*k +: L2_ID_BITS]),
      .rsp_last(l2_rsp_last[k]),
      .rsp_data(l2_rsp_data[256*k +: 256])
    );
  end

  vmu_ptw_model u_ptw (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(ptw_req_valid),
    .req_ready(model_ptw_ready),
    .req_vpn(ptw_req_vpn),
    .rsp_valid(model_ptw_rsp_valid),
    .rsp_ppn(ptw_rsp_ppn),
    .rsp_perm(ptw_rsp_perm),
    .rsp_fault(ptw_rsp_fault)
  );

  vmu_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // MONITOR STATE
  int run_edges = 0;
  longint ready_low_until = -1;
  longint accept_cycle [$];
  bit record_accepts = 0;
  bit window_armed = 0;
  int calm = 0;
  bit window_open = 0;
  bit window_done = 0;
  longint window_start = 0;
  int window_count = 0;

  // SEQUENCER
  // Tests queue beats and idle cycles. One process drives them, at a fixed point
  // after each clk edge, so that a queued stream goes out back to back.
  typedef enum int {
    COMMAND_BEAT,
    COMMAND_IDLE,
    COMMAND_MIXED,       // a beat of the traffic mix
    COMMAND_HIT,         // a conflict-free hit in the working set
    COMMAND_HIT_WIDE,    // a hit with up to four elements in one bank
    COMMAND_WARM         // one element in each of lines 4q to 4q+3 of a page
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    bit store;
    int page;
    int quad;
    beat_t beat;
  } command_t;

  command_t commands [$];
  int head_tag = -1;
  bit garbage_mode = 0;
  bit traffic_stop = 0;
  real test_delay = 0.1;

  task automatic step();
    @(posedge clk);
    #(test_delay);
  endtask

  function automatic void push_command(command_kind_t kind, bit store = 0, int page = 0, int quad = 0);
    command_t command;
    command.kind = kind;
    command.store = store;
    command.page = page;
    command.quad = quad;
    command.beat = '0;
    commands.push_back(command);
  endfunction

  function automatic void push(beat_t b);
    command_t command;
    command.kind = COMMAND_BEAT;
    command.store = 0;
    command.page = 0;
    command.quad = 0;
    command.beat = b;
    commands.push_back(command);
  endfunction

  // Goes ahead of the queued commands, behind the beat being offered.
  function automatic void push_first(beat_t b);
    command_t command;
    command.kind = COMMAND_BEAT;
    command.store = 0;
    command.page = 0;
    command.quad = 0;
    command.beat = b;
    if (head_tag >= 0 && commands.size() != 0) begin
      commands.insert(1, command);
    end else begin
      commands.push_front(command);
    end
  endfunction

  function automatic void push_idle(int cycles);
    /*verilator unroll_disable*/
    repeat (cycles) begin
      push_command(COMMAND_IDLE);
    end
  endfunction

  function automatic beat_t garbage_beat();
    beat_t b;
    b.store = 1'(rand64());
    b.mode = 2'(rand64());
    b.size = 2'(rand64());
    b.mask = 4'(rand64());
    b.tag = 5'(rand64());
    b.base = 39'(rand64());
    b.stride = 39'(rand64());
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      b.elem[64*i +: 64] = rand64();
    end
    return b;
  endfunction

  task automatic drain();
    while (commands.size() != 0 || head_tag >= 0) begin
      step();
    end
    step();
  endtask

  // ADDRESSES
  // Page p has VPN {11'h1A5, p[11:4], attribute, p[3:0]}. The attribute is 1 for a
  // normal page (kind 0) and F, E, D or C for kinds 1 to 4 (see page_entry).
  function automatic logic [38:0] page_va(int page, int kind = 0);
    logic [3:0] attr;
    case (kind)
      1: attr = 4'hF;
      2: attr = 4'hE;
      3: attr = 4'hD;
      4: attr = 4'hC;
      default: attr = 4'h1;
    endcase
    return {11'h1A5, 8'(page >> 4), attr, 4'(page), 12'h000};
  endfunction

  function automatic logic [38:0] line_va(int page, int line, int kind = 0);
    return page_va(page, kind) + 39'(64 * line);
  endfunction

  function automatic longint line_key(logic [38:0] va);
    pte_t entry = page_entry(va[38:12], pt_version);
    return longint'({entry.ppn, va[11:6]});
  endfunction

  // BEATS
  function automatic beat_t new_beat(bit store, int mode, int size, logic [3:0] mask, logic [38:0] base,
                                     logic [38:0] stride = '0);
    beat_t b;
    b.store = store;
    b.mode = 2'(mode);
    b.size = 2'(size);
    b.mask = mask;
    b.tag = '0;
    b.base = base;
    b.stride = stride;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      b.elem[64*i +: 64] = rand64();
    end
    return b;
  endfunction

  // Four lanes in lines 4q to 4q+3 of a page: one element in each bank.
  function automatic beat_t spread_beat(bit store, int page, int quad, int word, int size = 3);
    int offset = 8 * word + (urange(0, 7) & ~((1 << size) - 1) & 7);
    return new_beat(store, 1, size, 4'b1111, line_va(page, 4 * quad) + 39'(offset), 39'd64);
  endfunction

  function automatic beat_t word_beat(bit store, logic [38:0] va, int size = 3);
    return new_beat(store, 0, size, 4'b0001, va);
  endfunction

  function automatic beat_t indexed_beat(bit store, int size, logic [38:0] base, logic [38:0] va [4],
                                         logic [3:0] mask = 4'b1111);
    beat_t b = new_beat(store, chance(20) ? 3 : 2, size, mask, base);
    int lanes = store ? 2 : 4;
    /*verilator unroll_disable*/
    for (int i = 0; i < lanes; i++) begin
      logic [63:0] index = rand64();
      index[38:0] = va[i] - base;
      b.elem[64*i +: 64] = index;
    end
    return b;
  endfunction

  // WORKING SETS
  int hit_first = 0;
  int hit_pages = 4;
  int hit_lines = 48;
  int miss_pages [$];
  int miss_line_lo = 48;
  int miss_line_hi = 63;
  int fault_pages [$];
  int fault_kinds [$];
  int pct_store = 30;
  int pct_miss = 6;
  int pct_fault = 3;
  int pct_misalign = 2;
  int pct_full = 80;
  int pct_idle = 20;
  int pct_unit = 35;
  int pct_strided = 35;
  bit wide_addresses = 0;

  function automatic logic [38:0] pick_va(int bytes);
    logic [38:0] va;
    int roll = urange(0, 99);
    if (wide_addresses && roll < 3) begin
      va = 39'(rand64());
      va[6:0] = 7'(urange(0, 127));
      va[38:36] = 3'b111;
    end else if (roll < pct_fault && fault_pages.size() != 0) begin
      int k = urange(0, fault_pages.size() - 1);
      va = line_va(fault_pages[k], urange(miss_line_lo, miss_line_hi), fault_kinds[k]);
    end else if (roll < pct_fault + pct_miss && miss_pages.size() != 0) begin
      va = line_va(miss_pages[urange(0, miss_pages.size() - 1)], urange(miss_line_lo, miss_line_hi));
    end else begin
      va = line_va(hit_first + urange(0, hit_pages - 1), urange(0, hit_lines - 1));
    end
    va[5:0] = 6'(urange(0, 63) & ~(bytes - 1));
    if (chance(pct_misalign)) begin
      va[2:0] = va[2:0] | 3'(urange(1, 7));
    end
    return va;
  endfunction

  function automatic bit same_page(beat_t b);
    logic [26:0] first = elem_va(b, 0) >> 12;
    /*verilator unroll_disable*/
    for (int i = 1; i < 4; i++) begin
      if (elem_active(b, i) && (elem_va(b, i) >> 12) != first) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic beat_t mixed_beat();
    bit store = chance(pct_store);
    int size = chance(50) ? 3 : urange(0, 2);
    int bytes = 1 << size;
    logic [3:0] mask = chance(pct_full) ? 4'b1111 : 4'(urange(1, 15));
    int roll = urange(0, 99);
    beat_t b;
    if (roll < pct_unit) begin
      logic [38:0] base = pick_va(bytes);
      if (int'(base[11:0]) + 4 * bytes > 4096) begin
        base = base - 39'(4 * bytes);
      end
      b = new_beat(store, 0, size, mask, base);
    end else if (roll < pct_unit + pct_strided) begin
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt < 6; attempt++) begin
        logic [38:0] stride;
        case (urange(0, 7))
          0: stride = '0;
          1: stride = 39'(bytes);
          2: stride = -39'(bytes);
          3: stride = 39'd64;
          4: stride = -39'd64;
          5: stride = 39'(64 * urange(2, 5));
          6: stride = -39'(bytes * urange(1, 40));
          default: stride = 39'(bytes * urange(1, 100));
        endcase
        b = new_beat(store, 1, size, mask, pick_va(bytes), stride);
        if (wide_addresses || same_page(b)) begin
          break;
        end
        b.stride = 39'(bytes);
        b.base[11:0] = b.base[11:0] & 12'hF00;
      end
    end else begin
      logic [38:0] va [4];
      logic [38:0] base = chance(50) ? page_va(hit_first) : 39'(rand64());
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        va[i] = pick_va(bytes);
      end
      b = indexed_beat(store, size, base, va, mask);
      if (store && b.mask[1:0] == 2'b00) begin
        b.mask[0] = 1;
      end
    end
    return b;
  endfunction

  task automatic mixed_traffic(int beats);
    int pushed = 0;
    while (pushed < beats && !traffic_stop && rst_n) begin
      if (commands.size() < 4) begin
        if (chance(pct_idle)) begin
          push_idle(urange(1, 3));
        end
        push_command(COMMAND_MIXED);
        pushed++;
      end else begin
        step();
      end
    end
    drain();
  endtask

  // Conflict-free hits in the working set, back to back.
  task automatic hit_stream(int beats, bit store = 0, bit wide_n = 0);
    /*verilator unroll_disable*/
    repeat (beats) begin
      push_command(wide_n ? COMMAND_HIT_WIDE : COMMAND_HIT, store);
    end
    drain();
  endtask

  // Loads one element of every line of the working set.
  task automatic warm(int first, int pages, int lines);
    /*verilator unroll_disable*/
    for (int p = first; p < first + pages; p++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < lines / 4; q++) begin
        push_command(COMMAND_WARM, 0, p, q);
      end
    end
    quiesce();
  endtask

  function automatic bit models_quiet();
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      if (l2_pending[k] != 0 || l2_last_active[k] >= cycle - 1) begin
        return 0;
      end
    end
    return !ptw_busy && ptw_last_active < cycle - 1;
  endfunction

  // Waits until nothing has been outstanding or moving for calm_wanted cycles.
  task automatic quiesce(int calm_wanted = 40);
    int guard = 0;
    calm = 0;
    while (calm < calm_wanted && rst_n && guard < 20000) begin
      step();
      guard++;
    end
    if (guard == 20000) begin
      fail($sformatf("the unit did not go quiet: %0d elements outstanding", outstanding));
    end
  endtask

  function automatic beat_t hit_beat(bit store = 0);
    return spread_beat(store, hit_first + urange(0, hit_pages - 1), urange(0, hit_lines / 4 - 1), urange(0, 7),
                       chance(70) ? 3 : urange(0, 2));
  endfunction

  // A load beat with lane `lane` at va and hits in the three banks that va does not use.
  function automatic beat_t around(logic [38:0] va, int lane, int size = 3);
    logic [38:0] lanes [4];
    int bank = int'(va[7:6]);
    int others [$];
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      if (k != bank) begin
        others.push_back(k);
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0, j = 0; i < 4; i++) begin
      if (i == lane) begin
        lanes[i] = va;
      end else begin
        int quad = urange(0, hit_lines / 4 - 1);
        lanes[i] = line_va(hit_first + urange(0, hit_pages - 1), 4 * quad + others[j]) + 39'(8 * urange(0, 7));
        j++;
      end
    end
    return indexed_beat(0, size, page_va(hit_first), lanes);
  endfunction

  // DRIVER
  function automatic beat_t make_beat(command_t command);
    case (command.kind)
      COMMAND_MIXED: return mixed_beat();
      COMMAND_HIT: return hit_beat(command.store);
      COMMAND_HIT_WIDE: begin
        if (chance(30)) begin
          return new_beat(command.store, 0, 3, 4'(urange(1, 15)),
                          line_va(hit_first + urange(0, hit_pages - 1), urange(0, hit_lines - 1)) + 39'(8 * urange(0, 4)));
        end
        return hit_beat(command.store);
      end
      COMMAND_WARM: return spread_beat(0, command.page, command.quad, urange(0, 7));
      default: return command.beat;
    endcase
  endfunction

  // seq_ready is a register output, so its value for the whole cycle is known here.
  function automatic void drive_cycle();
    beat_t b;
    if (!rst_n || traffic_stop) begin
      if (head_tag >= 0) begin
        tag_reserved[head_tag] = 0;
      end
      head_tag = -1;
      commands.delete();
      seq_valid_drive = 0;
      if (reset_noise && !rst_n) begin
        seq_beat = garbage_beat();
      end
      return;
    end
    if (commands.size() == 0) begin
      seq_valid_drive = 0;
      return;
    end
    if (commands[0].kind == COMMAND_IDLE) begin
      void'(commands.pop_front());
      seq_valid_drive = 0;
      return;
    end
    if (commands[0].kind != COMMAND_BEAT) begin
      commands[0].beat = make_beat(commands[0]);
      commands[0].kind = COMMAND_BEAT;
    end
    if (head_tag < 0) begin
      head_tag = alloc_tag();
    end
    if (head_tag < 0) begin
      seq_valid_drive = 0;
      return;
    end
    b = commands[0].beat;
    b.tag = 5'(head_tag);
    if (seq_ready === 1'b1) begin
      seq_beat = b;
      seq_valid_drive = 1;
      void'(commands.pop_front());
      head_tag = -1;
    end else if (garbage_mode && chance(60)) begin
      seq_beat = garbage_beat();
      seq_valid_drive = chance(70);
    end else begin
      seq_beat = b;
      seq_valid_drive = 1;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      drive_cycle();
    end
  end

  // MONITOR
  function automatic int ones(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic void monitor();
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edges = 0;
      end
      if (reset_edges == 0) begin
        core_reset();
      end
      reset_edges++;
      if ((reset_edges >= 3 || test_mode_drive) &&
          (seq_ready !== 1'b0 || rf_valid !== 4'b0 || l2_req_valid !== 4'b0 || ptw_req_valid !== 1'b0)) begin
        fail($sformatf("in core reset, clk edge %0d, test_mode %b: seq_ready %b rf_valid %b l2_req_valid %b ptw_req_valid %b",
                       reset_edges, test_mode_drive, seq_ready, rf_valid, l2_req_valid, ptw_req_valid));
      end
      ready_low_until = -1;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      run_edges = 0;
    end
    run_edges++;
    if (run_edges == 5 && seq_ready !== 1'b1) begin
      fail("seq_ready did not rise by the fourth clk edge after rst_n rose");
    end
    if (test_mode_drive && run_edges == 3 && seq_ready !== 1'b1) begin
      fail("in test mode, seq_ready did not rise by the second clk edge after rst_n rose");
    end
    if ($isunknown(seq_ready) || $isunknown(rf_valid)) begin
      fail($sformatf("seq_ready %b or rf_valid %b is unknown", seq_ready, rf_valid));
    end

    // acceptance
    if (seq_ready === 1'b1 && cycle <= ready_low_until) begin
      fail($sformatf("seq_ready is high %0d cycles before the same-bank count allows", ready_low_until - cycle + 1));
    end
    if (seq_valid && seq_ready === 1'b1) begin
      accept(seq_beat, cycle);
      ready_low_until = cycle + beat_cycles(seq_beat) - 1;
      if (record_accepts) begin
        accept_cycle.push_back(cycle);
      end
    end

    // returns
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      if (rf_valid[i] === 1'b1) begin
        if ($isunknown({rf_tag[5*i +: 5], rf_fault[i]})) begin
          fail($sformatf("lane %0d returns with an unknown tag or fault", i));
        end else begin
          give_back(i, int'(rf_tag[5*i +: 5]), rf_fault[i], rf_data[64*i +: 64], cycle);
        end
      end
    end
    check_deadlines(cycle);
    if (outstanding == 0 && commands.size() == 0 && head_tag < 0 && models_quiet()) begin
      calm++;
    end else begin
      calm = 0;
    end

    // throughput window
    if (window_armed && !window_open && rf_valid != 4'b0) begin
      window_open = 1;
      window_start = cycle;
      window_count = 0;
    end
    if (window_open) begin
      window_count += ones(rf_valid);
      if (cycle == window_start + 999) begin
        window_open = 0;
        window_armed = 0;
        window_done = 1;
      end
    end
  endfunction

  always @(posedge clk) begin
    monitor();
    cycle++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  end

  // APB
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] HIT_COUNT = 12'h010;
  localparam logic [11:0] MISS_COUNT = 12'h014;
  localparam logic [11:0] CONFLICT_COUNT = 12'h018;

  bit ctrl_count_en = 0;

  task automatic apb_wait(int id);
    while (apb_completed <= id) begin
      @(posedge pclk);
    end
  endtask

  // A read whose outcome the caller judges.
  task automatic apb_raw(logic [11:0] addr, output logic [31:0] rdata, output bit error, output bit abandoned);
    int id = apb_issue(0, addr, '0, 0);
    apb_wait(id);
    rdata = apb_rdata[id];
    error = apb_error[id];
    abandoned = apb_abandoned[id];
  endtask

  // One access, judged against the register map.
  task automatic apb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int id = apb_issue(write, addr, wdata);
    apb_wait(id);
    rdata = apb_rdata[id];
  endtask

  task automatic write_ctrl(logic [31:0] value);
    logic [31:0] unused;
    apb(1, CTRL, value, unused);
    ctrl_count_en = value[0];
  endtask

  task automatic check_ctrl();
    logic [31:0] value;
    apb(0, CTRL, '0, value);
    if (value != {31'h0, ctrl_count_en}) begin
      fail($sformatf("CTRL reads %h, expected %h", value, {31'h0, ctrl_count_en}));
    end
  endtask

  task automatic set_count_en(bit enable);
    write_ctrl({31'h0, enable});
    if (outstanding != 0) begin
      count_exact = 0;
    end
    /*verilator unroll_disable*/
    repeat (10) step();
    count_en = enable;
  endtask

  task automatic tlb_invalidate(int extra_version = 0);
    invalidate_start();
    pt_version += extra_version;
    write_ctrl({29'h0, 1'b0, 1'b1, ctrl_count_en});
    /*verilator unroll_disable*/
    repeat (12) step();
    invalidate_done();
  endtask

  task automatic flush_all(bit quiet);
    logic [31:0] status;
    int polls = 0;
    flush_start(quiet);
    write_ctrl({29'h0, 1'b1, 1'b0, ctrl_count_en});
    forever begin
      apb(0, STATUS, '0, status);
      if (status[31:1] != 0) begin
        fail($sformatf("STATUS reads %h", status));
      end
      if (polls == 0 && status[0] != 1'b1 && rst_n) begin
        fail("FLUSH_BUSY is not set right after the write of FLUSH");
      end
      polls++;
      if (!status[0]) begin
        break;
      end
      if (polls == 3000) begin
        fail("the flush did not complete");
        break;
      end
    end
    flush_done();
  endtask

  task automatic read_counters(output logic [31:0] hit, output logic [31:0] miss, output logic [31:0] conflict);
    apb(0, HIT_COUNT, '0, hit);
    apb(0, MISS_COUNT, '0, miss);
    apb(0, CONFLICT_COUNT, '0, conflict);
  endtask

  task automatic check_counters_now(string where);
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] conflict;
    quiesce();
    read_counters(hit, miss, conflict);
    check_counters(hit, miss, conflict, where);
    note($sformatf("%s: HIT_COUNT %0d MISS_COUNT %0d CONFLICT_COUNT %0d", where, hit, miss, conflict));
  endtask

  // RESETS
  localparam real CORE_RESET_CYCLES = 4.0;
  localparam int APB_RESET_CYCLES = 6;
  real pclk_phase = 0.0;
  real reset_cut = 0.0;         // cycles taken off the minimum-length core resets (+reset_short)
  realtime rst_n_fell = 0.0;
  realtime presetn_fell = 0.0;

  // Each reset must meet its minimum length, so a shorter one is reported.
  // The 1 ps allows for the rounding of a length to the time precision.
  always @(negedge rst_n) begin
    rst_n_fell = $realtime;
  end

  always @(posedge rst_n) begin
    if ($realtime - rst_n_fell < CORE_RESET_CYCLES * clk_period - 0.001) begin
      fail($sformatf("rst_n was low for %0.2f clk cycles, below its minimum of %0.0f", ($realtime - rst_n_fell) / clk_period,
                     CORE_RESET_CYCLES));
    end
  end

  always @(negedge presetn) begin
    presetn_fell = $realtime;
  end

  always @(posedge presetn) begin
    if ($realtime - presetn_fell < APB_RESET_CYCLES * (pclk_period > clk_period ? pclk_period : clk_period) - 0.001) begin
      fail($sformatf("presetn was low for %0.1f ns, below its minimum of %0d pclk and %0d clk cycles", $realtime - presetn_fell,
                     APB_RESET_CYCLES, APB_RESET_CYCLES));
    end
  end

  // Lowers rst_n at a random point of the clk cycle for the given number of clk periods.
  task automatic core_reset_pulse(real periods);
    @(posedge clk);
    #(clk_period * (0.1 + 0.8 * real'(urange(0, 1000)) / 1000.0));
    rst_n = 0;
    #(clk_period * periods);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real ns);
    presetn = 0;
    ctrl_count_en = 0;
    count_en = 0;
    count_exact = 0;
    #(ns);
    presetn = 1;
  endtask

  // Offers a beat from the first cycle after rst_n rises, and waits until it is taken.
  task automatic resume_after_reset(bit offer);
    if (offer) begin
      accept_cycle.delete();
      record_accepts = 1;
      push(word_beat(0, line_va(hit_first, urange(0, hit_lines - 1)) + 39'(8 * urange(0, 7))));
      drain();
      record_accepts = 0;
      if (accept_cycle.size() != 1) begin
        fail("the beat offered after the reset was not taken");
      end
    end else begin
      step();
    end
  endtask

  task automatic boot();
    real core_len = clk_period * real'(urange(6, 30));
    real apb_len = 60.0 + real'(urange(0, 40));
    fork
      begin
        #(core_len);
        rst_n = 1;
      end
      begin
        #(apb_len);
        presetn = 1;
      end
    join
    ctrl_count_en = 0;
    count_en = 0;
    count_exact = 1;
    step();
    while (seq_ready !== 1'b1) begin
      step();
    end
  endtask

  task automatic finish_run();
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] conflict;
    traffic_stop = 0;
    quiesce();
    read_counters(hit, miss, conflict);
    check_counters(hit, miss, conflict, "end of run");
    flush_all(1);
    quiesce();
    void'(compare_memory());
    check_model_chances();
    note($sformatf("%0d beats, %0d checked for exact hit timing, %0d returns, %0d faults, %0d L2 reads, %0d walks",
                   stat_beats, stat_exact_beats, stat_returns, stat_faults, l2_reads, walks));
    note($sformatf("beats by n: %0d %0d %0d %0d", stat_n[1], stat_n[2], stat_n[3], stat_n[4]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // COMMON STEPS

  // Sends beats back to back and checks that each is taken exactly as many cycles after the one
  // before as that one owes.
  task automatic send_checked(beat_t beats [$], string what);
    int late = 0;
    accept_cycle.delete();
    record_accepts = 1;
    /*verilator unroll_disable*/
    foreach (beats[k]) begin
      push(beats[k]);
    end
    drain();
    record_accepts = 0;
    if (accept_cycle.size() != beats.size()) begin
      fail($sformatf("%s: %0d of %0d beats were taken", what, accept_cycle.size(), beats.size()));
      return;
    end
    /*verilator unroll_disable*/
    for (int k = 1; k < beats.size(); k++) begin
      longint gap = accept_cycle[k] - accept_cycle[k - 1];
      if (gap != longint'(beat_cycles(beats[k - 1]))) begin
        late++;
        if (late <= 3) begin
          fail($sformatf("%s: beat %0d taken %0d cycles after a beat owing %0d issue cycles", what, k, gap, beat_cycles(beats[k - 1])));
        end
      end
    end
  endtask

  // The loops of the tests carry unroll_disable, because Verilator would otherwise
  // unroll them into the test process and the build would take many minutes.

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] conflict;
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 8;
    hit_lines = 48;
    miss_pages = '{8, 12, 16, 20};
    fault_pages = '{40, 41};
    fault_kinds = '{1, 2};
    warm(0, 8, 48);
    check_counters_now("after warm-up");

    // steady conflict-free hits
    figure_enable = 1;
    window_armed = 1;
    accept_cycle.delete();
    record_accepts = 1;
    hit_stream(1100);
    record_accepts = 0;
    /*verilator unroll_disable*/
    for (int k = 1; k < accept_cycle.size(); k++) begin
      if (accept_cycle[k] != accept_cycle[k - 1] + 1) begin
        fail($sformatf("conflict-free hit stream: beat %0d taken %0d cycles after the one before", k,
                       accept_cycle[k] - accept_cycle[k - 1]));
        break;
      end
    end
    quiesce();
    if (!window_done) begin
      fail("the throughput window did not close");
    end
    $display("FIGURE conflict_free_elements_per_kcycle %0d", window_count);
    check_counters_now("after the hit stream");

    // realistic mix
    pct_store = 30;
    pct_miss = 6;
    pct_fault = 3;
    pct_misalign = 2;
    pct_idle = 25;
    fork
      begin
        mixed_traffic(1500);
        hit_stream(300, 0, 1);
        mixed_traffic(1500);
        hit_stream(200, 1, 0);
        mixed_traffic(1000);
      end
      begin
        logic [31:0] value;
        #(1500.0);
        read_counters(hit, miss, conflict);
        check_ctrl();
        #(1500.0);
        tlb_invalidate();
        #(1500.0);
        apb(0, STATUS, '0, value);
        read_counters(hit, miss, conflict);
      end
    join
    quiesce();
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (hit_latency_max > 11 || hit_latency_max < 8) begin
      fail($sformatf("hit latency %0d cycles", hit_latency_max));
    end
  endtask

  // HIT TIMING, ACCEPTANCE AND STORE FORWARDING
  task automatic test_latency();
    beat_t beats [$];
    int off_distance = 0;
    int reached [8] = '{default: 0};
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 64;
    warm(0, 4, 64);
    check_counters_now("after warm-up");

    // unit-stride loads back to back with mixed n
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      beats.delete();
      /*verilator unroll_disable*/
      for (int k = 0; k < 100; k++) begin
        int size = (round == 0 || chance(70)) ? 3 : urange(0, 2);
        logic [38:0] va = line_va(urange(0, 3), urange(0, 62)) + 39'(8 * urange(0, 7));
        va[2:0] = 3'(urange(0, 7) & ~((1 << size) - 1));
        beats.push_back(new_beat(0, 0, size, chance(60) ? 4'hF : 4'(urange(1, 15)), va));
      end
      send_checked(beats, "unit-stride loads");
      quiesce();
    end

    // narrow stores to one word, then loads of it 1 to 6 cycles later
    /*verilator unroll_disable*/
    for (int k = 0; k < 60; k++) begin
      logic [38:0] word = line_va(urange(0, 3), urange(0, 63)) + 39'(8 * urange(0, 7));
      int distance = 1 + k % 6;
      int size = urange(0, 2);
      beat_t store;
      case (k % 5)
        0: store = new_beat(1, 0, 0, 4'hF, word + 39'(urange(0, 4)));
        1: store = new_beat(1, 0, 1, 4'(urange(1, 15)), word);
        2: store = new_beat(1, 1, size, 4'hF, word + 39'(urange(0, 7) & ~((1 << size) - 1) & 7), '0);
        3: store = new_beat(1, 1, 0, 4'(urange(1, 15)), word + 39'(urange(0, 1)), 39'd2);
        default: begin
          logic [38:0] lanes [4];
          lanes[0] = word + 39'(urange(0, 7) & ~((1 << size) - 1) & 7);
          lanes[1] = chance(30) ? lanes[0] : word + 39'(urange(0, 7) & ~((1 << size) - 1) & 7);
          lanes[2] = '0;
          lanes[3] = '0;
          store = indexed_beat(1, size, page_va(0), lanes, 4'b0011);
        end
      endcase
      accept_cycle.delete();
      record_accepts = 1;
      push(store);
      /*verilator unroll_disable*/
      for (int d = 1; d < distance; d++) begin
        if (chance(50)) begin
          push_idle(1);
        end else begin
          push(hit_beat());
        end
      end
      push(chance(50) ? word_beat(0, word) : new_beat(0, 0, 0, 4'hF, word + 39'(urange(0, 4))));
      drain();
      record_accepts = 0;
      if (accept_cycle[accept_cycle.size() - 1] - accept_cycle[0] != longint'(distance)) begin
        off_distance++;
      end else begin
        reached[distance]++;
      end
    end
    quiesce();

    // a store of each size, then a load of its word at distances 1 to 6
    /*verilator unroll_disable*/
    for (int size = 0; size < 4; size++) begin
      /*verilator unroll_disable*/
      for (int distance = 1; distance <= 6; distance++) begin
        logic [38:0] va = line_va(urange(0, 3), urange(0, 63)) + 39'(urange(0, 7) & ~((1 << size) - 1));
        accept_cycle.delete();
        record_accepts = 1;
        push(word_beat(1, va, size));
        /*verilator unroll_disable*/
        for (int d = 1; d < distance; d++) begin
          if (d % 2 == 0) begin
            push_idle(1);
          end else begin
            push(hit_beat());
          end
        end
        push(word_beat(0, {va[38:3], 3'b000}, 3));
        push(word_beat(0, va, size));
        drain();
        record_accepts = 0;
        if (accept_cycle[accept_cycle.size() - 2] - accept_cycle[0] != longint'(distance)) begin
          off_distance++;
        end else begin
          reached[distance]++;
        end
      end
    end
    // a store beat with four elements in one bank, then a load of its last line
    /*verilator unroll_disable*/
    for (int k = 0; k < 48; k++) begin
      int page = urange(0, 3);
      int bank = urange(0, 3);
      int size = urange(0, 3);
      logic [38:0] first = line_va(page, 4 * urange(0, 12) + bank) + 39'(8 * urange(0, 7));
      logic [38:0] last = first + 39'd768;
      push(new_beat(1, 1, size, 4'hF, first, 39'd256));
      push_idle(k % 3);
      push(around(k % 2 == 0 ? last : {last[38:6], 6'(8 * urange(0, 7))}, urange(0, 3)));
      push(word_beat(0, last));
    end
    quiesce();

    if (off_distance != 0) begin
      note($sformatf("%0d store-to-load distances were stretched by seq_ready", off_distance));
    end
    note($sformatf("loads after a store at distances 1 to 6: %0d %0d %0d %0d %0d %0d",
                   reached[1], reached[2], reached[3], reached[4], reached[5], reached[6]));
    quiesce();

    // conflict-free 64-bit stores, one beat a cycle
    beats.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 128; k++) begin
      beats.push_back(spread_beat(1, urange(0, 3), urange(0, 15), urange(0, 7), 3));
    end
    send_checked(beats, "conflict-free 64-bit stores");
    hit_stream(64);
    quiesce();

    // mixed n again, after the stores
    beats.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 60; k++) begin
      beats.push_back(new_beat(0, 0, 3, 4'hF, line_va(urange(0, 3), urange(0, 62)) + 39'(8 * urange(0, 7))));
    end
    send_checked(beats, "unit-stride loads after stores");
    check_counters_now("latency");
  endtask

  // MISSES, FILLS AND EVICTIONS
  task automatic evict_buffered_store();
    // Lines of one set in bank 0: VA[11:8] = 12 and VPN[1:0] = 2.
    int candidates [$] = '{18, 22, 26, 30, 34};
    logic [38:0] target = line_va(10, 48);
    logic [38:0] other = line_va(14, 48);
    bit evicted = 0;
    push(word_beat(0, target));
    push(word_beat(0, other));
    quiesce();
    /*verilator unroll_disable*/
    foreach (candidates[c]) begin
      logic [38:0] fresh = line_va(candidates[c], 48);
      int writes_before = l2_writes.exists(line_key(target)) ? l2_writes[line_key(target)] : 0;
      push(word_beat(1, target + 39'(8 * 2 * urange(0, 3)), 3));
      /*verilator unroll_disable*/
      for (int k = 0; k < 30; k++) begin
        beat_t b = around(line_va(urange(0, 3), 4 * urange(0, 11)) + 39'(16 * urange(0, 3)), 0);
        if (k == 2) begin
          b = around(other + 39'(16 * urange(0, 3)), 0);
        end else if (k == 4 || k == 8) begin
          b = around(fresh, 0);
        end else if (k == 11) begin
          b = around(fresh + 39'(8 * 4), 0);
        end
        push(b);
      end
      quiesce();
      push(word_beat(0, target));
      push(word_beat(0, fresh));
      quiesce();
      if ((l2_writes.exists(line_key(target)) ? l2_writes[line_key(target)] : 0) > writes_before) begin
        evicted = 1;
        break;
      end
      other = fresh;
    end
    if (!evicted) begin
      note("the dirty line was never chosen as the victim, so the eviction case was not reached");
    end
  endtask

  task automatic replay_two_banks();
    int pairs [6][2] = '{'{52, 53}, '{54, 55}, '{56, 57}, '{58, 59}, '{61, 60}, '{63, 62}};
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      logic [38:0] first = line_va(6, pairs[k][0]) + 39'(8 * urange(0, 7));
      logic [38:0] second = line_va(6, pairs[k][1]) + 39'(8 * urange(0, 7));
      int first_bank = pairs[k][0] % 4;
      int second_bank = pairs[k][1] % 4;
      quiesce();
      l2_delay_min[first_bank] = 14;
      l2_delay_max[first_bank] = 14;
      l2_delay_min[second_bank] = 14 - k % 2;
      l2_delay_max[second_bank] = 14 - k % 2;
      push(around(first, 2));
      if (k >= 4) begin
        push(hit_beat());
      end
      push(around(second, 2));
      hit_stream(40);
      quiesce();
    end
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      l2_delay_min[b] = 8;
      l2_delay_max[b] = 40;
    end
  endtask

  task automatic test_miss();
    int thrash [$] = '{8, 12, 16, 20};
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    warm(0, 4, 48);

    // a miss, then a store and a load of its word while the fill returns
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      l2_delay_min[b] = 18;
      l2_delay_max[b] = 18;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      logic [38:0] va = line_va(4, 48 + k) + 39'(8 * urange(0, 7));
      int size = urange(0, 3);
      logic [38:0] narrow = va + 39'(urange(0, 7) & ~((1 << size) - 1));
      push(word_beat(k % 4 == 3, va));
      /*verilator unroll_disable*/
      for (int d = 0; d < 2 * k; d++) begin
        if (chance(50)) begin
          push_idle(1);
        end else begin
          push(hit_beat());
        end
      end
      push(word_beat(1, narrow, size));
      push(word_beat(0, va));
      push(word_beat(0, va ^ 39'h8));
      push(hit_beat());
      push(word_beat(0, narrow, size));
    end
    quiesce();
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      l2_delay_min[b] = 8;
      l2_delay_max[b] = 40;
    end

    // fills and evictions of dirty lines under a full-rate hit stream
    /*verilator unroll_disable*/
    foreach (thrash[t]) begin
      /*verilator unroll_disable*/
      for (int q = 12; q < 16; q++) begin
        push(spread_beat(1, thrash[t], q, urange(0, 7)));
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 700; k++) begin
      if (k % 6 == 5) begin
        logic [38:0] va = line_va(thrash[urange(0, 3)], urange(48, 63)) + 39'(8 * urange(0, 7));
        push(around(va, urange(0, 3)));
      end else if (k % 37 == 36) begin
        push(spread_beat(1, thrash[urange(0, 3)], urange(12, 15), urange(0, 7)));
      end else if (k % 4 == 0) begin
        push(new_beat(0, 0, 3, 4'hF, line_va(urange(0, 3), urange(0, 47)) + 39'(8 * urange(0, 4))));
      end else begin
        push(hit_beat(k % 13 == 0));
      end
    end
    quiesce();
    check_counters_now("after the evictions");

    check_counters_now("miss");
  endtask

  // CASES OF THE SECOND READING OF THE PLAN
  // A VA that translates to pa. The page table maps VPN[26:2] through a fixed
  // mix, which is undone here, and keeps VPN[1:0].
  function automatic logic [38:0] pa_va(logic [39:0] pa);
    logic [26:0] vpn;
    vpn[1:0] = pa[13:12];
    vpn[26:2] = pa[38:14] ^ 25'h0A5C3E1 ^ (25'(pt_version) * 25'h0123457);
    if (pa[39] != 1'(pt_version) || vpn[7:4] >= 4'hC) begin
      fail($sformatf("no normal page maps PA %h at page-table version %0d", pa, pt_version));
    end
    return {vpn, pa[11:0]};
  endfunction

  function automatic int writes_of(logic [39:0] pa);
    longint line = longint'(pa[39:6]);
    return l2_writes.exists(line) ? l2_writes[line] : 0;
  endfunction

  // Bank 0's line state is emptied by a flush, and each page is walked by a
  // load of bank 1, so that the case meets no translation miss.
  task automatic review_start(logic [39:0] pages [$]);
    flush_all(1);
    quiesce();
    /*verilator unroll_disable*/
    foreach (pages[k]) begin
      push(word_beat(0, pa_va(pages[k] + 40'h40)));
    end
    quiesce();
  endtask

  // Case 4: three lines of set 0 of bank 0 and two more elements of the first
  // two, all in the bank before a fill returns. The third line waits for a
  // line buffer that only the replays of the first two can free.
  task automatic review_three_lines(int round);
    logic [39:0] order [5] = '{40'h0000, 40'h4000, 40'h8000, 40'h0008, 40'h4008};
    int unsigned reads_before;
    review_start('{40'h0000, 40'h4000, 40'h8000});
    reads_before = l2_reads;
    l2_hold[0] = round != 2;
    if (round == 2) begin
      fixed_l2_delay(0, 6);
    end
    /*verilator unroll_disable*/
    foreach (order[k]) begin
      push(word_beat(round == 1 && k == 3, pa_va(order[k])));
    end
    drain();
    /*verilator unroll_disable*/
    repeat (40) step();
    if (round != 2 && l2_open_reads[0] != 2) begin
      fail($sformatf("three lines in one set: %0d reads out while the fills are held, expected 2", l2_open_reads[0]));
    end
    l2_hold[0] = 0;
    quiesce();
    if (l2_reads - reads_before != 3) begin
      fail($sformatf("three lines in one set: %0d L2 reads, expected 3", l2_reads - reads_before));
    end
    note($sformatf("three lines in one set, round %0d: five elements done after %0d L2 reads", round, l2_reads - reads_before));
    l2_delay_min[0] = 8;
    l2_delay_max[0] = 40;
  endtask

  // Case 5: both ways of sets 1 to LINE_BUFFERS + 1 of bank 0 are dirty, and one
  // miss goes to each set, so that every line buffer writes a victim back and
  // one miss waits for a buffer.
  task automatic review_dirty_victims(int round);
    localparam logic [39:0] WAY0 = 40'h10000;
    localparam logic [39:0] WAY1 = 40'h14000;
    localparam logic [39:0] FRESH = 40'h18000;
    int sets = LINE_BUFFERS + 1;
    int writes_before = 0;
    int writes_now = 0;
    int unsigned reads_before;
    review_start('{WAY0, WAY1, FRESH});
    /*verilator unroll_disable*/
    for (int s = 1; s <= sets; s++) begin
      logic [39:0] set_offset = 40'(256 * s);
      push(word_beat(0, pa_va(WAY0 + set_offset)));
      push(word_beat(0, pa_va(WAY1 + set_offset)));
      push(word_beat(1, pa_va(WAY0 + set_offset + 40'(8 * urange(0, 7))), urange(0, 3)));
      push(word_beat(1, pa_va(WAY1 + set_offset + 40'(8 * urange(0, 7))), urange(0, 3)));
    end
    quiesce();
    /*verilator unroll_disable*/
    for (int s = 1; s <= sets; s++) begin
      writes_before += writes_of(WAY0 + 40'(256 * s)) + writes_of(WAY1 + 40'(256 * s));
    end
    reads_before = l2_reads;
    l2_hold[0] = 1;
    if (round == 1) begin
      l2_credit_max[0] = 40;
    end
    /*verilator unroll_disable*/
    for (int s = 1; s <= sets; s++) begin
      push(word_beat(0, pa_va(FRESH + 40'(256 * s))));
    end
    /*verilator unroll_disable*/
    for (int s = 1; s <= sets; s++) begin
      push(word_beat(round == 1, pa_va(FRESH + 40'(256 * s + 8 * urange(0, 7)))));
    end
    drain();
    /*verilator unroll_disable*/
    repeat (round == 1 ? 200 : 60) step();
    /*verilator unroll_disable*/
    for (int s = 1; s <= sets; s++) begin
      writes_now += writes_of(WAY0 + 40'(256 * s)) + writes_of(WAY1 + 40'(256 * s));
    end
    if (l2_open_reads[0] != LINE_BUFFERS || writes_now - writes_before != LINE_BUFFERS) begin
      fail($sformatf("dirty victims: %0d reads out and %0d victims written back while the fills are held, expected %0d of each",
                     l2_open_reads[0], writes_now - writes_before, LINE_BUFFERS));
    end
    l2_hold[0] = 0;
    quiesce();
    writes_now = 0;
    /*verilator unroll_disable*/
    for (int s = 1; s <= sets; s++) begin
      writes_now += writes_of(WAY0 + 40'(256 * s)) + writes_of(WAY1 + 40'(256 * s));
    end
    if (writes_now - writes_before != sets || l2_reads - reads_before != sets) begin
      fail($sformatf("dirty victims: %0d write-backs and %0d reads, expected %0d of each",
                     writes_now - writes_before, l2_reads - reads_before, sets));
    end
    note($sformatf("dirty victims, round %0d: %0d misses done after %0d write-backs", round, sets, writes_now - writes_before));
    l2_credit_max[0] = 6;
  endtask

  // Case 6: store beats whose own walk answers with a page fault. Every active
  // element on the page returns with its lane and tag, rf_fault set and zero
  // data, and the stores beside it return nothing. A second beat to the page
  // finds the fault in the micro-TLB and returns at hit timing.
  task automatic review_store_fault(int round);
    int page = 60 + round;
    logic [38:0] fault_va = line_va(page, urange(0, 47), 1) + 39'(8 * urange(0, 7));
    int size = urange(0, 3);
    beat_t b;
    case (round % 4)
      0: b = new_beat(1, 0, size, 4'(urange(1, 15)), {fault_va[38:5], 5'd0});
      1: b = new_beat(1, 1, size, 4'hF, fault_va, 39'd64);
      default: begin
        logic [38:0] lanes [4];
        lanes[0] = round % 4 == 2 ? fault_va : line_va(urange(0, 3), urange(0, 47)) + 39'(8 * urange(0, 7));
        lanes[1] = round % 4 == 2 ? line_va(urange(0, 3), urange(0, 47)) + 39'(8 * urange(0, 7)) : fault_va;
        lanes[2] = '0;
        lanes[3] = '0;
        b = indexed_beat(1, 3, page_va(hit_first), lanes, 4'b0011);
      end
    endcase
    push(b);
    push(hit_beat());
    push(new_beat(1, 0, size, 4'hF, {fault_va[38:5], 5'd0}));
    push(hit_beat(1));
    quiesce();
  endtask

  task automatic test_review2();
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    warm(0, 4, 48);

    // a buffered store to a line that is replaced while its word macros are busy
    evict_buffered_store();

    // replays for one lane from two banks
    replay_two_banks();

    // a micro-TLB miss ahead of two hit beats, the second with four elements in bank 0
    ptw_delay_min = 25;
    ptw_delay_max = 25;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      logic [38:0] fresh = line_va(44 + k, urange(0, 47)) + 39'(8 * urange(0, 7));
      beat_t beats [$];
      quiesce();
      beats.push_back(k % 2 == 0 ? word_beat(0, fresh) : around(fresh, k));
      beats.push_back(hit_beat());
      beats.push_back(new_beat(0, 0, 3, 4'hF, line_va(urange(0, 3), 4 * urange(0, 11))));
      send_checked(beats, "beats behind a translation miss");
      hit_stream(80, 0, 1);
    end
    ptw_delay_min = 4;
    ptw_delay_max = 30;

    review_case(4);
    review_case(5);
    review_case(6);
    check_counters_now("review2");
  endtask

  task automatic review_case(int which);
    int unsigned faults_before = stat_faults;
    case (which)
      4: begin
        /*verilator unroll_disable*/
        for (int round = 0; round < 3; round++) begin
          review_three_lines(round);
        end
      end
      5: begin
        /*verilator unroll_disable*/
        for (int round = 0; round < 2; round++) begin
          review_dirty_victims(round);
        end
      end
      default: begin
        /*verilator unroll_disable*/
        for (int round = 0; round < 8; round++) begin
          review_store_fault(round);
        end
        note($sformatf("store faults: %0d faulting elements returned", stat_faults - faults_before));
      end
    endcase
    warm(0, 4, 48);
    hit_stream(100);
  endtask

  // One case of the second reading alone, for the bench's bad inputs.
  task automatic test_review_case(int which);
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    warm(0, 4, 48);
    review_case(which);
    check_counters_now($sformatf("review case %0d", which));
  endtask

  // TRANSLATION AND FAULTS
  task automatic fault_round(bit first);
    int pages [4] = '{40, 41, 42, 43};
    int kinds [4] = '{1, 2, 3, 4};
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      logic [38:0] lanes [4];
      int size = urange(0, 3);
      logic [38:0] fault_va = line_va(pages[k], urange(48, 63), kinds[k]) + 39'(8 * urange(0, 7));
      logic [38:0] odd_va = line_va(urange(0, 3), urange(0, 47)) + 39'(8 * urange(0, 7) + 1);
      beat_t b;

      // loads: a faulting page, a misaligned element and hits
      b = around(fault_va, 1, size);
      b.elem[64*2 +: 39] = odd_va - page_va(hit_first);
      b.elem[64*2 +: 3] = 3'(2 * urange(0, 3) + 1);
      if (size == 0) begin
        b.size = 1;
      end
      push(b);

      // stores to the page, alone and beside a hit
      lanes[0] = fault_va;
      lanes[1] = line_va(urange(0, 3), urange(0, 47)) + 39'(8 * urange(0, 7));
      lanes[2] = '0;
      lanes[3] = '0;
      push(indexed_beat(1, 3, page_va(hit_first), lanes, 4'b0011));
      push(new_beat(1, 0, size, 4'hF, fault_va));
      push(hit_beat());

      // misaligned unit-stride and strided beats
      if (!first) begin
        push(new_beat(chance(50), 0, urange(1, 3), 4'hF, odd_va));
        push(new_beat(chance(50), 1, 1, 4'hF, odd_va - 39'd1, 39'd1));
        push(new_beat(0, 1, 3, 4'hF, line_va(urange(0, 3), 4 * urange(0, 11)) + 39'd4, 39'd68));
      end
      if (first) begin
        quiesce();
      end
    end
  endtask

  task automatic test_translate();
    int vpn_seen;
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    warm(0, 4, 48);

    // page faults, permission faults and misaligned elements
    fault_round(1);
    quiesce();
    /*verilator unroll_disable*/
    repeat (4) begin
      fault_round(0);
    end
    quiesce();
    check_counters_now("after faults");

    // an invalidate while a walk is outstanding, with the page table changed
    begin
      logic [38:0] va = line_va(48, 5) + 39'h10;
      longint vpn = longint'(va[38:12]);
      bit walked = 0;
      int waited = 0;
      ptw_hold = 1;
      version_override = pt_version + 1;
      push(word_beat(0, va));
      while (!walked && waited < 400) begin
        step();
        waited++;
        walked = walk_count.exists(vpn);
      end
      if (!walked) begin
        fail("no walk was requested for the new page");
      end
      tlb_invalidate(1);
      /*verilator unroll_disable*/
      repeat (20) step();
      ptw_hold = 0;
      quiesce();
      if (walk_count[vpn] != 2) begin
        fail($sformatf("page %h was walked %0d times; the walk outstanding at the invalidate must refill nothing",
                       vpn, walk_count[vpn]));
      end
      warm(0, 4, 16);
      hit_stream(100);
    end

    // many pages: both TLBs replace entries
    ptw_delay_min = 1;
    ptw_delay_max = 8;
    /*verilator unroll_disable*/
    for (int k = 0; k < 300; k++) begin
      int page = 100 + (k * 37) % 300;
      beat_t b = chance(40) ? new_beat(1, 1, 3, 4'hF, line_va(page, urange(0, 15)), 39'd64)
                            : new_beat(0, 1, 3, 4'hF, line_va(page, urange(0, 15)), 39'd64);
      push(b);
      if (k % 3 == 0) begin
        push(hit_beat());
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 120; k++) begin
      push(new_beat(0, 1, 3, 4'hF, line_va(100 + (k * 7) % 300, urange(0, 15)), 39'd64));
    end
    quiesce();

    // an invalidate empties both TLBs, so a page in use is walked again
    begin
      longint vpn = longint'(page_va(0) >> 12);
      int before_walks;
      push(word_beat(0, line_va(0, 1)));
      quiesce();
      before_walks = walk_count[vpn];
      tlb_invalidate();
      push(word_beat(0, line_va(0, 2)));
      quiesce();
      if (walk_count[vpn] != before_walks + 1) begin
        fail($sformatf("page %h was walked %0d times after an invalidate, expected once", vpn, walk_count[vpn] - before_walks));
      end
    end

    // invalidates during traffic, with the page table unchanged
    pct_store = 30;
    pct_miss = 10;
    fork
      mixed_traffic(500);
      begin
        /*verilator unroll_disable*/
        repeat (3) begin
          #(250.0);
          tlb_invalidate();
        end
      end
    join
    quiesce();
    tlb_invalidate();
    warm(0, 4, 16);
    hit_stream(60, 0, 1);
    ptw_delay_min = 4;
    ptw_delay_max = 30;
  endtask

  // ADDRESS MODES AND SIZES
  task automatic test_modes();
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 8;
    hit_lines = 48;
    miss_pages = '{8, 12, 16, 20};
    fault_pages = '{40, 41, 42};
    fault_kinds = '{1, 2, 3};
    warm(0, 8, 48);
    pct_unit = 25;
    pct_strided = 40;
    pct_store = 40;
    pct_misalign = 5;
    pct_fault = 5;
    pct_miss = 8;
    pct_full = 60;
    pct_idle = 10;
    garbage_mode = 1;
    mixed_traffic(2500);
    quiesce();
    check_counters_now("modes");

    // addresses that wrap at 2^39
    begin
      logic [38:0] top = 39'h7F_FFFF_FFF0;
      logic [38:0] lanes [4];
      push(new_beat(1, 0, 3, 4'hF, top));
      push(new_beat(0, 0, 3, 4'hF, top));
      push(new_beat(0, 1, 3, 4'hF, 39'h10, -39'd8));
      push(new_beat(1, 1, 2, 4'hF, 39'h8, -39'd4));
      push(new_beat(0, 1, 2, 4'hF, 39'h8, -39'd4));
      lanes[0] = top + 39'h8;
      lanes[1] = 39'h0;
      lanes[2] = top;
      lanes[3] = 39'h18;
      push(indexed_beat(0, 3, 39'h40, lanes));
      push(indexed_beat(1, 3, top, lanes, 4'b0011));
      push(indexed_beat(0, 3, top, lanes));
    end
    wide_addresses = 1;
    mixed_traffic(400);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] conflict;
    int took_old = 0;
    int took_new = 0;
    longint read_cycles;
    reset_noise = 1;
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    miss_pages = '{8, 12, 16, 20};
    warm(0, 4, 48);

    // rst_n in mid-traffic, with fills, evictions and a walk outstanding
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      pct_store = 40;
      pct_miss = 30;
      fork
        mixed_traffic(100000);
        begin
          bit walking = 0;
          bit filling = 0;
          int waited = 0;
          /*verilator unroll_disable*/
          repeat (300) step();
          l2_hold[k] = 1;
          while (!filling && waited < 500) begin
            step();
            waited++;
            filling = l2_open_reads[k] != 0;
          end
          ptw_hold = 1;
          push_first(word_beat(0, line_va(50 + k, 3)));
          while (!walking && waited < 1000) begin
            step();
            waited++;
            walking = ptw_busy;
          end
          if (!walking || !filling) begin
            note($sformatf("the reset came with walk outstanding %b and fill outstanding %b", walking, filling));
          end
          /*verilator unroll_disable*/
          repeat (urange(0, 12)) step();
          core_reset_pulse(k == 0 ? 4.0 : real'(urange(4, 40)));
          ptw_hold = 0;
          l2_hold[k] = 0;
        end
      join
      resume_after_reset(1);
      warm(0, 4, 48);
      mixed_traffic(200);
      quiesce();
      check_counters_now("after a core reset in traffic");
    end

    // a counter read with rst_n low in each cycle of its handshake
    read_cycles = cycle;
    read_counters(hit, miss, conflict);
    read_cycles = (cycle - read_cycles) / 3;
    note($sformatf("a counter read takes about %0d clk cycles", read_cycles));
    /*verilator unroll_disable*/
    for (int k = 0; k < read_cycles + 12; k++) begin
      logic [31:0] value;
      bit error;
      bit abandoned;
      push(spread_beat(0, urange(0, 3), urange(0, 11), urange(0, 7)));
      push(spread_beat(0, urange(0, 3), urange(0, 11), urange(0, 7)));
      quiesce();
      read_counters(hit, miss, conflict);
      check_counters(hit, miss, conflict, "before the reset");
      fork
        apb_raw(MISS_COUNT, value, error, abandoned);
        begin
          /*verilator unroll_disable*/
          repeat (k) @(posedge clk);
          core_reset_pulse(4.0);
        end
      join
      if (abandoned || error) begin
        fail($sformatf("counter read with rst_n low %0d cycles in: abandoned %b, pslverr %b", k, abandoned, error));
      end else if (value == miss) begin
        took_old++;
      end else if (value == 0) begin
        took_new++;
      end else begin
        fail($sformatf("counter read with rst_n low %0d cycles in returned %0d; the snapshot held %0d", k, value, miss));
      end
      resume_after_reset(0);
    end
    note($sformatf("reads across rst_n: %0d gave the snapshot before it, %0d a snapshot after it", took_old, took_new));

    // a counter read that rst_n covers completely
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value;
      push(spread_beat(0, urange(0, 3), urange(0, 11), urange(0, 7)));
      quiesce();
      read_counters(hit, miss, conflict);
      #(clk_period * 0.37);
      rst_n = 0;
      case (k)
        0: apb(0, HIT_COUNT, '0, value);
        1: apb(0, MISS_COUNT, '0, value);
        default: apb(0, CONFLICT_COUNT, '0, value);
      endcase
      if (value != (k == 0 ? hit : k == 1 ? miss : conflict)) begin
        fail($sformatf("counter read during rst_n returned %0d, not the snapshot before the reset", value));
      end
      rst_n = 1;
      resume_after_reset(1);
    end

    // both resets during a counter read
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      logic [31:0] value;
      bit error;
      bit abandoned;
      quiesce();
      fork
        apb_raw(HIT_COUNT, value, error, abandoned);
        begin
          /*verilator unroll_disable*/
          repeat (3 * k) @(posedge clk);
          fork
            core_reset_pulse(4.0);
            apb_reset_pulse(60.0);
          join
        end
      join
      count_en = 0;
      resume_after_reset(k % 2 == 0);
      check_ctrl();
      read_counters(hit, miss, conflict);
      if (hit != 0 || miss != 0 || conflict != 0) begin
        fail($sformatf("counters after both resets: %0d %0d %0d", hit, miss, conflict));
      end
      set_count_en(1);
      push(hit_beat());
    end

    // each reset at its minimum length, alone and together, starting at each clk cycle of a pclk cycle
    /*verilator unroll_disable*/
    for (int k = 0; k < 9; k++) begin
      int kind = k % 3;
      fork
        mixed_traffic(60);
        begin
          @(posedge pclk);
          /*verilator unroll_disable*/
          repeat (k) @(posedge clk);
          #(clk_period * 0.5);
          case (kind)
            0: core_reset_pulse(CORE_RESET_CYCLES - reset_cut);
            1: apb_reset_pulse(60.0);
            default: begin
              fork
                core_reset_pulse(CORE_RESET_CYCLES - reset_cut);
                apb_reset_pulse(60.0);
              join
            end
          endcase
          if (kind != 0) begin
            check_ctrl();
            set_count_en(1);
          end
        end
      join
      if (kind != 1) begin
        resume_after_reset(1);
      end
      if (kind != 0) begin
        count_exact = 0;
      end
      mixed_traffic(40);
      quiesce();
    end
    count_exact = 0;
  endtask

  // APB REGISTERS, FLUSH AND APB RESET
  task automatic test_apb();
    logic [11:0] bad [10] = '{12'h008, 12'h00C, 12'h01C, 12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011};
    logic [31:0] value;
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] conflict;
    boot();

    // registers and error responses
    check_ctrl();
    write_ctrl(32'hFFFF_FFF9);
    check_ctrl();
    apb(0, STATUS, '0, value);
    if (value != 0) begin
      fail($sformatf("STATUS reads %h with no flush", value));
    end
    /*verilator unroll_disable*/
    foreach (bad[k]) begin
      apb(0, bad[k], '0, value);
      apb(1, bad[k], 32'hFFFF_FFFE, value);
    end
    apb(1, STATUS, 32'h7, value);
    apb(1, HIT_COUNT, 32'h5, value);
    apb(1, MISS_COUNT, 32'h5, value);
    apb(1, CONFLICT_COUNT, 32'h5, value);
    check_ctrl();
    apb(0, STATUS, '0, value);
    if (value != 0) begin
      fail("an access that failed started a flush");
    end
    write_ctrl(32'h0);
    check_ctrl();
    set_count_en(1);

    // traffic with COUNT_EN low counts nothing
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    miss_pages = '{8, 12, 16, 20};
    warm(0, 4, 48);
    set_count_en(0);
    read_counters(hit, miss, conflict);
    hit_stream(50);
    quiesce();
    begin
      logic [31:0] hit2;
      logic [31:0] miss2;
      logic [31:0] conflict2;
      read_counters(hit2, miss2, conflict2);
      if (hit2 != hit || miss2 != miss || conflict2 != conflict) begin
        fail("the counters moved while COUNT_EN was 0");
      end
    end
    set_count_en(1);

    // flush during traffic
    pct_store = 50;
    pct_miss = 15;
    fork
      mixed_traffic(1200);
      begin
        /*verilator unroll_disable*/
        repeat (200) step();
        flush_all(0);
        /*verilator unroll_disable*/
        repeat (300) step();
        flush_all(0);
      end
    join
    quiesce();
    flush_all(1);
    quiesce();
    if (compare_memory() == 0) begin
      note("L2 equals the reference after the flushes in traffic");
    end

    // a core reset ends a flush
    warm(0, 4, 48);
    hit_stream(150, 1);
    quiesce();
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      l2_credit_hold[b] = 1;
    end
    flush_start(0);
    write_ctrl({29'h0, 1'b1, 1'b0, ctrl_count_en});
    /*verilator unroll_disable*/
    repeat (3) begin
      apb(0, STATUS, '0, value);
      if (value != 1) begin
        fail("FLUSH_BUSY fell while the L2 links had no credit");
      end
    end
    core_reset_pulse(4.0);
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      l2_credit_hold[b] = 0;
    end
    begin
      int polls = 0;
      do begin
        apb(0, STATUS, '0, value);
        polls++;
      end while (value[0] && polls < 20);
      if (value[0]) begin
        fail("FLUSH_BUSY stayed high after a core reset");
      end
    end
    flush_done();
    resume_after_reset(1);

    // a flush written during rst_n completes at once
    #(clk_period * 0.3);
    rst_n = 0;
    begin
      int polls = 0;
      flush_start(0);
      write_ctrl({29'h0, 1'b1, 1'b0, ctrl_count_en});
      do begin
        apb(0, STATUS, '0, value);
        polls++;
      end while (value[0] && polls < 20);
      if (value[0]) begin
        fail("a flush written during rst_n did not complete");
      end
      flush_done();
    end
    rst_n = 1;
    resume_after_reset(1);
    warm(0, 4, 48);

    // presetn alone starts neither an invalidate nor a flush, whatever state the
    // request toggles were left in
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      int unsigned walks_before;
      int unsigned reads_before;
      tlb_invalidate();
      quiesce();
      flush_all(1);
      warm(0, 4, 48);
      walks_before = walks;
      reads_before = l2_reads;
      apb_reset_pulse(60.0 + real'(urange(0, 40)));
      repeat (20) step();
      hit_stream(60, 0, 1);
      quiesce();
      if (walks != walks_before) begin
        fail($sformatf("presetn alone was followed by %0d walks of pages already translated", walks - walks_before));
      end
      if (l2_reads != reads_before) begin
        fail($sformatf("presetn alone was followed by %0d L2 reads of lines already in the buffer", l2_reads - reads_before));
      end
      set_count_en(1);
    end

    // presetn alone in traffic, during a counter read
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      fork
        mixed_traffic(400);
        begin
          bit error;
          bit abandoned;
          /*verilator unroll_disable*/
          repeat (100) step();
          fork
            apb_raw(HIT_COUNT, value, error, abandoned);
            begin
              #(real'(urange(0, 40)) + 0.3);
              apb_reset_pulse(k == 0 ? 60.0 : 60.0 + real'(urange(0, 100)));
            end
          join
          count_exact = 0;
          check_ctrl();
          read_counters(hit, miss, conflict);
          /*verilator unroll_disable*/
          repeat (200) step();
          begin
            logic [31:0] hit2;
            logic [31:0] miss2;
            logic [31:0] conflict2;
            read_counters(hit2, miss2, conflict2);
            if (hit2 != hit || miss2 != miss || conflict2 != conflict) begin
              fail("the counters moved after presetn cleared COUNT_EN");
            end
          end
          set_count_en(1);
        end
      join
      quiesce();
    end

    count_after_apb_reset();
  endtask

  // COUNT_EN AFTER PRESETN
  // COUNT_EN written as the first access after presetn, which may take wait
  // states, counts the traffic that follows it.
  task automatic count_after_apb_reset();
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] conflict;
    warm(0, 4, 48);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      int unsigned counted;
      int unsigned conflicts;
      int unsigned hits;
      logic [31:0] hit2;
      logic [31:0] miss2;
      logic [31:0] conflict2;
      @(posedge pclk);
      #(real'(urange(0, 999)) / 100.0);
      apb_reset_pulse(60.0);
      set_count_en(1);
      read_counters(hit, miss, conflict);
      counted = exp_counted;
      conflicts = exp_conflict;
      hits = exp_hit_min;
      hit_stream(50, k % 2, k >= 2);
      quiesce();
      read_counters(hit2, miss2, conflict2);
      if (hit2 - hit + miss2 - miss != exp_counted - counted || conflict2 - conflict != exp_conflict - conflicts ||
          hit2 - hit < exp_hit_min - hits) begin
        fail($sformatf("COUNT_EN written first after presetn: %0d hits, %0d misses and %0d conflicts counted, expected %0d elements, %0d conflicts",
                       hit2 - hit, miss2 - miss, conflict2 - conflict, exp_counted - counted, exp_conflict - conflicts));
      end
    end
  endtask

  task automatic test_count_enable();
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    count_after_apb_reset();
  endtask

  // RANDOM START STATE
  task automatic test_random_start();
    reset_noise = 1;
    boot();
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    miss_pages = '{8, 12};
    fault_pages = '{40};
    fault_kinds = '{1};
    pct_miss = 20;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      int kind = urange(0, 2);
      mixed_traffic(150);
      @(posedge pclk);
      /*verilator unroll_disable*/
      repeat (urange(0, 8)) @(posedge clk);
      #(clk_period * real'(urange(1, 9)) / 10.0);
      case (kind)
        0: core_reset_pulse(real'(urange(4, 8)));
        1: apb_reset_pulse(60.0 + real'(urange(0, 30)));
        default: begin
          fork
            core_reset_pulse(real'(urange(4, 8)));
            begin
              #(real'(urange(0, 5)));
              apb_reset_pulse(60.0 + real'(urange(0, 30)));
            end
          join
        end
      endcase
      if (kind != 1) begin
        resume_after_reset(1);
      end else begin
        step();
      end
      if (k % 2 == 1) begin
        set_count_en(1);
      end
    end
    mixed_traffic(300);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 2;
    hit_lines = 16;
    miss_pages = '{4, 8, 12};
    miss_line_lo = 0;
    miss_line_hi = 15;
    fault_pages = '{40, 41, 42, 43};
    fault_kinds = '{1, 2, 3, 4};
    pct_store = 45;
    pct_miss = 30;
    pct_fault = 4;
    pct_misalign = 3;
    pct_idle = 15;
    garbage_mode = seed % 2 == 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      l2_delay_min[b] = 1 + int'(seed % 3);
      l2_delay_max[b] = 20 + 30 * int'(seed % 3);
      l2_credit_max[b] = 2 + 8 * int'(seed % 2);
    end
    ptw_ready_percent = 30 + 20 * int'(seed % 3);
    fork
      mixed_traffic(3500);
      begin
        logic [31:0] hit;
        logic [31:0] miss;
        logic [31:0] conflict;
        /*verilator unroll_disable*/
        repeat (6) begin
          #(real'(urange(300, 900)));
          case (urange(0, 3))
            0: tlb_invalidate();
            1: flush_all(0);
            2: read_counters(hit, miss, conflict);
            default: check_ctrl();
          endcase
        end
      end
    join
    quiesce();
    check_counters_now("random");
  endtask

  // MODEL COUNTEREXAMPLES
  // Each sequence below replays a counterexample of the link or bank pipeline
  // model at full size. Lines A, B and C share one set of bank 0.
  function automatic logic [38:0] set_line(int which, int line);
    int pages [4] = '{7, 11, 15, 19};
    return line_va(pages[which], line);
  endfunction

  task automatic fixed_l2_delay(int bank, int cycles);
    l2_delay_min[bank] = cycles;
    l2_delay_max[bank] = cycles;
  endtask

  task automatic model_refetch_before_writeback(int line, int wait_cycles);
    logic [38:0] a = set_line(0, line);
    logic [38:0] b = set_line(1, line);
    logic [38:0] c = set_line(2, line);
    l2_hold[0] = 1;
    push(word_beat(0, c));
    push(word_beat(1, a));
    repeat (30) step();
    l2_held_line[0] = line_key(c);
    l2_hold[0] = 0;
    repeat (wait_cycles) step();
    push(word_beat(0, b));
    push(word_beat(0, a));
    repeat (wait_cycles) step();
    l2_held_line[0] = -1;
    quiesce();
    push(word_beat(0, a));
    quiesce();
  endtask

  // A store misses, a load of B waits for a way, and B takes A's way once the
  // store has replayed. With keep_busy, word-1 loads keep the entry from draining.
  task automatic model_victim_store(int line, int delay, bit keep_busy);
    logic [38:0] a = set_line(0, line) + 39'h8;
    logic [38:0] b = set_line(1, line) + 39'h8;
    logic [38:0] c = set_line(2, line);
    fixed_l2_delay(0, delay);
    l2_held_line[0] = line_key(c);
    push(word_beat(0, c));
    repeat (10) step();
    push(word_beat(1, a));
    push_idle(1);
    push(word_beat(0, b));
    if (keep_busy) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 40; k++) begin
        beat_t filler = around(line_va(urange(0, 2), 4 * urange(0, 11)) + 39'h8, 0);
        push(k == 6 ? word_beat(0, b) : filler);
      end
    end
    drain();
    repeat (60) step();
    push(word_beat(0, a));
    repeat (20) step();
    l2_held_line[0] = -1;
    quiesce();
    push(word_beat(0, a));
    push(word_beat(0, b));
    quiesce();
  endtask

  task automatic test_models();
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 3;
    hit_lines = 48;
    warm(0, 3, 48);

    // refetch of a line overtaking its write-back
    model_refetch_before_writeback(52, 10);
    model_refetch_before_writeback(56, 25);
    model_refetch_before_writeback(60, 3);

    // dirty bit of the victim, at the write-back decision and with the store in the write buffer
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      model_victim_store(48 + 4 * (k % 4), 4 + 3 * k, k % 2 == 1);
    end
    fixed_l2_delay(0, 8);
    l2_delay_max[0] = 40;

    // miss queue against hold_req: four elements of one line in every beat
    begin
      logic [38:0] a = line_va(23, 52);
      l2_hold[0] = 1;
      /*verilator unroll_disable*/
      for (int k = 0; k < 40; k++) begin
        push(new_beat(0, 0, 3, 4'hF, a + 39'(8 * (k % 5))));
      end
      repeat (200) step();
      l2_hold[0] = 0;
      quiesce();
    end

    // store, store and load in consecutive cycles, behind a miss and on a hit
    /*verilator unroll_disable*/
    for (int d = 0; d < 16; d++) begin
      logic [38:0] a = set_line(d % 4, 48 + 4 * (d / 4));
      push(word_beat(1, a + 39'h8));
      push_idle(d);
      push(word_beat(1, a));
      push(word_beat(0, a + 39'h8));
      push(word_beat(0, a));
      quiesce();
      push(word_beat(1, a + 39'h8));
      push(word_beat(1, a));
      push(word_beat(0, a + 39'h8));
      push(word_beat(0, a));
      quiesce();
    end

    // a replay token and a beat stalled by a micro-TLB refill
    fixed_l2_delay(0, 12);
    ptw_delay_min = 10;
    ptw_delay_max = 10;
    /*verilator unroll_disable*/
    for (int off = 0; off < 24; off++) begin
      logic [38:0] a = line_va(200 + off, 4) + 39'h8;
      logic [38:0] lanes [4];
      push(word_beat(0, line_va(200 + off, 2)));
      quiesce();
      push(word_beat(0, a));
      push_idle(off);
      lanes[0] = a;
      lanes[1] = line_va(300 + off, 1);
      lanes[2] = line_va(urange(0, 2), 4 * urange(0, 11) + 2);
      lanes[3] = line_va(urange(0, 2), 4 * urange(0, 11) + 3);
      push(indexed_beat(0, 3, page_va(0), lanes));
      hit_stream(20);
      quiesce();
    end
    ptw_delay_min = 4;
    ptw_delay_max = 30;

    // two banks with a replay for lane 0 at once
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      logic [38:0] a = line_va(240 + k, 8) + 39'h8;
      logic [38:0] d = line_va(240 + k, 9) + 39'h10;
      push(word_beat(0, line_va(240 + k, 2)));
      quiesce();
      fixed_l2_delay(0, 12);
      fixed_l2_delay(1, 11 + k % 3);
      push(word_beat(0, a));
      if (k >= 4) begin
        push_idle(1);
      end
      push(word_beat(0, d));
      hit_stream(30);
      quiesce();
    end
    /*verilator unroll_disable*/
    for (int bank = 0; bank < 4; bank++) begin
      l2_delay_min[bank] = 8;
      l2_delay_max[bank] = 40;
    end
  endtask

  // SWEEP
  // Walks of the TLB are predicted from its replacement: set VPN[6:0], two
  // ways, an invalid way first, else the set's victim bit, which then names
  // the other way. The micro-TLB replaces its 16 entries first-in first-out.
  logic [26:0] sweep_utlb [$];
  bit sweep_valid [2][128];
  logic [19:0] sweep_tag [2][128];
  bit sweep_victim [128];
  longint sweep_walks [$];

  function automatic void sweep_touch(logic [26:0] vpn);
    int set = int'(vpn[6:0]);
    int way;
    foreach (sweep_utlb[k]) begin
      if (sweep_utlb[k] == vpn) begin
        return;
      end
    end
    if (sweep_utlb.size() == UTLB_PAGES) begin
      void'(sweep_utlb.pop_front());
    end
    sweep_utlb.push_back(vpn);
    for (int w = 0; w < 2; w++) begin
      if (sweep_valid[w][set] && sweep_tag[w][set] == vpn[26:7]) begin
        return;
      end
    end
    sweep_walks.push_back(longint'(vpn));
    way = !sweep_valid[0][set] ? 0 : (!sweep_valid[1][set] ? 1 : int'(sweep_victim[set]));
    sweep_valid[way][set] = 1;
    sweep_tag[way][set] = vpn[26:7];
    sweep_victim[set] = !1'(way);
  endfunction

  function automatic logic [38:0] sweep_va(logic [26:0] vpn, int line, int word = 0);
    return {vpn, 6'(line), 3'(word), 3'd0};
  endfunction

  task automatic sweep_access(logic [26:0] vpn);
    sweep_touch(vpn);
    push(word_beat(0, sweep_va(vpn, urange(0, 63))));
  endtask

  // Pages of one group cover every set of every bank once: 4 pages with
  // VPN[1:0] 0 to 3, 16 beats each of one element per bank.
  task automatic sweep_group(int group, bit store);
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      logic [26:0] vpn = {11'h1B3, 8'(group), 4'h0, 2'd0, 2'(p)};
      /*verilator unroll_disable*/
      for (int q = 0; q < 16; q++) begin
        push(new_beat(store, 1, 3, 4'b1111, sweep_va(vpn, 4 * q, urange(0, 7)), 39'd64));
      end
    end
    drain();
    quiesce();
  endtask

  task automatic sweep_misses(int group0, bit store0, int group1, bit store1, string where);
    logic [31:0] hit0;
    logic [31:0] miss0;
    logic [31:0] conflict0;
    logic [31:0] hit1;
    logic [31:0] miss1;
    logic [31:0] conflict1;
    read_counters(hit0, miss0, conflict0);
    sweep_group(group0, store0);
    sweep_group(group1, store1);
    read_counters(hit1, miss1, conflict1);
    if (hit1 != hit0 || miss1 - miss0 != 32'd512) begin
      fail($sformatf("%s: %0d hits and %0d misses after the flush, expected 0 and 512", where, hit1 - hit0, miss1 - miss0));
    end
  endtask

  task automatic test_sweep();
    logic [26:0] fillers [16];
    logic [26:0] same_set [5];
    int order [] = '{0, 1, 2, 3, 2, 1, 0, 3, 4, 2, 0, 1, 4, 3, 3, 0, 2, 4, 1, 1, 2};
    boot();
    set_count_en(1);
    ptw_ready_percent = 80;

    // TLB replacement
    sweep_utlb.delete();
    sweep_walks.delete();
    walk_log.delete();
    foreach (sweep_victim[s]) begin
      sweep_victim[s] = 0;
      sweep_valid[0][s] = 0;
      sweep_valid[1][s] = 0;
    end
    foreach (fillers[k]) begin
      fillers[k] = {11'h1A6, 8'h00, 4'h2, 4'(k)};
    end
    foreach (same_set[k]) begin
      same_set[k] = {11'h1A5 ^ 11'(k << 3), 8'(k), 4'h0, 4'h3};
    end
    /*verilator unroll_disable*/
    foreach (order[k]) begin
      sweep_access(same_set[order[k]]);
      /*verilator unroll_disable*/
      foreach (fillers[f]) begin
        sweep_access(fillers[(f + k) % 16]);
      end
    end
    drain();
    quiesce();
    if (walk_log.size() != sweep_walks.size()) begin
      fail($sformatf("tlb sweep: %0d walks, expected %0d", walk_log.size(), sweep_walks.size()));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < walk_log.size() && k < sweep_walks.size(); k++) begin
      if (walk_log[k] != sweep_walks[k]) begin
        fail($sformatf("tlb sweep: walk %0d is of vpn %h, expected %h", k, walk_log[k], sweep_walks[k]));
        break;
      end
    end
    note($sformatf("tlb sweep: %0d walks", walk_log.size()));

    // flushes over clean and dirty lines in both ways of every set
    flush_all(1);
    quiesce();
    sweep_group(0, 0);
    sweep_group(1, 1);
    flush_all(1);
    quiesce();
    sweep_misses(0, 1, 1, 0, "first flush");
    flush_all(1);
    quiesce();
    sweep_misses(0, 0, 1, 0, "second flush");
    flush_all(1);
    quiesce();

    // two lines of one bank queued at once, four elements each
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      logic [26:0] vpn = {11'h1B3, 8'(2 + k % 2), 4'h0, 2'd0, 2'(k / 8)};
      int line = 4 * (k % 16) + (k % 4);
      push(new_beat(0, 0, 3, 4'b1111, sweep_va(vpn, line)));
      push(new_beat(k % 3 == 0, 0, 3, 4'b1111, sweep_va(vpn, (line + 16) % 64)));
      push_idle(urange(0, 30));
    end
    drain();
    quiesce();
  endtask

  // MISS QUEUE
  // Lines 48 to 60 of pages 0 to 3 are bank 0 lines in sets that the working set
  // leaves empty. Lines 48 and 52 each take one chain below, and lines 56 and 60
  // each take one store retry.
  function automatic logic [38:0] chain_line(int which);
    return line_va(which % 4, 48 + 4 * (which / 4));
  endfunction

  // Every element of these beats joins the chain of one line while its read is
  // held at L2, lead single elements first. Stores and loads take turns on the
  // same five words, so a replay out of chain order returns the wrong data.
  task automatic queue_chain(logic [38:0] line, int lead);
    l2_hold[0] = 1;
    /*verilator unroll_disable*/
    for (int k = 0; k < lead; k++) begin
      push(word_beat(k % 2, line + 39'(8 * (k % 5))));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      push(new_beat(k % 3 == 1, 0, 3, 4'hF, line + 39'(8 * ((k + lead) % 5))));
    end
    /*verilator unroll_disable*/
    repeat (60) step();
    l2_hold[0] = 0;
    hit_stream(40);
    quiesce();
  endtask

  // Line x sits in way 0 of its set and z in way 1, so the miss on y evicts x.
  // y's page is walked beforehand, so that no refill stalls the sequence.
  // Four 64-bit stores leave two words in the write buffer, y's load and the
  // narrow stores to x keep their macro pair busy, and the third narrow store
  // finds the buffer full and queues as a hit. y's victim choice clears x in the
  // next cycle, so that store's replay misses and refetches x after its write-back.
  int retries_evicted = 0;

  task automatic store_retry(int page, int line, int parity, int gap);
    logic [38:0] x = line_va(page, line);
    logic [38:0] z = line_va(page + 4, line);
    logic [38:0] y = line_va(page + 8, line);
    int writes_before;
    push(word_beat(0, x));
    quiesce();
    push(word_beat(0, z));
    push(word_beat(0, line_va(page + 8, 1)));
    quiesce();
    writes_before = l2_writes.exists(line_key(x)) ? l2_writes[line_key(x)] : 0;
    push(new_beat(1, 1, 3, 4'hF, line_va(page, 4 * urange(0, 8)) + 39'(8 * (2 * urange(0, 3) + parity)), 39'd256));
    push_idle(gap);
    push(word_beat(0, y + 39'(8 * parity)));
    push(new_beat(1, 1, 2, 4'hF, x + 39'(8 * parity + 4 * urange(0, 1)), 39'd16));
    push(new_beat(0, 1, 3, 4'hF, x + 39'(8 * parity), 39'd16));
    quiesce();
    if ((l2_writes.exists(line_key(x)) ? l2_writes[line_key(x)] : 0) > writes_before) begin
      retries_evicted++;
    end
  endtask

  task automatic test_queue();
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    warm(0, 4, 48);

    // chains of 11 to 14 entries, the deepest that hold_req allows
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      queue_chain(chain_line(k), k % 4);
    end

    // store retries whose line is evicted before they replay
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      store_retry(k % 4, 56 + 4 * (k / 4), k % 2, k / 4);
    end
    note($sformatf("store retries: line x was written back in %0d of 8", retries_evicted));
    check_counters_now("queue");
  endtask

  // WRITE-BUFFER HOLD
  // A run of 64-bit stores leaves its last two words in the bank's write buffer,
  // and loads of the same macro pair keep them there. The narrow store beat that
  // follows must still find room for every store it has in that bank, or a store
  // queues and the loads of its line behind it miss their hit cycle. All lines
  // are warm and no bank has miss work, so every return is held to hit timing.
  int wbuf_cases = 0;

  // a word on one macro pair of a bank, and a word in another bank
  function automatic logic [38:0] pair_word(int bank, int parity);
    return line_va(urange(0, 3), 4 * urange(0, 15) + bank) + 39'(8 * (2 * urange(0, 3) + parity));
  endfunction

  function automatic logic [38:0] other_word(int bank);
    return line_va(urange(0, 3), 4 * urange(0, 15) + (bank + urange(1, 3)) % 4) + 39'(8 * urange(0, 7));
  endfunction

  // 64-bit stores in lanes first to 3, on one macro pair of consecutive lines of a bank
  function automatic beat_t wide_stores(int bank, int first, int parity);
    int quad = urange(first, 12 + first);
    logic [38:0] va = line_va(urange(0, 3), 4 * quad + bank) + 39'(8 * (2 * urange(0, 3) + parity));
    return new_beat(1, 1, 3, 4'hF << first, va - 39'(256 * first), 39'd256);
  endfunction

  // loads with count elements on the pair, from lane first onwards, wrapping
  function automatic beat_t pair_loads(int bank, int first, int count, int parity);
    logic [38:0] lanes [4];
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      lanes[i] = other_word(bank);
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < count; j++) begin
      lanes[(first + j) % 4] = pair_word(bank, parity);
    end
    return indexed_beat(0, 3, page_va(0), lanes);
  endfunction

  task automatic wbuf_case(int bank, int first, int variant);
    beat_t beats [$];
    int parity = urange(0, 1);
    int size = urange(0, 2);
    int stores = 4;
    int lead = 0;
    int loads [$];
    int line = 4 * urange(1, 15) + bank;
    logic [38:0] x = line_va(urange(0, 3), line);
    logic [38:0] word = x + 39'(8 * parity + (urange(0, 7) & ~((1 << size) - 1) & 7));

    // stores, loads of the pair, narrow stores
    beats.push_back(wide_stores(bank, first, parity));
    case (variant)
      0: ;
      1: loads = '{1};
      2: begin
        beats.push_back(wide_stores(bank, 0, parity));
        loads = '{4};
      end
      3: begin
        loads = '{4 - first, 4};
        stores = 3;
      end
      4: loads = '{2};
      default: begin
        if (chance(50)) begin
          beats.push_back(wide_stores(bank, urange(0, 3), parity));
        end
        /*verilator unroll_disable*/
        repeat (urange(0, 2)) loads.push_back(urange(1, 4));
        stores = urange(3, 4);
      end
    endcase
    /*verilator unroll_disable*/
    foreach (loads[k]) begin
      beats.push_back(pair_loads(bank, first, loads[k], parity));
    end
    lead = (stores == 4) ? 0 : first % 2;
    beats.push_back(new_beat(1, 1, size, 4'((4'hF >> (4 - stores)) << lead), word - 39'(16 * lead), 39'd16));

    // loads of the stored words, then of four words of the line
    beats.push_back(new_beat(0, 1, 3, 4'hF, x + 39'(8 * parity), 39'd16));
    beats.push_back(new_beat(0, 0, 3, 4'hF, x + 39'(8 * urange(0, 4))));
    send_checked(beats, $sformatf("write buffer, bank %0d lane %0d variant %0d", bank, first, variant));
    push_idle(urange(0, 3));
    wbuf_cases++;
  endtask

  task automatic test_wbuf();
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 64;
    warm(0, 4, 64);
    /*verilator unroll_disable*/
    for (int bank = 0; bank < 4; bank++) begin
      /*verilator unroll_disable*/
      for (int first = 0; first < 4; first++) begin
        /*verilator unroll_disable*/
        for (int variant = 0; variant < 8; variant++) begin
          wbuf_case(bank, first, variant);
        end
      end
    end
    note($sformatf("write buffer: %0d cases", wbuf_cases));
    check_counters_now("wbuf");
  endtask

  // STORE THROUGHPUT
  // Conflict-free store hits back to back. Each rate is the number of elements
  // accepted in the 1000 cycles from the first acceptance, as for the load
  // figure. A low rate is printed and not failed, because the figure is judged
  // against its goal by sign-off.
  function automatic beat_t strided_store(int size);
    int page = urange(0, 3);
    int quad = urange(0, 15);
    int word = urange(0, 7);
    return spread_beat(1, page, quad, word, size);
  endfunction

  // an aligned element address in a warm line of the bank
  function automatic logic [38:0] store_word(int bank, int size);
    int page = urange(0, 3);
    int quad = urange(0, 15);
    int offset = urange(0, 63) & ~((1 << size) - 1);
    return line_va(page, 4 * quad + bank) + 39'(offset);
  endfunction

  // two elements of an indexed store, in two banks
  function automatic beat_t indexed_store(int size);
    logic [38:0] lanes [4];
    int first = urange(0, 3);
    int second = (first + urange(1, 3)) % 4;
    lanes[0] = store_word(first, size);
    lanes[1] = store_word(second, size);
    lanes[2] = '0;
    lanes[3] = '0;
    return indexed_beat(1, size, page_va(0), lanes, 4'b0011);
  endfunction

  task automatic store_rate(int size, bit indexed, output int rate);
    beat_t beats [$];
    /*verilator unroll_disable*/
    for (int k = 0; k < 1000; k++) begin
      beats.push_back(indexed ? indexed_store(size) : strided_store(size));
    end
    accept_cycle.delete();
    record_accepts = 1;
    /*verilator unroll_disable*/
    foreach (beats[k]) begin
      push(beats[k]);
    end
    drain();
    record_accepts = 0;
    rate = 0;
    if (accept_cycle.size() != beats.size()) begin
      fail($sformatf("store rate: %0d of %0d beats were taken", accept_cycle.size(), beats.size()));
      return;
    end
    /*verilator unroll_disable*/
    foreach (accept_cycle[k]) begin
      if (accept_cycle[k] < accept_cycle[0] + 1000) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
          rate += int'(elem_active(beats[k], i));
        end
      end
    end
    $display("store rate: size %0d %s %0d elements per 1000 cycles", size, indexed ? "indexed" : "strided", rate);
    quiesce();
  endtask

  task automatic test_store_rate();
    int rate;
    int narrow_rate = -1;
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 64;
    warm(0, 4, 64);

    // strided, one element in each bank
    /*verilator unroll_disable*/
    for (int size = 0; size < 4; size++) begin
      store_rate(size, 0, rate);
      if (size < 3 && (narrow_rate < 0 || rate < narrow_rate)) begin
        narrow_rate = rate;
      end
    end
    $display("FIGURE conflict_free_store_elements_per_kcycle %0d", narrow_rate);

    // indexed, two elements in two banks
    /*verilator unroll_disable*/
    for (int size = 0; size < 3; size++) begin
      store_rate(size, 1, rate);
    end

    // every word of the four pages read back
    /*verilator unroll_disable*/
    for (int page = 0; page < 4; page++) begin
      /*verilator unroll_disable*/
      for (int quad = 0; quad < 16; quad++) begin
        /*verilator unroll_disable*/
        for (int word = 0; word < 8; word++) begin
          push(spread_beat(0, page, quad, word));
        end
      end
    end
    drain();
    check_counters_now("store rate");
  endtask

  // LAST ENTRY OF A CHAIN
  // A load of a line reaches S4 in the cycle in which the last element of the
  // line's miss-queue chain leaves S5. With a fixed L2 delay, one of the delays
  // of the sweep lands there, for chains ending in entries 2, 3, 6 and 7 of bank 0.
  // Each chain ends in a store, because a store replays in any free cycle. A
  // load replay takes a slot token, and the next beat then arrives a cycle late.
  task automatic test_tail();
    int chains [4] = '{3, 4, 7, 8};
    int trial = 0;
    boot();
    set_count_en(1);
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      fixed_l2_delay(b, 12);
    end
    /*verilator unroll_disable*/
    foreach (chains[k]) begin
      /*verilator unroll_disable*/
      for (int delay = 20; delay < 80; delay++) begin
        logic [38:0] line = line_va(20 + trial / 16, 4 * (trial % 16));
        /*verilator unroll_disable*/
        for (int j = 0; j < chains[k]; j++) begin
          push(word_beat(j == chains[k] - 1 || j % 2 == 1, line + 39'(8 * urange(0, 7))));
        end
        push_idle(delay);
        push(word_beat(0, line + 39'(8 * urange(0, 7))));
        quiesce(20);
        trial++;
      end
    end
    check_counters_now("tail");
  endtask

  // TEST MODE
  // With test_mode high each reset is taken straight from its port, so the two
  // synchronizer edges drop out of the reset timing: the outputs that start
  // transfers fall with rst_n, and seq_ready rises by the second clk edge after
  // it. scan_en stays low, so the unit otherwise works as in functional mode.
  task automatic test_testmode();
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] conflict;
    test_mode_drive = 1;
    boot();
    set_count_en(1);
    hit_first = 0;
    hit_pages = 4;
    hit_lines = 48;
    miss_pages = '{8, 12};
    warm(0, 4, 48);

    // rst_n in traffic, at random points of the clk cycle
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      pct_miss = 20;
      fork
        mixed_traffic(100000);
        begin
          /*verilator unroll_disable*/
          repeat (urange(40, 200)) step();
          core_reset_pulse(real'(urange(4, 10)));
        end
      join
      resume_after_reset(1);
      warm(0, 4, 48);
      check_counters_now("after a core reset in test mode");
    end

    // presetn alone clears CTRL, and the counters stop
    apb_reset_pulse(60.0);
    check_ctrl();
    read_counters(hit, miss, conflict);
    hit_stream(40);
    quiesce();
    begin
      logic [31:0] hit2;
      logic [31:0] miss2;
      logic [31:0] conflict2;
      read_counters(hit2, miss2, conflict2);
      if (hit2 != hit || miss2 != miss || conflict2 != conflict) begin
        fail("the counters moved after presetn cleared COUNT_EN in test mode");
      end
    end
    set_count_en(1);

    // back to functional mode through a core reset
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    /*verilator unroll_disable*/
    repeat (6) @(posedge clk);
    test_mode_drive = 0;
    rst_n = 1;
    resume_after_reset(1);
    warm(0, 4, 48);
    hit_stream(100);
  endtask

  // A run may name several tests joined by '+'. Each one after the first starts
  // from both resets, as from power-up, with the bench's settings back at their
  // defaults. L2 keeps its contents.
  task automatic next_test();
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] conflict;
    traffic_stop = 0;
    quiesce();
    read_counters(hit, miss, conflict);
    check_counters(hit, miss, conflict, "end of test");
    flush_all(1);
    quiesce();
    void'(compare_memory());
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    presetn = 0;
    ctrl_count_en = 0;
    count_en = 0;
    /*verilator unroll_disable*/
    repeat (6) @(posedge clk);
    reset_noise = 0;
    garbage_mode = 0;
    wide_addresses = 0;
    miss_pages.delete();
    fault_pages.delete();
    fault_kinds.delete();
    miss_line_lo = 48;
    miss_line_hi = 63;
    pct_store = 30;
    pct_miss = 6;
    pct_fault = 3;
    pct_misalign = 2;
    pct_full = 80;
    pct_idle = 20;
    pct_unit = 35;
    pct_strided = 35;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      l2_delay_min[b] = 8;
      l2_delay_max[b] = 40;
      l2_credit_max[b] = 6;
      l2_hold[b] = 0;
      l2_credit_hold[b] = 0;
      l2_held_line[b] = -1;
    end
    ptw_delay_min = 4;
    ptw_delay_max = 30;
    ptw_ready_percent = 60;
    ptw_hold = 0;
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "miss": test_miss();
      "tlb": test_translate();
      "modes": test_modes();
      "reset_core": test_core_reset();
      "reset_apb": test_apb();
      "random_start": test_random_start();
      "random": test_random();
      "models": test_models();
      "review2": test_review2();
      "sweep": test_sweep();
      "queue": test_queue();
      "testmode": test_testmode();
      "wbuf": test_wbuf();
      "store_rate": test_store_rate();
      "tail": test_tail();
      "review4": test_review_case(4);
      "review5": test_review_case(5);
      "review6": test_review_case(6);
      "count_en": test_count_enable();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish;
      end
    endcase
  endtask

  task automatic run_test();
    string names [$];
    int from = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    end
    /*verilator unroll_disable*/
    foreach (names[k]) begin
      if (k > 0) begin
        next_test();
      end
      run_one(names[k]);
    end
    finish_run();
  endtask

  // RUN
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_mode_port_low = $test$plusargs("test_mode_port_low");
    if ($test$plusargs("reset_short")) begin
      reset_cut = 1.0;
    end
    seed_random(seed);
    drive_delay = clk_period * 0.2;
    pclk_phase = real'(urange(0, 9999)) / 1000.0;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever begin
          #(pclk_period / 2.0);
          pclk = ~pclk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: the run did not finish in %0.1f us", watchdog_us);
        $finish;
      end
    join_none
    run_test();
  end

endmodule
