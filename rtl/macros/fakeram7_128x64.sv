// Behavioural model of the fakeram7_128x64 macro, for simulation only.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [128];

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
