// Bank access pipeline: input register, macro access, compare, forwarding and alignment.
module bank_pipe
  import vmu_pkg::*;
#(
  localparam int QW = $clog2(MISS_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ELEMENT INPUT
  input  logic                 req_valid,
  input  logic                 req_store,
  input  logic [1:0]           req_size,
  input  logic [1:0]           req_lane,
  input  logic [4:0]           req_tag,
  input  logic [31:0]          req_addr_hi,
  input  logic [5:0]           req_addr_lo,
  input  logic [63:0]          req_data,
  input  logic                 slot_replay,

  // RETURN AND EVENTS
  output logic                 rsp_valid,
  output logic [1:0]           rsp_lane,
  output logic [4:0]           rsp_tag,
  output logic [63:0]          rsp_data,
  output logic                 evt_hit,
  output logic                 evt_miss,
  output logic                 work_req,

  // STAGED REPLAY
  input  logic                 rp_valid,
  input  logic                 rp_store,
  input  logic [1:0]           rp_size,
  input  logic [1:0]           rp_lane,
  input  logic [4:0]           rp_tag,
  input  logic [31:0]          rp_hi,
  input  logic [5:0]           rp_lo,
  input  logic [63:0]          rp_data,      // in byte position
  input  logic [QW-1:0]        rp_index,
  output logic                 rp_issue,

  // PENDING CHECK AND OUTCOME
  output logic                 s4_new,
  output logic [31:0]          s4_hi,
  input  logic                 s5_pending,
  output logic [31:0]          s5_hi,
  output logic                 s5_enqueue,
  output logic                 s5_hit,
  output logic                 s5_done,
  output logic                 s5_fail,
  output logic [QW-1:0]        s5_index,
  output logic                 s5_store,
  output logic                 s5_store_valid,
  output logic [1:0]           s5_size,
  output logic [1:0]           s5_lane,
  output logic [4:0]           s5_tag,
  output logic [5:0]           s5_lo,
  output logic [63:0]          s5_data,

  // WRITE BUFFER
  output logic                 lk_valid,
  output logic [1:0][1:0]      lk_macro,
  output logic [7:0]           lk_addr,
  output logic                 lk_drop,
  output logic [3:0]           macro_busy,
  input  logic [3:0]           dr_valid,
  input  logic [3:0][7:0]      dr_addr,
  input  logic [3:0][63:0]     dr_data,
  input  logic [1:0]           fw_valid,
  input  logic [1:0][63:0]     fw_data,
  output logic                 wr_valid,
  output logic                 wr_way,
  output logic [5:0]           wr_set,
  output logic [2:0]           wr_word,
  output logic [63:0]          wr_data,
  input  logic                 wr_accept,
  input  logic                 wb_room,
  input  logic                 wb_full,

  // LINE STATE
  input  logic [1:0]           set_valid,    // valid bits of the set at S5
  output logic                 dirty_valid,
  output logic [5:0]           dirty_set,
  output logic                 dirty_way,

  // FILL WRITES
  input  logic                 fl_valid,
  input  logic [5:0]           fl_set,
  input  logic                 fl_way,
  input  logic [1:0]           fl_pair,
  input  logic [25:0]          fl_tag,
  input  logic [127:0]         fl_data,
  output logic                 fl_go,

  // VICTIM READS
  input  logic                 vr_valid,
  input  logic [5:0]           vr_set,
  input  logic                 vr_way,
  input  logic [1:0]           vr_pair,
  output logic                 vr_go,
  output logic                 vd_valid,
  output logic [127:0]         vd_data,
  output logic [25:0]          vd_tag,

  // MACROS
  output logic [3:0]           dm_ce,
  output logic [3:0]           dm_we,
  output logic [3:0][7:0]      dm_addr,
  output logic [3:0][63:0]     dm_wdata,
  input  logic [3:0][63:0]     dm_rdata,
  output logic [1:0]           tm_ce,
  output logic [1:0]           tm_we,
  output logic [1:0][5:0]      tm_addr,
  output logic [1:0][27:0]     tm_wdata,
  input  logic [1:0][27:0]     tm_rdata
);

  // INPUT REGISTER
  logic        in_valid;
  logic        in_slot;
  logic        in_store;
  logic [1:0]  in_size;
  logic [1:0]  in_lane;
  logic [4:0]  in_tag;
  logic [31:0] in_hi;
  logic [5:0]  in_lo;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_slot <= 1'b0;
    end else begin
      in_valid <= req_valid;
      in_slot <= slot_replay;
    end
  end

  always_ff @(posedge clk) begin
    in_store <= req_store;
    in_size <= req_size;
    in_lane <= req_lane;
    in_tag <= req_tag;
    in_hi <= req_addr_hi;
    in_lo <= req_addr_lo;
    in_data <= req_data;
  end

  assign s4_new = in_valid;
  assign s4_hi = in_hi;

  // SLOT USE
  // A cycle without an element goes to a granted load replay first, then to
  // fill writes, victim reads and store replays in that order.
  logic free_slot;
  logic go_load;
  logic go_fill;
  logic go_vread;
  logic go_store;

  assign free_slot = !in_valid;
  assign go_load = free_slot && in_slot && rp_valid && !rp_store;
  assign go_fill = free_slot && !go_load && fl_valid;
  assign go_vread = free_slot && !go_load && !fl_valid && vr_valid;
  assign go_store = free_slot && !go_load && !fl_valid && !vr_valid && rp_valid && rp_store && wb_room;
  assign rp_issue = go_load || go_store;
  assign fl_go = go_fill;
  assign vr_go = go_vread;

  // ELEMENT AT S4
  logic        el_valid;
  logic        el_store;
  logic [1:0]  el_size;
  logic [1:0]  el_lane;
  logic [4:0]  el_tag;
  logic [31:0] el_hi;
  logic [5:0]  el_lo;
  logic [63:0] el_data;
  logic [5:0]  el_set;
  logic [2:0]  el_word;
  logic        el_reads;
  logic [7:0]  el_mask;
  logic [7:0]  size_mask;

  assign el_valid = in_valid || rp_issue;
  assign el_store = in_valid ? in_store : rp_store;
  assign el_size = in_valid ? in_size : rp_size;
  assign el_lane = in_valid ? in_lane : rp_lane;
  assign el_tag = in_valid ? in_tag : rp_tag;
  assign el_hi = in_valid ? in_hi : rp_hi;
  assign el_lo = in_valid ? in_lo : rp_lo;
  assign el_data = in_valid ? (in_data << {in_lo[2:0], 3'b000}) : rp_data;
  assign el_set = el_hi[5:0];
  assign el_word = el_lo[5:3];

  // A 64-bit store overwrites the whole word and reads only the tags.
  assign el_reads = el_valid && !(el_store && el_size == SIZE_DOUBLE);

  always_comb begin
    case (el_size)
      SIZE_BYTE: size_mask = 8'h01;
      SIZE_HALF: size_mask = 8'h03;
      SIZE_WORD: size_mask = 8'h0f;
      default:   size_mask = 8'hff;
    endcase
  end

  assign el_mask = size_mask << el_lo[2:0];

  // DATA MACROS
  // Macro m holds way m[1], words with k[0] = m[0]. The busy vector is built
  // apart from the drain mux because the write buffer reads it to pick its
  // drains.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_busy[m] = (el_reads && el_word[0] == m[0]) ||
                      (go_fill && fl_way == m[1]) ||
                      (go_vread && vr_way == m[1]);
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      dm_ce[m] = macro_busy[m] || dr_valid[m];
      dm_we[m] = (go_fill && fl_way == m[1]) || (!macro_busy[m] && dr_valid[m]);
      if (go_fill && fl_way == m[1]) begin
        dm_addr[m] = {fl_set, fl_pair};
        dm_wdata[m] = fl_data[64*m[0] +: 64];
      end else if (go_vread && vr_way == m[1]) begin
        dm_addr[m] = {vr_set, vr_pair};
        dm_wdata[m] = dr_data[m];
      end else if (el_reads && el_word[0] == m[0]) begin
        dm_addr[m] = {el_set, el_word[2:1]};
        dm_wdata[m] = dr_data[m];
      end else begin
        dm_addr[m] = dr_addr[m];
        dm_wdata[m] = dr_data[m];
      end
    end
  end

  // TAG MACROS
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tm_ce[w] = el_valid;
      tm_we[w] = 1'b0;
      tm_addr[w] = el_set;
      tm_wdata[w] = {2'b00, fl_tag};
      if (go_fill && fl_way == w[0] && fl_pair == 2'd0) begin
        tm_ce[w] = 1'b1;
        tm_we[w] = 1'b1;
        tm_addr[w] = fl_set;
      end
      if (go_vread && vr_way == w[0] && vr_pair == 2'd0) begin
        tm_ce[w] = 1'b1;
        tm_addr[w] = vr_set;
      end
    end
  end

  // WRITE BUFFER LOOKUP
  // Port p is way p of the element's word, or word 2j+p of a victim read.
  assign lk_valid = el_valid || go_vread;
  assign lk_drop = go_vread;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (go_vread) begin
        lk_macro[p] = {vr_way, p[0]};
      end else begin
        lk_macro[p] = {p[0], el_word[0]};
      end
    end
    if (go_vread) begin
      lk_addr = {vr_set, vr_pair};
    end else begin
      lk_addr = {el_set, el_word[2:1]};
    end
  end

  // S5 REGISTERS
  logic             s5_valid;
  logic             s5_replay;
  logic             s5_vread;
  logic [7:0]       s5_mask;
  logic [1:0][1:0]  s5_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_vread <= 1'b0;
    end else begin
      s5_valid <= el_valid;
      s5_vread <= go_vread;
    end
  end

  always_ff @(posedge clk) begin
    s5_replay <= !in_valid;
    s5_index <= rp_index;
    s5_store <= el_store;
    s5_size <= el_size;
    s5_lane <= el_lane;
    s5_tag <= el_tag;
    s5_hi <= el_hi;
    s5_lo <= el_lo;
    s5_data <= el_data;
    s5_mask <= el_mask;
    s5_port <= lk_macro;
  end

  // COMPARE
  logic [1:0] tag_hit;
  logic       hit;
  logic       way;

  assign tag_hit[0] = set_valid[0] && tm_rdata[0][25:0] == s5_hi[31:6];
  assign tag_hit[1] = set_valid[1] && tm_rdata[1][25:0] == s5_hi[31:6];

  assign hit = |tag_hit;
  assign way = tag_hit[1];
  assign s5_hit = hit;

  // FORWARDING AND ALIGNMENT
  logic [1:0][63:0] port_data;
  logic [1:0][63:0] port_aligned;
  logic [63:0]      byte_mask;
  logic [63:0]      load_mask;
  logic [63:0]      load_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_data[p] = fw_valid[p] ? fw_data[p] : dm_rdata[s5_port[p]];
      port_aligned[p] = port_data[p] >> {s5_lo[2:0], 3'b000};
    end
    for (int b = 0; b < 8; b++) begin
      byte_mask[8*b +: 8] = {8{s5_mask[b]}};
    end
    case (s5_size)
      SIZE_BYTE: load_mask = 64'h0000_0000_0000_00ff;
      SIZE_HALF: load_mask = 64'h0000_0000_0000_ffff;
      SIZE_WORD: load_mask = 64'h0000_0000_ffff_ffff;
      default:   load_mask = 64'hffff_ffff_ffff_ffff;
    endcase
  end

  assign load_data = (way ? port_aligned[1] : port_aligned[0]) & load_mask;

  // OUTCOME
  // A new element behind a queued element of its line waits even if its tag
  // hits. A replay is the head of its line and skips that check.
  logic s5_new;
  logic ready;
  logic complete;
  logic load_done;

  assign s5_new = s5_valid && !s5_replay;
  assign ready = hit && !(s5_new && s5_pending);
  assign wr_valid = s5_valid && s5_store && ready;
  assign wr_way = way;
  assign wr_set = s5_hi[5:0];
  assign wr_word = s5_lo[5:3];
  assign wr_data = (s5_data & byte_mask) | (port_data[way] & ~byte_mask);
  assign load_done = s5_valid && !s5_store && ready;
  assign complete = load_done || (wr_valid && wr_accept);
  assign s5_enqueue = s5_new && !complete;
  assign s5_done = s5_valid && s5_replay && complete;
  assign s5_fail = s5_valid && s5_replay && !complete;

  assign s5_store_valid = s5_valid && s5_store;
  assign dirty_valid = wr_valid && wr_accept;
  assign dirty_set = s5_hi[5:0];
  assign dirty_way = way;

  // VICTIM DATA
  assign vd_valid = s5_vread;
  assign vd_data = {port_data[1], port_data[0]};
  assign vd_tag = s5_port[0][1] ? tm_rdata[1][25:0] : tm_rdata[0][25:0];

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_lane <= 2'd0;
      rsp_tag <= 5'd0;
      rsp_data <= 64'd0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
    end else begin
      rsp_valid <= load_done;
      if (load_done) begin
        rsp_lane <= s5_lane;
        rsp_tag <= s5_tag;
        rsp_data <= load_data;
      end
      evt_hit <= s5_new && hit && !s5_pending;
      evt_miss <= s5_new && !(hit && !s5_pending);
    end
  end

  // WORK REQUEST
  // Ask for a slot once macro work has been held off by elements for two
  // cycles, or at once when the write buffer is full.
  logic       work_waiting;
  logic [1:0] work_wait;
  logic [1:0] work_wait_next;

  assign work_waiting = fl_valid || vr_valid || (rp_valid && rp_store);

  always_comb begin
    work_wait_next = 2'd0;
    if (work_waiting && in_valid) begin
      work_wait_next = (work_wait == 2'd3) ? 2'd3 : work_wait + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_wait <= 2'd0;
      work_req <= 1'b0;
    end else begin
      work_wait <= work_wait_next;
      work_req <= work_wait_next >= 2'd2 || wb_full;
    end
  end

  // CHECKS
  // The checks start after the first reset, because the state is random
  // before it. The flop drives only assertions, so synthesis drops it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(in_valid && in_slot));
    end
  end

endmodule
