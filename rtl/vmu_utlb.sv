// Fully associative micro-TLB with one match port per lane and one refill at a time.
module vmu_utlb
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic invalidate,

  // lookup
  input  logic [LANES-1:0][VPN_BITS-1:0] vpn,
  input  logic [LANES-1:0] need,
  input  logic store,
  output logic [LANES-1:0] hit,
  output logic [LANES-1:0] fault,
  output logic [LANES-1:0][PPN_BITS-1:0] ppn,

  // refill from the TLB
  output logic refill_req,
  output logic [VPN_BITS-1:0] refill_vpn,
  input  logic refill_done,
  input  logic refill_write,
  input  logic [PPN_BITS-1:0] refill_ppn,
  input  logic [1:0] refill_perm,
  input  logic refill_fault
);

  localparam int ENTRIES = UTLB_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][VPN_BITS-1:0] entry_vpn;
  logic [ENTRIES-1:0][PPN_BITS-1:0] entry_ppn;
  logic [ENTRIES-1:0] entry_load_deny;
  logic [ENTRIES-1:0] entry_store_deny;
  logic [INDEX_BITS-1:0] victim;

  // MATCH
  logic [LANES-1:0][ENTRIES-1:0] match;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[l][e] = entry_valid[e] & (entry_vpn[e] == vpn[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hit[l] = |match[l];
      ppn[l] = '0;
      fault[l] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        ppn[l] = ppn[l] | ({PPN_BITS{match[l][e]}} & entry_ppn[e]);
        fault[l] = fault[l] | (match[l][e] & (store ? entry_store_deny[e] : entry_load_deny[e]));
      end
    end
  end

  // REFILL REQUEST
  // The lowest missing lane goes first. Other lanes of the same page hit
  // once its entry is written.
  logic [LANES-1:0] missing;
  logic [VPN_BITS-1:0] missing_vpn;

  assign missing = need & ~hit;

  always_comb begin
    missing_vpn = vpn[LANES-1];
    for (int l = LANES - 2; l >= 0; l--) begin
      if (missing[l]) begin
        missing_vpn = vpn[l];
      end
    end
  end

  logic write_entry;

  assign write_entry = refill_req & refill_done & refill_write & !invalidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_req <= 1'b0;
      entry_valid <= '0;
      victim <= '0;
    end else begin
      if (!refill_req && (missing != '0) && !invalidate) begin
        refill_req <= 1'b1;
      end else if (refill_done) begin
        refill_req <= 1'b0;
      end
      if (invalidate) begin
        entry_valid <= '0;
      end else if (write_entry) begin
        entry_valid[victim] <= 1'b1;
      end
      if (write_entry) begin
        victim <= victim + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!refill_req) begin
      refill_vpn <= missing_vpn;
    end
    if (write_entry) begin
      entry_vpn[victim] <= refill_vpn;
      entry_ppn[victim] <= refill_ppn;
      entry_load_deny[victim] <= refill_fault | !refill_perm[0];
      entry_store_deny[victim] <= refill_fault | !refill_perm[1];
    end
  end

endmodule
