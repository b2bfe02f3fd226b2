// One bank's 4:1 selection from the lane buses, placed under its bank.
module vmu_crossbar_slice
  import vmu_pkg::*;
(
  input  logic [LANES-1:0] select,           // one-hot lane grant of this bank
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][31:0] lane_addr_hi,
  input  logic [LANES-1:0][5:0] lane_addr_lo,
  input  logic [LANES-1:0][63:0] lane_data,

  output logic req_valid,
  output logic [1:0] req_lane,
  output logic [31:0] req_addr_hi,
  output logic [5:0] req_addr_lo,
  output logic [63:0] req_data
);

  always_comb begin
    req_valid = 1'b0;
    req_addr_hi = '0;
    req_addr_lo = '0;
    req_data = '0;
    for (int i = 0; i < LANES; i++) begin
      req_valid = req_valid | (select[i] & lane_valid[i]);
      req_addr_hi = req_addr_hi | ({32{select[i]}} & lane_addr_hi[i]);
      req_addr_lo = req_addr_lo | ({6{select[i]}} & lane_addr_lo[i]);
      req_data = req_data | ({64{select[i]}} & lane_data[i]);
    end
  end

  assign req_lane = {select[3] | select[2], select[3] | select[1]};

endmodule
