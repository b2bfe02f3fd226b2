module vmu_ptw_model
  import vmu_ref_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [26:0] req_vpn,
  output logic rsp_valid,
  output logic [27:0] rsp_ppn,
  output logic [1:0] rsp_perm,
  output logic rsp_fault
);

  longint now;
  bit busy;                     // a walk is outstanding, its response cycle included
  bit answering;
  pte_t entry;
  longint due;
  bit waiting;                  // valid was high without ready in the last cycle
  logic [26:0] waiting_vpn;

  longint unsigned rng_state;

  function automatic int draw(int lo, int hi);
    rng_state = next_random(rng_state);
    return lo + int'((rng_state >> 16) % longint'(hi - lo + 1));
  endfunction

  function automatic bit draw_chance(int percent);
    bit yes = draw(0, 99) < percent;
    count_chance(percent, yes);
    return yes;
  endfunction

  initial begin
    rng_state = stream_seed(4);
    now = 0;
    busy = 0;
    answering = 0;
    waiting = 0;
    req_ready = 0;
    rsp_valid = 0;
    rsp_ppn = '0;
    rsp_perm = '0;
    rsp_fault = 0;
  end

  always @(posedge clk) begin
    now++;
    if (!rst_n) begin
      busy = 0;
      answering = 0;
      waiting = 0;
      ptw_busy = 0;
      req_ready <= 0;
      rsp_valid <= 0;
      rsp_ppn <= '0;
      rsp_perm <= '0;
      rsp_fault <= 0;
    end else begin

      // REQUEST CHECKS
      if ($isunknown(req_valid)) begin
        fail("ptw_req_valid is unknown");
      end else if (req_valid) begin
        ptw_last_active = cycle;
        if ($isunknown(req_vpn)) begin
          fail("ptw_req_vpn is unknown while ptw_req_valid is high");
        end
        if (busy) begin
          fail($sformatf("a walk of vpn %h was requested while another is outstanding", req_vpn));
        end
        if (waiting && req_vpn != waiting_vpn) begin
          fail($sformatf("ptw_req_vpn changed from %h to %h before ptw_req_ready", waiting_vpn, req_vpn));
        end
      end else if (waiting) begin
        fail($sformatf("ptw_req_valid fell before the walk of vpn %h was accepted", waiting_vpn));
      end

      // ACCEPTANCE
      waiting = 0;
      if (req_valid === 1'b1 && !busy) begin
        if (req_ready) begin
          if (!page_ever.exists(longint'(req_vpn))) begin
            fail($sformatf("walk of vpn %h, which no element addressed", req_vpn));
          end
          busy = 1;
          entry = page_entry(req_vpn, pt_version);
          due = now + draw(ptw_delay_min, ptw_delay_max);
          walk_count[longint'(req_vpn)]++;
          walk_log.push_back(longint'(req_vpn));
          walks++;
        end else begin
          waiting = 1;
          waiting_vpn = req_vpn;
        end
      end

      // RESPONSE
      rsp_valid <= 0;
      if (answering) begin
        busy = 0;
        answering = 0;
      end
      if (busy && !answering && due <= now && !ptw_hold) begin
        answering = 1;
        rsp_valid <= 1;
        rsp_ppn <= entry.ppn;
        rsp_perm <= entry.perm;
        rsp_fault <= entry.fault;
        ptw_last_active = cycle;
      end
      req_ready <= !busy && draw_chance(ptw_ready_percent);
      ptw_busy = busy;
    end
  end

endmodule
