// Issue register and lane buses to the four bank ports.
module vmu_crossbar
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // issue stage
  input  logic [LANES-1:0] issue_valid,
  input  logic [LANES-1:0] issue_fault,
  input  logic issue_store,
  input  logic [1:0] issue_size,
  input  logic [TAG_BITS-1:0] issue_tag,
  input  logic [LANES-1:0][31:0] issue_addr_hi,
  input  logic [LANES-1:0][5:0] issue_addr_lo,
  input  logic [LANES-1:0][63:0] issue_data,
  input  logic [BANKS-1:0][LANES-1:0] issue_select,
  input  logic [BANKS-1:0] issue_replay,

  // faults to the return path
  output logic [LANES-1:0] fault_valid,
  output logic [TAG_BITS-1:0] fault_tag,

  // bank ports
  output logic [BANKS-1:0] req_valid,
  output logic [BANKS-1:0] req_store,
  output logic [BANKS-1:0][1:0] req_size,
  output logic [BANKS-1:0][1:0] req_lane,
  output logic [BANKS-1:0][TAG_BITS-1:0] req_tag,
  output logic [BANKS-1:0][31:0] req_addr_hi,
  output logic [BANKS-1:0][5:0] req_addr_lo,
  output logic [BANKS-1:0][63:0] req_data,
  output logic [BANKS-1:0] slot_replay
);

  // ISSUE REGISTER
  // All lanes granted in one cycle belong to one beat, so store, size and
  // tag are held once and go to every bank unselected.
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_fault;
  logic lane_store;
  logic [1:0] lane_size;
  logic [TAG_BITS-1:0] lane_tag;
  logic [LANES-1:0][31:0] lane_addr_hi;
  logic [LANES-1:0][5:0] lane_addr_lo;
  logic [LANES-1:0][63:0] lane_data;
  logic [BANKS-1:0][LANES-1:0] bank_select;
  logic [BANKS-1:0] bank_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_fault <= '0;
      lane_store <= 1'b0;
      lane_size <= '0;
      lane_tag <= '0;
      bank_select <= '0;
      bank_replay <= '0;
    end else begin
      lane_valid <= issue_valid;
      lane_fault <= issue_fault;
      lane_store <= issue_store;
      lane_size <= issue_size;
      lane_tag <= issue_tag;
      bank_select <= issue_select;
      bank_replay <= issue_replay;
    end
  end

  always_ff @(posedge clk) begin
    lane_addr_hi <= issue_addr_hi;
    lane_addr_lo <= issue_addr_lo;
    lane_data <= issue_data;
  end

  assign fault_valid = lane_fault;
  assign fault_tag = lane_tag;

  // BANK SLICES
  vmu_crossbar_slice u_slice0 (
    .select(bank_select[0]),
    .lane_valid(lane_valid),
    .lane_addr_hi(lane_addr_hi),
    .lane_addr_lo(lane_addr_lo),
    .lane_data(lane_data),
    .req_valid(req_valid[0]),
    .req_lane(req_lane[0]),
    .req_addr_hi(req_addr_hi[0]),
    .req_addr_lo(req_addr_lo[0]),
    .req_data(req_data[0])
  );

  vmu_crossbar_slice u_slice1 (
    .select(bank_select[1]),
    .lane_valid(lane_valid),
    .lane_addr_hi(lane_addr_hi),
    .lane_addr_lo(lane_addr_lo),
    .lane_data(lane_data),
    .req_valid(req_valid[1]),
    .req_lane(req_lane[1]),
    .req_addr_hi(req_addr_hi[1]),
    .req_addr_lo(req_addr_lo[1]),
    .req_data(req_data[1])
  );

  vmu_crossbar_slice u_slice2 (
    .select(bank_select[2]),
    .lane_valid(lane_valid),
    .lane_addr_hi(lane_addr_hi),
    .lane_addr_lo(lane_addr_lo),
    .lane_data(lane_data),
    .req_valid(req_valid[2]),
    .req_lane(req_lane[2]),
    .req_addr_hi(req_addr_hi[2]),
    .req_addr_lo(req_addr_lo[2]),
    .req_data(req_data[2])
  );

  vmu_crossbar_slice u_slice3 (
    .select(bank_select[3]),
    .lane_valid(lane_valid),
    .lane_addr_hi(lane_addr_hi),
    .lane_addr_lo(lane_addr_lo),
    .lane_data(lane_data),
    .req_valid(req_valid[3]),
    .req_lane(req_lane[3]),
    .req_addr_hi(req_addr_hi[3]),
    .req_addr_lo(req_addr_lo[3]),
    .req_data(req_data[3])
  );

  assign req_store = {BANKS{lane_store}};
  assign req_size = {BANKS{lane_size}};
  assign req_tag = {BANKS{lane_tag}};
  assign slot_replay = bank_replay;

endmodule
