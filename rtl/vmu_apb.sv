// APB registers, event counters and the handshakes between pclk and clk.
module vmu_apb
  import vmu_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,          // presetn on pclk
  input  logic clk,
  input  logic core_rst_n,         // rst_n on clk
  input  logic apb_core_rst_n,     // presetn on clk

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // core events
  input  logic [BANKS-1:0] evt_hit,
  input  logic [BANKS-1:0] evt_miss,
  input  logic [1:0] conflict,
  input  logic [BANKS-1:0] flush_busy,

  // core actions
  output logic tlb_invalidate,
  output logic flush_start
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_HIT = 12'h010;
  localparam logic [11:0] ADDR_MISS = 12'h014;
  localparam logic [11:0] ADDR_CONFLICT = 12'h018;

  // CROSSINGS
  logic count_enable;              // CTRL.COUNT_EN
  logic invalidate_toggle;
  logic flush_toggle;
  logic read_toggle;
  logic ack_toggle;
  logic done_toggle;
  logic count_enable_core;
  logic invalidate_core;
  logic flush_core;
  logic read_core;
  logic ack_apb;
  logic done_apb;

  vmu_sync #(
    .WIDTH(4)
  ) u_to_core (
    .clk(clk),
    .d({count_enable, invalidate_toggle, flush_toggle, read_toggle}),
    .q({count_enable_core, invalidate_core, flush_core, read_core})
  );

  vmu_sync #(
    .WIDTH(2)
  ) u_to_apb (
    .clk(pclk),
    .d({ack_toggle, done_toggle}),
    .q({ack_apb, done_apb})
  );

  // APB DECODE
  logic access;
  logic at_ctrl;
  logic at_status;
  logic at_counter;
  logic [1:0] counter_index;
  logic flush_pending;

  assign access = apb_psel & apb_penable;
  assign at_ctrl = apb_paddr == ADDR_CTRL;
  assign at_status = apb_paddr == ADDR_STATUS;
  assign at_counter = (apb_paddr == ADDR_HIT) | (apb_paddr == ADDR_MISS) | (apb_paddr == ADDR_CONFLICT);
  assign counter_index = apb_paddr[3:2];
  assign flush_pending = flush_toggle ^ done_apb;

  logic unused_wdata;

  assign unused_wdata = ^apb_pwdata[31:3];

  // APB SIDE
  // apb_pready is a register, set in the setup phase for a no-wait access
  // and when the acknowledge returns for a counter read. A transfer whose setup
  // phase came while the synchronized presetn was still low is decoded in its
  // access phase instead, so the first access after a reset is not lost.
  logic started;
  logic start;
  logic read_wait;
  logic [1:0] read_index;
  logic [2:0][31:0] snapshot;

  assign start = apb_psel & !started;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      count_enable <= 1'b0;
      invalidate_toggle <= 1'b0;
      flush_toggle <= 1'b0;
      read_toggle <= 1'b0;
      started <= 1'b0;
      read_wait <= 1'b0;
      read_index <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (start) begin
        started <= 1'b1;
      end

      if (start && apb_pwrite) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !at_ctrl;
        apb_prdata <= '0;
      end else if (start && at_counter) begin
        read_toggle <= !read_toggle;
        read_wait <= 1'b1;
        read_index <= counter_index;
      end else if (start) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !(at_ctrl | at_status);
        apb_prdata <= {31'd0, at_ctrl ? count_enable : (at_status & flush_pending)};
      end

      if (read_wait && (ack_apb == read_toggle)) begin
        read_wait <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= snapshot[read_index];
      end

      if (access && apb_pready) begin
        started <= 1'b0;
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
      end

      // A FLUSH written while one is in progress is taken by the one in
      // progress, as a second toggle would cancel the first in flight.
      if (access && apb_pready && apb_pwrite && !apb_pslverr) begin
        count_enable <= apb_pwdata[0];
        if (apb_pwdata[1]) begin
          invalidate_toggle <= !invalidate_toggle;
        end
        if (apb_pwdata[2] && !flush_pending) begin
          flush_toggle <= !flush_toggle;
        end
      end
    end
  end

  // CORE SIDE, APB RESET
  // The handshake and the snapshot are reset by presetn only, so that a read
  // completes through a core reset with the last snapshot.
  logic invalidate_seen;
  logic flush_seen;
  logic read_seen;
  logic flush_active;
  logic [1:0] flush_delay;
  logic invalidate_event;
  logic flush_event;
  logic read_event;
  logic [BANKS-1:0] busy_q;
  logic [2:0][31:0] count;

  assign invalidate_event = apb_core_rst_n & (invalidate_core != invalidate_seen);
  assign flush_event = apb_core_rst_n & (flush_core != flush_seen);
  assign read_event = apb_core_rst_n & (read_core != read_seen);

  always_ff @(posedge clk) begin
    if (!apb_core_rst_n) begin
      invalidate_seen <= 1'b0;
      flush_seen <= 1'b0;
      read_seen <= 1'b0;
      ack_toggle <= 1'b0;
      done_toggle <= 1'b0;
      flush_active <= 1'b0;
      flush_delay <= '0;
      snapshot <= '0;
    end else begin
      invalidate_seen <= invalidate_core;
      flush_seen <= flush_core;
      read_seen <= read_core;

      if (read_event) begin
        ack_toggle <= !ack_toggle;
        if (core_rst_n) begin
          snapshot <= count;
        end
      end

      // A flush requested or running during a core reset is done at once.
      // The banks raise flush_busy within the delay after flush_start.
      if (flush_event && core_rst_n) begin
        flush_active <= 1'b1;
        flush_delay <= 2'd3;
      end else if (flush_event) begin
        done_toggle <= !done_toggle;
      end else if (flush_active && !core_rst_n) begin
        flush_active <= 1'b0;
        done_toggle <= !done_toggle;
      end else if (flush_active && (flush_delay != 2'd0)) begin
        flush_delay <= flush_delay - 2'd1;
      end else if (flush_active && (busy_q == '0)) begin
        flush_active <= 1'b0;
        done_toggle <= !done_toggle;
      end
    end
  end

  // CORE SIDE, CORE RESET
  logic [BANKS-1:0] hit_q;
  logic [BANKS-1:0] miss_q;
  logic [2:0] hit_sum;
  logic [2:0] miss_sum;

  assign hit_sum = {2'b00, hit_q[0]} + {2'b00, hit_q[1]} + {2'b00, hit_q[2]} + {2'b00, hit_q[3]};
  assign miss_sum = {2'b00, miss_q[0]} + {2'b00, miss_q[1]} + {2'b00, miss_q[2]} + {2'b00, miss_q[3]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_q <= '0;
      miss_q <= '0;
      busy_q <= '0;
      count <= '0;
      tlb_invalidate <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      hit_q <= evt_hit;
      miss_q <= evt_miss;
      busy_q <= flush_busy;
      tlb_invalidate <= invalidate_event;
      flush_start <= flush_event;
      if (count_enable_core) begin
        count[0] <= count[0] + {29'd0, hit_sum};
        count[1] <= count[1] + {29'd0, miss_sum};
        count[2] <= count[2] + {30'd0, conflict};
      end
    end
  end

endmodule
