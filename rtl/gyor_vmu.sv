// Gyor-VMU vector memory unit, top level.
module gyor_vmu
  import vmu_pkg::*;
(
  // clocks, resets and test
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // sequencer
  input  logic seq_valid,
  output logic seq_ready,
  input  logic seq_store,
  input  logic [1:0] seq_mode,
  input  logic [1:0] seq_size,
  input  logic [LANES-1:0] seq_mask,
  input  logic [TAG_BITS-1:0] seq_tag,
  input  logic [VA_BITS-1:0] seq_base,
  input  logic [VA_BITS-1:0] seq_stride,
  input  logic [LANES*64-1:0] seq_elem,

  // register-file write port
  output logic [LANES-1:0] rf_valid,
  output logic [LANES*TAG_BITS-1:0] rf_tag,
  output logic [LANES-1:0] rf_fault,
  output logic [LANES*64-1:0] rf_data,

  // L2 links
  output logic [BANKS-1:0] l2_req_valid,
  output logic [BANKS-1:0] l2_req_write,
  output logic [BANKS*L2_ID_BITS-1:0] l2_req_id,
  output logic [BANKS*L2_ADDR_BITS-1:0] l2_req_addr,
  output logic [BANKS*L2_DATA_BITS-1:0] l2_req_data,
  input  logic [BANKS-1:0] l2_req_credit,
  input  logic [BANKS-1:0] l2_rsp_valid,
  input  logic [BANKS*L2_ID_BITS-1:0] l2_rsp_id,
  input  logic [BANKS-1:0] l2_rsp_last,
  input  logic [BANKS*L2_DATA_BITS-1:0] l2_rsp_data,

  // page walker
  output logic ptw_req_valid,
  input  logic ptw_req_ready,
  output logic [VPN_BITS-1:0] ptw_req_vpn,
  input  logic ptw_rsp_valid,
  input  logic [PPN_BITS-1:0] ptw_rsp_ppn,
  input  logic [1:0] ptw_rsp_perm,
  input  logic ptw_rsp_fault,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;

  vmu_reset u_reset (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .apb_core_rst_n(apb_core_rst_n)
  );

  // PARTITION RESETS
  // Each partition takes the core reset through a register of its own,
  // which the floorplan places beside it, so the route from the synchronizer
  // has a whole cycle. The partitions enter and leave reset a cycle after the
  // top. In test mode they take core_rst_n straight, as every other reset
  // comes straight from its port.
  logic [BANKS-1:0] bank_rst_n;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    (* keep *) logic bank_rst_n_q;  // one per partition

    always_ff @(posedge clk) begin
      bank_rst_n_q <= core_rst_n;
    end

    assign bank_rst_n[b] = test_mode ? core_rst_n : bank_rst_n_q;
  end

  // BANK SIGNALS
  logic [BANKS-1:0] req_valid;
  logic [BANKS-1:0] req_store;
  logic [BANKS-1:0][1:0] req_size;
  logic [BANKS-1:0][1:0] req_lane;
  logic [BANKS-1:0][TAG_BITS-1:0] req_tag;
  logic [BANKS-1:0][31:0] req_addr_hi;
  logic [BANKS-1:0][5:0] req_addr_lo;
  logic [BANKS-1:0][63:0] req_data;
  logic [BANKS-1:0] slot_replay;
  logic [BANKS-1:0] rsp_valid;
  logic [BANKS-1:0][1:0] rsp_lane;
  logic [BANKS-1:0][TAG_BITS-1:0] rsp_tag;
  logic [BANKS-1:0][63:0] rsp_data;
  logic [BANKS-1:0] replay_req;
  logic [BANKS-1:0] work_req;
  logic [BANKS-1:0] hold_req;
  logic [BANKS-1:0] evt_hit;
  logic [BANKS-1:0] evt_miss;
  logic flush_start;
  logic [BANKS-1:0] flush_busy;

  // REQUEST, CYCLE 0
  logic issue_stall;
  logic issue_take;
  logic head_valid;
  logic head_token;
  logic head_store;
  logic [1:0] head_mode;
  logic [1:0] head_size;
  logic [LANES-1:0] head_active;
  logic [TAG_BITS-1:0] head_tag;
  logic [VA_BITS-1:0] head_base;
  logic [VA_BITS-1:0] head_stride;
  logic [LANES-1:0][63:0] head_elem;

  vmu_request u_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_store(seq_store),
    .seq_mode(seq_mode),
    .seq_size(seq_size),
    .seq_mask(seq_mask),
    .seq_tag(seq_tag),
    .seq_base(seq_base),
    .seq_stride(seq_stride),
    .seq_elem(seq_elem),
    .work_req(work_req),
    .replay_req(replay_req),
    .hold_req(hold_req),
    .issue_stall(issue_stall),
    .issue_take(issue_take),
    .head_valid(head_valid),
    .head_token(head_token),
    .head_store(head_store),
    .head_mode(head_mode),
    .head_size(head_size),
    .head_active(head_active),
    .head_tag(head_tag),
    .head_base(head_base),
    .head_stride(head_stride),
    .head_elem(head_elem)
  );

  // ADDRESSES, CYCLE 1
  logic beat_valid;
  logic beat_token;
  logic beat_store;
  logic [1:0] beat_size;
  logic [TAG_BITS-1:0] beat_tag;
  logic [LANES-1:0] beat_active;
  logic [LANES-1:0] beat_misalign;
  logic [LANES-1:0][VA_BITS-1:0] beat_va;
  logic [LANES-1:0][63:0] beat_data;

  vmu_agu u_agu (
    .clk(clk),
    .rst_n(core_rst_n),
    .take(issue_take),
    .head_valid(head_valid),
    .head_token(head_token),
    .head_store(head_store),
    .head_mode(head_mode),
    .head_size(head_size),
    .head_active(head_active),
    .head_tag(head_tag),
    .head_base(head_base),
    .head_stride(head_stride),
    .head_elem(head_elem),
    .beat_valid(beat_valid),
    .beat_token(beat_token),
    .beat_store(beat_store),
    .beat_size(beat_size),
    .beat_tag(beat_tag),
    .beat_active(beat_active),
    .beat_misalign(beat_misalign),
    .beat_va(beat_va),
    .beat_data(beat_data)
  );

  // TRANSLATION AND ARBITRATION, CYCLE 2
  logic tlb_invalidate;
  logic [LANES-1:0][VPN_BITS-1:0] beat_vpn;
  logic [LANES-1:0][1:0] beat_bank;
  logic [LANES-1:0] tlb_need;
  logic [LANES-1:0] tlb_hit;
  logic [LANES-1:0] tlb_fault;
  logic [LANES-1:0][PPN_BITS-1:0] tlb_ppn;
  logic refill_req;
  logic [VPN_BITS-1:0] refill_vpn;
  logic refill_done;
  logic refill_write;
  logic [PPN_BITS-1:0] refill_ppn;
  logic [1:0] refill_perm;
  logic refill_fault;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      beat_vpn[i] = beat_va[i][VA_BITS-1:12];
      beat_bank[i] = beat_va[i][7:6];
    end
  end

  vmu_utlb u_utlb (
    .clk(clk),
    .rst_n(core_rst_n),
    .invalidate(tlb_invalidate),
    .vpn(beat_vpn),
    .need(tlb_need),
    .store(beat_store),
    .hit(tlb_hit),
    .fault(tlb_fault),
    .ppn(tlb_ppn),
    .refill_req(refill_req),
    .refill_vpn(refill_vpn),
    .refill_done(refill_done),
    .refill_write(refill_write),
    .refill_ppn(refill_ppn),
    .refill_perm(refill_perm),
    .refill_fault(refill_fault)
  );

  vmu_l2tlb u_l2tlb (
    .clk(clk),
    .rst_n(core_rst_n),
    .invalidate(tlb_invalidate),
    .refill_req(refill_req),
    .refill_vpn(refill_vpn),
    .refill_done(refill_done),
    .refill_write(refill_write),
    .refill_ppn(refill_ppn),
    .refill_perm(refill_perm),
    .refill_fault(refill_fault),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(ptw_req_ready),
    .ptw_req_vpn(ptw_req_vpn),
    .ptw_rsp_valid(ptw_rsp_valid),
    .ptw_rsp_ppn(ptw_rsp_ppn),
    .ptw_rsp_perm(ptw_rsp_perm),
    .ptw_rsp_fault(ptw_rsp_fault)
  );

  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0] issue_fault;
  logic [BANKS-1:0][LANES-1:0] issue_select;
  logic [BANKS-1:0] issue_replay;
  logic [1:0] conflict;

  vmu_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_token(beat_token),
    .beat_active(beat_active),
    .beat_misalign(beat_misalign),
    .beat_bank(beat_bank),
    .beat_store(beat_store),
    .beat_size(beat_size),
    .tlb_need(tlb_need),
    .tlb_hit(tlb_hit),
    .tlb_fault(tlb_fault),
    .replay_req(replay_req),
    .stall(issue_stall),
    .take(issue_take),
    .issue_valid(issue_valid),
    .issue_fault(issue_fault),
    .issue_select(issue_select),
    .issue_replay(issue_replay),
    .conflict(conflict)
  );

  // physical address less the bank bits
  logic [LANES-1:0][PA_BITS-9:0] issue_addr_hi;
  logic [LANES-1:0][5:0] issue_addr_lo;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      issue_addr_hi[i] = {tlb_ppn[i], beat_va[i][11:8]};
      issue_addr_lo[i] = beat_va[i][5:0];
    end
  end

  // CROSSBAR, CYCLE 3
  logic [LANES-1:0] fault_valid;
  logic [TAG_BITS-1:0] fault_tag;

  vmu_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .issue_valid(issue_valid),
    .issue_fault(issue_fault),
    .issue_store(beat_store),
    .issue_size(beat_size),
    .issue_tag(beat_tag),
    .issue_addr_hi(issue_addr_hi),
    .issue_addr_lo(issue_addr_lo),
    .issue_data(beat_data),
    .issue_select(issue_select),
    .issue_replay(issue_replay),
    .fault_valid(fault_valid),
    .fault_tag(fault_tag),
    .req_valid(req_valid),
    .req_store(req_store),
    .req_size(req_size),
    .req_lane(req_lane),
    .req_tag(req_tag),
    .req_addr_hi(req_addr_hi),
    .req_addr_lo(req_addr_lo),
    .req_data(req_data),
    .slot_replay(slot_replay)
  );

  // BANKS, CYCLES 4 AND 5
  // A bank leaves the bank bits PA[7:6] of its L2 line address at 0, and
  // they are tied to the bank's number here.
  logic [BANKS-1:0][L2_ADDR_BITS-1:0] bank_l2_addr;
  logic [BANKS-1:0][1:0] unused_l2_addr;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      l2_req_addr[k*L2_ADDR_BITS +: L2_ADDR_BITS] = {bank_l2_addr[k][L2_ADDR_BITS-1:2], 2'(k)};
      unused_l2_addr[k] = bank_l2_addr[k][1:0];
    end
  end

  // A partition leaves reset a cycle after the top, so its request valid is
  // masked with the top's reset to go low from the same edge as the other
  // transfer outputs.
  logic [BANKS-1:0] bank_l2_valid;

  assign l2_req_valid = bank_l2_valid & {BANKS{core_rst_n}};

  // A bank's L2 id is the index of its line buffer. The upper bits of the
  // link's id are driven as 0 here, and those of the response id are not read.
  logic [BANKS-1:0][BUFFER_ID_BITS-1:0] bank_l2_id;
  logic unused_rsp_id;

  always_comb begin
    unused_rsp_id = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      l2_req_id[k*L2_ID_BITS +: L2_ID_BITS] = L2_ID_BITS'(bank_l2_id[k]);
      for (int j = BUFFER_ID_BITS; j < L2_ID_BITS; j++) begin
        unused_rsp_id = unused_rsp_id ^ l2_rsp_id[k*L2_ID_BITS + j];
      end
    end
  end

  vmu_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .req_valid(req_valid[0]),
    .req_store(req_store[0]),
    .req_size(req_size[0]),
    .req_lane(req_lane[0]),
    .req_tag(req_tag[0]),
    .req_addr_hi(req_addr_hi[0]),
    .req_addr_lo(req_addr_lo[0]),
    .req_data(req_data[0]),
    .slot_replay(slot_replay[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_lane(rsp_lane[0]),
    .rsp_tag(rsp_tag[0]),
    .rsp_data(rsp_data[0]),
    .replay_req(replay_req[0]),
    .work_req(work_req[0]),
    .hold_req(hold_req[0]),
    .evt_hit(evt_hit[0]),
    .evt_miss(evt_miss[0]),
    .flush_start(flush_start),
    .flush_busy(flush_busy[0]),
    .l2_req_valid(bank_l2_valid[0]),
    .l2_req_write(l2_req_write[0]),
    .l2_req_id(bank_l2_id[0]),
    .l2_req_addr(bank_l2_addr[0]),
    .l2_req_data(l2_req_data[0*L2_DATA_BITS +: L2_DATA_BITS]),
    .l2_req_credit(l2_req_credit[0]),
    .l2_rsp_valid(l2_rsp_valid[0]),
    .l2_rsp_id(l2_rsp_id[0*L2_ID_BITS +: BUFFER_ID_BITS]),
    .l2_rsp_last(l2_rsp_last[0]),
    .l2_rsp_data(l2_rsp_data[0*L2_DATA_BITS +: L2_DATA_BITS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  vmu_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .req_valid(req_valid[1]),
    .req_store(req_store[1]),
    .req_size(req_size[1]),
    .req_lane(req_lane[1]),
    .req_tag(req_tag[1]),
    .req_addr_hi(req_addr_hi[1]),
    .req_addr_lo(req_addr_lo[1]),
    .req_data(req_data[1]),
    .slot_replay(slot_replay[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_lane(rsp_lane[1]),
    .rsp_tag(rsp_tag[1]),
    .rsp_data(rsp_data[1]),
    .replay_req(replay_req[1]),
    .work_req(work_req[1]),
    .hold_req(hold_req[1]),
    .evt_hit(evt_hit[1]),
    .evt_miss(evt_miss[1]),
    .flush_start(flush_start),
    .flush_busy(flush_busy[1]),
    .l2_req_valid(bank_l2_valid[1]),
    .l2_req_write(l2_req_write[1]),
    .l2_req_id(bank_l2_id[1]),
    .l2_req_addr(bank_l2_addr[1]),
    .l2_req_data(l2_req_data[1*L2_DATA_BITS +: L2_DATA_BITS]),
    .l2_req_credit(l2_req_credit[1]),
    .l2_rsp_valid(l2_rsp_valid[1]),
    .l2_rsp_id(l2_rsp_id[1*L2_ID_BITS +: BUFFER_ID_BITS]),
    .l2_rsp_last(l2_rsp_last[1]),
    .l2_rsp_data(l2_rsp_data[1*L2_DATA_BITS +: L2_DATA_BITS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  vmu_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .req_valid(req_valid[2]),
    .req_store(req_store[2]),
    .req_size(req_size[2]),
    .req_lane(req_lane[2]),
    .req_tag(req_tag[2]),
    .req_addr_hi(req_addr_hi[2]),
    .req_addr_lo(req_addr_lo[2]),
    .req_data(req_data[2]),
    .slot_replay(slot_replay[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_lane(rsp_lane[2]),
    .rsp_tag(rsp_tag[2]),
    .rsp_data(rsp_data[2]),
    .replay_req(replay_req[2]),
    .work_req(work_req[2]),
    .hold_req(hold_req[2]),
    .evt_hit(evt_hit[2]),
    .evt_miss(evt_miss[2]),
    .flush_start(flush_start),
    .flush_busy(flush_busy[2]),
    .l2_req_valid(bank_l2_valid[2]),
    .l2_req_write(l2_req_write[2]),
    .l2_req_id(bank_l2_id[2]),
    .l2_req_addr(bank_l2_addr[2]),
    .l2_req_data(l2_req_data[2*L2_DATA_BITS +: L2_DATA_BITS]),
    .l2_req_credit(l2_req_credit[2]),
    .l2_rsp_valid(l2_rsp_valid[2]),
    .l2_rsp_id(l2_rsp_id[2*L2_ID_BITS +: BUFFER_ID_BITS]),
    .l2_rsp_last(l2_rsp_last[2]),
    .l2_rsp_data(l2_rsp_data[2*L2_DATA_BITS +: L2_DATA_BITS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  vmu_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .req_valid(req_valid[3]),
    .req_store(req_store[3]),
    .req_size(req_size[3]),
    .req_lane(req_lane[3]),
    .req_tag(req_tag[3]),
    .req_addr_hi(req_addr_hi[3]),
    .req_addr_lo(req_addr_lo[3]),
    .req_data(req_data[3]),
    .slot_replay(slot_replay[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_lane(rsp_lane[3]),
    .rsp_tag(rsp_tag[3]),
    .rsp_data(rsp_data[3]),
    .replay_req(replay_req[3]),
    .work_req(work_req[3]),
    .hold_req(hold_req[3]),
    .evt_hit(evt_hit[3]),
    .evt_miss(evt_miss[3]),
    .flush_start(flush_start),
    .flush_busy(flush_busy[3]),
    .l2_req_valid(bank_l2_valid[3]),
    .l2_req_write(l2_req_write[3]),
    .l2_req_id(bank_l2_id[3]),
    .l2_req_addr(bank_l2_addr[3]),
    .l2_req_data(l2_req_data[3*L2_DATA_BITS +: L2_DATA_BITS]),
    .l2_req_credit(l2_req_credit[3]),
    .l2_rsp_valid(l2_rsp_valid[3]),
    .l2_rsp_id(l2_rsp_id[3*L2_ID_BITS +: BUFFER_ID_BITS]),
    .l2_rsp_last(l2_rsp_last[3]),
    .l2_rsp_data(l2_rsp_data[3*L2_DATA_BITS +: L2_DATA_BITS]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // RETURN, CYCLES 6 AND 7
  logic [LANES-1:0][TAG_BITS-1:0] lane_rf_tag;
  logic [LANES-1:0][63:0] lane_rf_data;

  vmu_return u_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .rsp_valid(rsp_valid),
    .rsp_lane(rsp_lane),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .fault_valid(fault_valid),
    .fault_tag(fault_tag),
    .rf_valid(rf_valid),
    .rf_tag(lane_rf_tag),
    .rf_fault(rf_fault),
    .rf_data(lane_rf_data)
  );

  assign rf_tag = lane_rf_tag;
  assign rf_data = lane_rf_data;

  // REGISTERS
  vmu_apb u_apb (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .apb_core_rst_n(apb_core_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .evt_hit(evt_hit),
    .evt_miss(evt_miss),
    .conflict(conflict),
    .flush_busy(flush_busy),
    .tlb_invalidate(tlb_invalidate),
    .flush_start(flush_start)
  );

  // SCAN
  // The chains of the top are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^scan_in[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // CHECKS
  // A bank reads only the low BUFFER_ID_BITS bits of a response id, and the
  // far end may return anything in the bits above them. A response whose read
  // bits name no line buffer is caught here. The checks start after the first
  // reset, because the state is random before it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen) begin
      for (int k = 0; k < BANKS; k++) begin
        if (l2_rsp_valid[k]) begin
          assert (32'(l2_rsp_id[k*L2_ID_BITS +: BUFFER_ID_BITS]) < LINE_BUFFERS);
        end
      end
    end
  end

endmodule
