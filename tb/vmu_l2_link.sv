module vmu_l2_link
  import vmu_ref_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  input  logic req_write,
  input  logic [vmu_pkg::L2_ID_BITS-1:0] req_id,
  input  logic [33:0] req_addr,
  input  logic [255:0] req_data,
  output logic req_credit,
  output logic rsp_valid,
  output logic [vmu_pkg::L2_ID_BITS-1:0] rsp_id,
  output logic rsp_last,
  output logic [255:0] rsp_data
);

  localparam int CREDITS = vmu_pkg::L2_CREDITS;
  localparam int READS = vmu_pkg::LINE_BUFFERS;
  localparam int ID_BITS = vmu_pkg::L2_ID_BITS;
  localparam int READ_ID_BITS = vmu_pkg::BUFFER_ID_BITS;   // id bits that a bank reads
  localparam int IDS = 1 << ID_BITS;

  longint now;
  int credits;                  // credits the bank holds
  longint credit_due [$];
  bit half;
  logic [ID_BITS-1:0] half_id;
  logic [33:0] half_addr;
  logic [255:0] half_data;
  bit busy [IDS];
  line_t read_line [IDS];
  logic [33:0] read_addr [IDS];
  longint read_due [IDS];
  bit read_second [IDS];
  int reads;

  // READY RESPONSES
  function automatic int pick_response();
    int ready [$];
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && read_due[id] <= now && longint'(read_addr[id]) != l2_held_line[BANK]) begin
        ready.push_back(id);
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    return ready[draw(0, ready.size() - 1)];
  endfunction

  function automatic void clear();
    credits = CREDITS;
    credit_due.delete();
    half = 0;
    for (int id = 0; id < IDS; id++) begin
      busy[id] = 0;
      read_second[id] = 0;
    end
    reads = 0;
  endfunction

  longint unsigned rng_state;
  longint unsigned id_state;    // own stream, so that the id bits do not move the other draws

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
    rng_state = stream_seed(BANK);
    id_state = stream_seed(vmu_pkg::BANKS + 1 + BANK);
    now = 0;
    clear();
    req_credit = 0;
    rsp_valid = 0;
    rsp_id = '0;
    rsp_last = 0;
    rsp_data = '0;
  end

  always @(posedge clk) begin
    now++;
    if (!rst_n) begin
      clear();
      l2_pending[BANK] = 0;
      l2_open_reads[BANK] = 0;
      req_credit <= 0;
      rsp_valid <= 0;
      rsp_id <= '0;
      rsp_last <= 0;
      rsp_data <= '0;
    end else begin
      int id;
      logic [ID_BITS-1:0] beat_id;

      // REQUESTS
      if ($isunknown(req_valid)) begin
        fail($sformatf("bank %0d: l2_req_valid is unknown", BANK));
      end else if (req_valid) begin
        l2_last_active[BANK] = cycle;
        if ($isunknown({req_write, req_id, req_addr})) begin
          fail($sformatf("bank %0d: l2 request fields are unknown", BANK));
        end else if (int'(req_id) >= READS) begin
          fail($sformatf("bank %0d sent request id %0d, which names none of its %0d line buffers", BANK, req_id, READS));
        end
        if (credits == 0) begin
          fail($sformatf("bank %0d sent a request beat without a credit", BANK));
        end else begin
          credits--;
        end
        if (credit_due.size() != 0 && credit_due[$] > now) begin
          credit_due.push_back(credit_due[$] + draw(0, 1));
        end else begin
          credit_due.push_back(now + draw(1, l2_credit_max[BANK]));
        end
        if (req_addr[1:0] != 2'(BANK)) begin
          fail($sformatf("bank %0d requested line %h of another bank", BANK, req_addr));
        end
        if (half) begin
          if (!req_write || req_id != half_id || req_addr != half_addr) begin
            fail($sformatf("bank %0d: a beat came between the two beats of the write of line %h", BANK, half_addr));
          end else begin
            l2_written(longint'(req_addr), {req_data, half_data}, BANK);
            l2_writes[longint'(req_addr)]++;
            // Each write-back needs a store that hit since the line's last fill.
            if (l2_writes[longint'(req_addr)] > (store_count.exists(longint'(req_addr)) ? store_count[longint'(req_addr)] : 0)) begin
              fail($sformatf("bank %0d wrote back line %h, which no store dirtied since its fill", BANK, req_addr));
            end
          end
          half = 0;
        end else if (req_write) begin
          half = 1;
          half_id = req_id;
          half_addr = req_addr;
          half_data = req_data;
        end else begin
          if (req_data != '0) begin
            fail($sformatf("bank %0d: read request of line %h carries nonzero data", BANK, req_addr));
          end
          if (!page_line_used(longint'(req_addr))) begin
            fail($sformatf("bank %0d read line %h, which no element addressed", BANK, req_addr));
          end
          if (busy[req_id]) begin
            fail($sformatf("bank %0d reused read id %0d while it was outstanding", BANK, req_id));
          end else if (reads >= READS) begin
            fail($sformatf("bank %0d has more than %0d reads outstanding", BANK, READS));
          end else begin
            busy[req_id] = 1;
            read_second[req_id] = 0;
            read_line[req_id] = l2_line(longint'(req_addr));
            read_addr[req_id] = req_addr;
            read_due[req_id] = now + draw(l2_delay_min[BANK], l2_delay_max[BANK]);
            reads++;
            l2_reads++;
          end
        end
      end

      // CREDITS
      req_credit <= 0;
      if (credit_due.size() != 0 && credit_due[0] <= now && !l2_credit_hold[BANK]) begin
        void'(credit_due.pop_front());
        credits++;
        req_credit <= 1;
      end

      // RESPONSES
      rsp_valid <= 0;
      rsp_last <= 0;
      rsp_data <= '0;
      id = l2_hold[BANK] ? -1 : pick_response();
      if (id >= 0) begin
        l2_last_active[BANK] = cycle;
        rsp_valid <= 1;

        // The bits above those that a bank reads are drawn anew for every beat.
        id_state = next_random(id_state);
        beat_id = ID_BITS'(id_state >> 16);
        beat_id[READ_ID_BITS-1:0] = READ_ID_BITS'(id);
        rsp_id <= beat_id;
        if (!read_second[id]) begin
          rsp_data <= read_line[id][255:0];
          read_second[id] = 1;
          read_due[id] = now + (draw_chance(70) ? 1 : draw(1, 4));
        end else begin
          rsp_data <= read_line[id][511:256];
          rsp_last <= 1;
          busy[id] = 0;
          reads--;
        end
      end
      l2_pending[BANK] = reads + int'(half) + credit_due.size();
      l2_open_reads[BANK] = reads;
    end
  end

endmodule
