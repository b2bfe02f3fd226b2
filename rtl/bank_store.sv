// Write buffer of a bank: merged store words waiting for a free macro cycle.
module bank_store
  import vmu_pkg::*;
#(
  localparam int SW = (STORE_ENTRIES > 1) ? $clog2(STORE_ENTRIES) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // LOOKUP AT S4
  input  logic                 lk_valid,
  input  logic [1:0][1:0]      lk_macro,
  input  logic [7:0]           lk_addr,
  input  logic                 lk_drop,
  input  logic [3:0]           macro_busy,

  // DRAINS
  output logic [3:0]           dr_valid,
  output logic [3:0][7:0]      dr_addr,
  output logic [3:0][63:0]     dr_data,

  // FORWARDING AT S5
  output logic [1:0]           fw_valid,
  output logic [1:0][63:0]     fw_data,

  // STORE AT S5
  input  logic                 wr_valid,
  input  logic                 wr_way,
  input  logic [5:0]           wr_set,
  input  logic [2:0]           wr_word,
  input  logic [63:0]          wr_data,
  output logic                 wr_accept,

  output logic                 wb_room,
  output logic                 wb_full
);

  localparam int N = STORE_ENTRIES;

  // ENTRIES
  // An entry is one word, kept as its macro {way, k[0]} and macro address
  // {set, k[2:1]}. Stores to a buffered word merge into its entry, so a word
  // has at most one entry.
  logic [N-1:0] ent_valid;
  logic [1:0]   ent_macro [N];
  logic [7:0]   ent_addr [N];
  logic [63:0]  ent_data [N];

  // LOOKUP
  logic [N-1:0]  match [2];
  logic [SW-1:0] match_index [2];
  logic [63:0]   match_data [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      match_index[p] = '0;
      match_data[p] = '0;
      for (int e = 0; e < N; e++) begin
        match[p][e] = lk_valid && ent_valid[e] && ent_macro[e] == lk_macro[p] && ent_addr[e] == lk_addr;
        if (match[p][e]) begin
          match_index[p] = SW'(e);
          match_data[p] = ent_data[e];
        end
      end
    end
  end

  // DRAIN SELECT
  // One entry per macro that the cycle's access leaves free.
  logic [N-1:0] drain_pick [4];
  logic [N-1:0] drained;

  always_comb begin
    drained = '0;
    for (int m = 0; m < 4; m++) begin
      drain_pick[m] = '0;
      dr_valid[m] = 1'b0;
      dr_addr[m] = '0;
      dr_data[m] = '0;
      for (int e = N - 1; e >= 0; e--) begin
        if (!macro_busy[m] && ent_valid[e] && ent_macro[e] == 2'(m)) begin
          drain_pick[m] = '0;
          drain_pick[m][e] = 1'b1;
          dr_valid[m] = 1'b1;
          dr_addr[m] = ent_addr[e];
          dr_data[m] = ent_data[e];
        end
      end
      drained = drained | drain_pick[m];
    end
  end

  // STORE WRITE
  logic [1:0]         fw_hit;
  logic [SW-1:0]      fw_index [2];
  logic               free_any;
  logic [SW-1:0]      free_index;
  logic [SW-1:0]      target;
  logic               write;
  logic [1:0]         wr_macro;
  logic [7:0]         wr_addr;

  always_comb begin
    free_any = 1'b0;
    free_index = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!ent_valid[e]) begin
        free_any = 1'b1;
        free_index = SW'(e);
      end
    end
  end

  assign wr_macro = {wr_way, wr_word[0]};
  assign wr_addr = {wr_set, wr_word[2:1]};
  assign target = fw_hit[wr_way] ? fw_index[wr_way] : free_index;
  assign wr_accept = fw_hit[wr_way] || free_any;
  assign write = wr_valid && wr_accept;

  // ENTRY UPDATE
  // A store merging into an entry keeps it even when the same cycle drains
  // the older word, so the new word drains later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (write && target == SW'(e)) begin
          ent_valid[e] <= 1'b1;
        end else if (drained[e] || (lk_drop && (match[0][e] || match[1][e]))) begin
          ent_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (write && target == SW'(e)) begin
        ent_macro[e] <= wr_macro;
        ent_addr[e] <= wr_addr;
        ent_data[e] <= wr_data;
      end
    end
  end

  // FORWARDING REGISTERS
  // The store leaving S5 in this cycle is newer than any entry, so it wins
  // over the lookup. A matched entry that drains now is gone by S5.
  logic [1:0] newer;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      newer[p] = lk_valid && write && wr_macro == lk_macro[p] && wr_addr == lk_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_hit <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        fw_hit[p] <= newer[p] || (|(match[p] & ~drained));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (newer[p]) begin
        fw_index[p] <= target;
        fw_data[p] <= wr_data;
      end else begin
        fw_index[p] <= match_index[p];
        fw_data[p] <= match_data[p];
      end
    end
  end

  assign fw_valid = fw_hit;

  // OCCUPANCY
  logic [SW:0] free_count;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < N; e++) begin
      free_count = free_count + {{SW{1'b0}}, !ent_valid[e]};
    end
  end

  // A store replay needs a second free entry when the store ahead of it takes one.
  assign wb_room = (N > 1) ? free_count >= 2 : free_any;
  assign wb_full = !free_any;

endmodule
