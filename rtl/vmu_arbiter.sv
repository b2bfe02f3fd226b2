// Issue-stage control: bank grants, beat completion, replay grants of slot tokens.
module vmu_arbiter
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // beat at the issue stage
  input  logic beat_valid,
  input  logic beat_token,
  input  logic [LANES-1:0] beat_active,
  input  logic [LANES-1:0] beat_misalign,
  input  logic [LANES-1:0][1:0] beat_bank,
  input  logic beat_store,
  input  logic [1:0] beat_size,

  // micro-TLB
  output logic [LANES-1:0] tlb_need,      // lanes that need a translation this cycle
  input  logic [LANES-1:0] tlb_hit,
  input  logic [LANES-1:0] tlb_fault,

  input  logic [BANKS-1:0] replay_req,

  output logic stall,                     // waiting for a refill, drain holds excluded
  output logic take,                      // the beat register loads the next entry
  output logic [LANES-1:0] issue_valid,   // granted and sent to its bank
  output logic [LANES-1:0] issue_fault,   // granted and returned as a fault
  output logic [BANKS-1:0][LANES-1:0] issue_select,
  output logic [BANKS-1:0] issue_replay,
  output logic [1:0] conflict             // elements that lost in a beat's first issue cycle
);

  // PENDING LANES
  logic [LANES-1:0] granted;              // lanes of this beat already issued
  logic [LANES-1:0] pending;
  logic element_beat;

  assign element_beat = beat_valid & !beat_token;
  assign pending = beat_active & ~granted;
  assign tlb_need = element_beat ? (pending & ~beat_misalign) : '0;
  assign stall = |(tlb_need & ~tlb_hit);

  // GRANTS
  // Each bank takes its lowest pending lane.
  logic [LANES-1:0] winner;
  logic [LANES-1:0] fault;
  logic issue;
  logic done;
  logic drain_hold;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      winner[i] = pending[i];
      for (int j = 0; j < i; j++) begin
        if (pending[j] && (beat_bank[j] == beat_bank[i])) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  assign fault = beat_misalign | tlb_fault;
  assign issue = element_beat & !stall & !drain_hold;
  assign done = (pending & ~winner) == '0;
  assign take = !beat_valid | beat_token | (issue & done);
  assign issue_valid = issue ? (winner & ~fault) : '0;
  assign issue_fault = issue ? (winner & fault) : '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        issue_select[b][i] = issue & winner[i] & (beat_bank[i] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else if (take) begin
      granted <= '0;
    end else if (issue) begin
      granted <= granted | winner;
    end
  end

  // WRITE-BUFFER ESTIMATE
  // A bank drains at most one word per free cycle in this count, and never
  // in a cycle in which it reads a macro, so the count is an upper bound of
  // its write buffer as long as the bank has no miss work of its own. A
  // word is drainable from the second issue cycle after its grant.
  logic [BANKS-1:0][3:0] wb_old;          // words that a free cycle can drain
  logic [BANKS-1:0] wb_new;               // a store granted in the last cycle
  logic [BANKS-1:0] bank_sent;
  logic [BANKS-1:0] bank_store;
  logic [BANKS-1:0] bank_read;
  logic wide_store;

  assign wide_store = beat_store & (beat_size == SIZE_DOUBLE);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_sent[b] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        bank_sent[b] = bank_sent[b] | (issue_valid[i] & (beat_bank[i] == 2'(b)));
      end
      bank_read[b] = bank_sent[b] & !wide_store;
      bank_store[b] = bank_sent[b] & beat_store;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_old <= '0;
      wb_new <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wb_old[b] <= wb_old[b] - 4'((wb_old[b] != 4'd0) & !bank_read[b]) + 4'(wb_new[b]);
        wb_new[b] <= bank_store[b];
      end
    end
  end

  // DRAIN HOLD
  // A narrow store reads its word, so the stores of one beat in one bank
  // drain nothing until the beat has issued. Before the first grant, such a
  // beat waits while a bank could not take all of its words. The wait uses
  // the free cycles that the beat owes anyway, up to its n, so the owed count
  // still runs and later beats keep their timing. A beat with a faulting
  // element never waits, because its faults must return in cycle 8 + r.
  logic [BANKS-1:0][2:0] bank_count;
  logic [BANKS-1:0] bank_over;
  logic [2:0] held;
  logic narrow_first;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_count[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        bank_count[b] = bank_count[b] + 3'(pending[i] & (beat_bank[i] == 2'(b)));
      end
      bank_over[b] = (bank_count[b] > held) &&
                     ({1'b0, wb_old[b]} + 5'(wb_new[b]) + 5'(bank_count[b]) > 5'(STORE_ENTRIES));
    end
  end

  assign narrow_first = element_beat & beat_store & !wide_store & (granted == '0);
  assign drain_hold = narrow_first & !stall & !(|(pending & fault)) & (|bank_over);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (take) begin
      held <= '0;
    end else if (drain_hold) begin
      held <= held + 3'd1;
    end
  end

  // CONFLICTS
  // The first issue cycle is the first one without a stall, when no lane
  // has been granted yet. Faulting elements are not counted.
  // lane 0 never loses
  logic [LANES-1:1] lost;
  logic [1:0] lost_count;

  assign lost = pending[LANES-1:1] & ~winner[LANES-1:1] & ~fault[LANES-1:1];
  assign lost_count = {1'b0, lost[1]} + {1'b0, lost[2]} + {1'b0, lost[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict <= '0;
    end else if (issue && (granted == '0)) begin
      conflict <= lost_count;
    end else begin
      conflict <= '0;
    end
  end

  // REPLAY GRANTS
  // A token grants one bank, in rotation after the last one granted.
  logic [1:0] last_replay;
  logic [BANKS-1:0] pick;
  logic [1:0] pick_bank;
  logic pick_any;

  always_comb begin
    pick = '0;
    pick_bank = last_replay;
    pick_any = 1'b0;
    for (int k = 1; k <= BANKS; k++) begin
      if (!pick_any && replay_req[2'(last_replay + 2'(k))]) begin
        pick_bank = 2'(last_replay + 2'(k));
        pick_any = 1'b1;
      end
    end
    pick[pick_bank] = pick_any;
  end

  assign issue_replay = (beat_valid & beat_token) ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_replay <= '0;
    end else if (beat_valid && beat_token && pick_any) begin
      last_replay <= pick_bank;
    end
  end

endmodule
