// Reset synchronizers of the core and APB domains, bypassed in test mode.
module vmu_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_rst_n,       // rst_n on clk
  output logic apb_rst_n,        // presetn on pclk
  output logic apb_core_rst_n    // presetn on clk
);

  logic core_sync;
  logic apb_sync;
  logic apb_core_sync;

  vmu_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_sync)
  );

  vmu_sync u_apb_sync (
    .clk(pclk),
    .d(presetn),
    .q(apb_sync)
  );

  vmu_sync u_apb_core_sync (
    .clk(clk),
    .d(presetn),
    .q(apb_core_sync)
  );

  // TEST MODE BYPASS
  assign core_rst_n = test_mode ? rst_n : core_sync;
  assign apb_rst_n = test_mode ? presetn : apb_sync;
  assign apb_core_rst_n = test_mode ? presetn : apb_core_sync;

endmodule
