// Scan shift through every chain of a gate-level netlist.
`timescale 1ns/1ps

module scan_flush_tb;

  // Generated for the netlist and the chains under test: PORTS, CHAINS,
  // TOTAL, CYCLES, chain_port(), chain_offset(), chain_length(), the
  // instance and the state vector of every listed flop in chain order.
  `include "scan_flush_dut.svh"

  // CYCLES leaves every position at least 64 cycles of checks after it
  // fills. Any 21 bits of the 20-bit LFSR stream occur once in its period
  // and never complemented, so a flop in the wrong place cannot match.
  // Each scan port has its own stretch of the stream.
  localparam int SPACING = CYCLES;
  localparam int REPORT_LIMIT = 6;
  localparam real HALF_PERIOD = 5.0;  // 100 MHz shift

  logic [19:0] stream [CHAINS];
  logic [TOTAL-1:0] expected;
  logic [TOTAL-1:0] valid;
  logic [TOTAL-1:0] mismatch;
  logic [TOTAL-1:0] chain_mask [CHAINS];
  int state_errors [CHAINS];
  int state_reports [CHAINS];
  int out_errors [CHAINS];
  longint state_checks;
  longint out_checks;
  int total_state_errors;
  int total_out_errors;

  function automatic logic [19:0] advance(logic [19:0] value);
    return {value[18:0], value[19] ^ value[16]};
  endfunction

  // MODEL
  // Every stage inverts, since the scan flop has only QN.
  task automatic shift_model();
    expected = ~(expected << 1);
    valid = valid << 1;
    for (int c = 0; c < CHAINS; c++) begin
      expected[chain_offset(c)] = ~scan_in[chain_port(c)];
      valid[chain_offset(c)] = 1'b1;
    end
  endtask

  // CHECKS
  // Errors count the cycles in which a chain mismatched. Only the first
  // few flops are reported, so a broken chain is not scanned bit by bit
  // in every cycle.
  task automatic check(int cycle);
    int last;
    state_checks += $countones(valid);
    mismatch = (state ^ expected) & valid;
    if (mismatch !== '0) begin
      for (int c = 0; c < CHAINS; c++) begin
        if ((mismatch & chain_mask[c]) !== '0) begin
          for (int p = 0; p < chain_length(c) && state_reports[c] < REPORT_LIMIT; p++) begin
            if (mismatch[chain_offset(c) + p] !== 1'b0) begin
              $display("MISMATCH chain %0d position %0d cycle %0d expected %b got %b",
                       chain_port(c), p, cycle, expected[chain_offset(c) + p], state[chain_offset(c) + p]);
              state_reports[c]++;
            end
          end
          state_errors[c]++;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      last = chain_offset(c) + chain_length(c) - 1;
      if (valid[last]) begin
        out_checks++;
        if (scan_out[chain_port(c)] !== expected[last]) begin
          if (out_errors[c] < REPORT_LIMIT)
            $display("MISMATCH chain %0d scan_out cycle %0d expected %b got %b",
                     chain_port(c), cycle, expected[last], scan_out[chain_port(c)]);
          out_errors[c]++;
        end
      end
    end
  endtask

  // SHIFT
  initial begin
    state_checks = 0;
    out_checks = 0;
    expected = '0;
    valid = '0;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      state_errors[c] = 0;
      state_reports[c] = 0;
      chain_mask[c] = '0;
      for (int p = 0; p < chain_length(c); p++)
        chain_mask[c][chain_offset(c) + p] = 1'b1;
      out_errors[c] = 0;
      stream[c] = 20'h00001;
      repeat (chain_port(c) * SPACING) stream[c] = advance(stream[c]);
      scan_in[chain_port(c)] = stream[c][19];
    end
    clk = 1'b0;
    #(HALF_PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      shift_model();
      #(HALF_PERIOD - 1.0);
      check(cycle);
      #1.0;
      clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        stream[c] = advance(stream[c]);
        scan_in[chain_port(c)] = stream[c][19];
      end
      #(HALF_PERIOD);
    end

    // RESULT
    total_state_errors = 0;
    total_out_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total_state_errors += state_errors[c];
      total_out_errors += out_errors[c];
      if (state_errors[c] != 0 || out_errors[c] != 0)
        $display("CHAIN %0d state_errors %0d out_errors %0d", chain_port(c), state_errors[c], out_errors[c]);
    end
    $display("SUMMARY chains %0d flops %0d cycles %0d state_checks %0d out_checks %0d state_errors %0d out_errors %0d",
             CHAINS, TOTAL, CYCLES, state_checks, out_checks, total_state_errors, total_out_errors);
    if (total_state_errors == 0 && total_out_errors == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
