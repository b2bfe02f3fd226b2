// Bank results and fault returns into the register-file write port.
module vmu_return
  import vmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // bank results, cycle 6
  input  logic [BANKS-1:0] rsp_valid,
  input  logic [BANKS-1:0][1:0] rsp_lane,
  input  logic [BANKS-1:0][TAG_BITS-1:0] rsp_tag,
  input  logic [BANKS-1:0][63:0] rsp_data,

  // faults from the issue register, cycle 3
  input  logic [LANES-1:0] fault_valid,
  input  logic [TAG_BITS-1:0] fault_tag,

  output logic [LANES-1:0] rf_valid,
  output logic [LANES-1:0][TAG_BITS-1:0] rf_tag,
  output logic [LANES-1:0] rf_fault,
  output logic [LANES-1:0][63:0] rf_data
);

  // FAULT DELAY
  // Cycles 4 to 6, so that a fault meets the return register with the hits
  // of its issue cycle.
  localparam int FAULT_STAGES = 3;

  logic [FAULT_STAGES-1:0][LANES-1:0] delay_valid;
  logic [FAULT_STAGES-1:0][TAG_BITS-1:0] delay_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_tag <= '0;
    end else begin
      delay_valid[0] <= fault_valid;
      delay_tag[0] <= fault_tag;
      for (int s = 1; s < FAULT_STAGES; s++) begin
        delay_valid[s] <= delay_valid[s-1];
        delay_tag[s] <= delay_tag[s-1];
      end
    end
  end

  // RETURN REGISTER
  // The bank results are registered as they arrive at the west end.
  logic [BANKS-1:0] back_valid;
  logic [BANKS-1:0][1:0] back_lane;
  logic [BANKS-1:0][TAG_BITS-1:0] back_tag;
  logic [BANKS-1:0][63:0] back_data;
  logic [LANES-1:0] back_fault;
  logic [TAG_BITS-1:0] back_fault_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= '0;
      back_fault <= '0;
    end else begin
      back_valid <= rsp_valid;
      back_fault <= delay_valid[FAULT_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    back_lane <= rsp_lane;
    back_tag <= rsp_tag;
    back_data <= rsp_data;
    back_fault_tag <= delay_tag[FAULT_STAGES-1];
  end

  // LANE ASSEMBLY
  // At most one bank returns on a lane in a cycle, and never beside a fault
  // of that lane.
  logic [LANES-1:0][BANKS-1:0] from_bank;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][TAG_BITS-1:0] lane_tag;
  logic [LANES-1:0][63:0] lane_data;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_tag[i] = {TAG_BITS{back_fault[i]}} & back_fault_tag;
      lane_data[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        from_bank[i][b] = back_valid[b] & (back_lane[b] == 2'(i));
        lane_tag[i] = lane_tag[i] | ({TAG_BITS{from_bank[i][b]}} & back_tag[b]);
        lane_data[i] = lane_data[i] | ({64{from_bank[i][b]}} & back_data[b]);
      end
      lane_valid[i] = back_fault[i] | (from_bank[i] != '0);
    end
  end

  // OUTPUT REGISTER
  logic [LANES-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      rf_fault <= '0;
    end else begin
      valid_q <= lane_valid;
      rf_fault <= back_fault;
    end
  end

  always_ff @(posedge clk) begin
    rf_tag <= lane_tag;
    rf_data <= lane_data;
  end

  assign rf_valid = valid_q & {LANES{rst_n}};

endmodule
