// Element addresses of the four lanes of a beat, one adder per lane.
module vmu_lane_addr #(
  parameter int WIDTH = 39
) (
  input  logic [1:0] mode,
  input  logic [1:0] size,
  input  logic [WIDTH-1:0] base,
  input  logic [WIDTH-1:0] stride,
  input  logic [3:0][WIDTH-1:0] index,
  output logic [3:0][WIDTH-1:0] addr
);

  logic indexed;
  logic strided;
  logic [WIDTH-1:0] step;
  logic [3:0][WIDTH-1:0] term;      // addend of each lane
  logic [WIDTH-1:0] extra;          // second addend of lane 3
  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;

  assign indexed = mode[1];
  assign strided = mode == 2'd1;
  assign step = {{(WIDTH - 1){1'b0}}, 1'b1} << size;

  // ADDENDS
  always_comb begin
    if (indexed) begin
      term = index;
      extra = '0;
    end else if (strided) begin
      term[0] = '0;
      term[1] = stride;
      term[2] = stride << 1;
      term[3] = stride;
      extra = stride << 1;
    end else begin
      term[0] = '0;
      term[1] = step;
      term[2] = step << 1;
      term[3] = step;
      extra = step << 1;
    end
  end

  // Lane 3 adds three terms (3 * stride), so they are reduced in carry-save
  // form first and lane 3 still needs only one carry-propagate adder.
  assign save_sum = base ^ term[3] ^ extra;
  assign save_carry = ((base & term[3]) | (base & extra) | (term[3] & extra)) << 1;

  // LANE ADDERS
  assign addr[0] = base + term[0];
  assign addr[1] = base + term[1];
  assign addr[2] = base + term[2];
  assign addr[3] = save_sum + save_carry;

endmodule
