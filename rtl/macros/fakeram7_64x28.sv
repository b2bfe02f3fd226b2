// Behavioural model of the fakeram7_64x28 macro, for simulation only.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [27:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [27:0] mem [64];

  // A write replaces the word and reads back the old one, as the macro's
  // read port latches before the write lands. A cycle without ce_in keeps
  // the last read data.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
