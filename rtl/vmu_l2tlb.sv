// Two-way 256-entry TLB behind the micro-TLB, with the page-walker port.
module vmu_l2tlb
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic invalidate,

  // micro-TLB refill
  input  logic refill_req,
  input  logic [VPN_BITS-1:0] refill_vpn,
  output logic refill_done,
  output logic refill_write,
  output logic [PPN_BITS-1:0] refill_ppn,
  output logic [1:0] refill_perm,
  output logic refill_fault,

  // page walker
  output logic ptw_req_valid,
  input  logic ptw_req_ready,
  output logic [VPN_BITS-1:0] ptw_req_vpn,
  input  logic ptw_rsp_valid,
  input  logic [PPN_BITS-1:0] ptw_rsp_ppn,
  input  logic [1:0] ptw_rsp_perm,
  input  logic ptw_rsp_fault
);

  localparam int SETS = 128;
  localparam int SET_BITS = 7;
  localparam int TAG_WIDTH = VPN_BITS - SET_BITS;

  typedef enum logic [2:0] {
    IDLE,
    COMPARE,
    WALK,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic drop;                       // an invalidate came during this refill
  logic fill;                       // the result is written into the TLB
  logic [1:0] set_valid;            // valid bits of the set at lookup
  logic set_victim;
  logic ptw_valid_q;

  logic [SET_BITS-1:0] set;
  logic [TAG_WIDTH-1:0] tag;

  assign set = refill_vpn[SET_BITS-1:0];
  assign tag = refill_vpn[VPN_BITS-1:SET_BITS];

  // VALID AND VICTIM BITS
  logic [1:0][SETS-1:0] valid;
  logic [SETS-1:0] victim;

  // WAYS
  // Word layout: tag [50:31], ppn [30:3], perm [2:1], fault [0].
  logic start;
  logic write;
  logic fill_way;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [63:0] ram_wdata;
  logic [1:0][63:0] ram_rdata;

  assign start = (state == IDLE) & refill_req;
  assign write = (state == DONE) & fill & !drop & !invalidate;
  assign fill_way = !set_valid[0] ? 1'b0 : (!set_valid[1] ? 1'b1 : set_victim);
  assign ram_wdata = {13'd0, tag, refill_ppn, refill_perm, refill_fault};

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign ram_ce[w] = start | (write & (fill_way == 1'(w)));
    assign ram_we[w] = write & (fill_way == 1'(w));

    vmu_sram_128x64 u_ram (
      .clk(clk),
      .ce(ram_ce[w]),
      .we(ram_we[w]),
      .addr(set),
      .wdata(ram_wdata),
      .rdata(ram_rdata[w])
    );
  end

  // COMPARE
  logic [1:0] way_hit;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = set_valid[w] & (ram_rdata[w][50:31] == tag);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drop <= 1'b0;
      fill <= 1'b0;
      ptw_valid_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (refill_req) begin
            state <= COMPARE;
            drop <= invalidate;
            fill <= 1'b0;
          end
        end
        COMPARE: begin
          if (drop || invalidate || (way_hit != '0)) begin
            state <= DONE;
          end else begin
            state <= WALK;
            ptw_valid_q <= 1'b1;
          end
        end
        WALK: begin
          if (ptw_req_ready) begin
            state <= WAIT;
            ptw_valid_q <= 1'b0;
          end
        end
        WAIT: begin
          if (ptw_rsp_valid) begin
            state <= DONE;
            fill <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if ((state != IDLE) && invalidate) begin
        drop <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      victim <= '0;
    end else if (invalidate) begin
      valid <= '0;
    end else if (write) begin
      valid[fill_way][set] <= 1'b1;
      victim[set] <= !fill_way;
    end
  end

  // LOOKUP AND RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_victim <= 1'b0;
      refill_ppn <= '0;
      refill_perm <= '0;
      refill_fault <= 1'b0;
      ptw_req_vpn <= '0;
    end else begin
      if (start) begin
        set_valid[0] <= valid[0][set];
        set_valid[1] <= valid[1][set];
        set_victim <= victim[set];
      end
      if ((state == COMPARE) && way_hit[1]) begin
        refill_ppn <= ram_rdata[1][30:3];
        refill_perm <= ram_rdata[1][2:1];
        refill_fault <= ram_rdata[1][0];
      end else if ((state == COMPARE) && way_hit[0]) begin
        refill_ppn <= ram_rdata[0][30:3];
        refill_perm <= ram_rdata[0][2:1];
        refill_fault <= ram_rdata[0][0];
      end else if ((state == WAIT) && ptw_rsp_valid) begin
        refill_ppn <= ptw_rsp_ppn;
        refill_perm <= ptw_rsp_perm;
        refill_fault <= ptw_rsp_fault;
      end
      if ((state == COMPARE) && !drop && !invalidate && (way_hit == '0)) begin
        ptw_req_vpn <= refill_vpn;
      end
    end
  end

  assign refill_done = state == DONE;
  assign refill_write = !drop & !invalidate;
  assign ptw_req_valid = ptw_valid_q & rst_n;

endmodule
