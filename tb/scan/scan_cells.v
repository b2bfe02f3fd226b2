// Shift models of the ASAP7 scan flops and clock gates for zero-delay netlist simulation.
`timescale 1ns/1ps

// Select as the ?: operator does: an unknown select passes only an agreed value.
primitive scan_flush_mux (y, select, a, b);
  output y;
  input select, a, b;
  table
    1 ? 0 : 0;
    1 ? 1 : 1;
    0 0 ? : 0;
    0 1 ? : 1;
    x 0 0 : 0;
    x 1 1 : 1;
  endtable
endprimitive

// Inverting flop. An unknown clock edge leaves an unknown state.
primitive scan_flush_flop (qn, clk, d);
  output qn;
  reg qn;
  input clk, d;
  table
    (01) 0 : ? : 1;
    (01) 1 : ? : 0;
    (01) x : ? : x;
    (0x) ? : ? : x;
    (x1) ? : ? : x;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ?    * : ? : -;
  endtable
endprimitive

// The flop output moves 50 ps after the clock edge. The clock tree has no
// delay here, so a flop behind more buffers would otherwise capture the new
// value of its predecessor in the same edge. Primitives rather than an
// always block, because Icarus runs them faster.
`define SCAN_FLOP(cell) \
module cell (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  wire next; \
  scan_flush_mux select (next, SE, D, SI); \
  scan_flush_flop #0.05 state (QN, CLK, next); \
endmodule

// Latch open while the clock is low, as in the library cell.
primitive scan_flush_latch (q, clk, d);
  output q;
  reg q;
  input clk, d;
  table
    0 0 : ? : 0;
    0 1 : ? : 1;
    1 ? : ? : -;
    x 0 : 0 : 0;
    x 1 : 1 : 1;
  endtable
endprimitive

`define CLOCK_GATE(cell) \
module cell (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  wire request, enable; \
  or (request, ENA, SE); \
  scan_flush_latch hold (enable, CLK, request); \
  and (GCLK, CLK, enable); \
endmodule

// LVT
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

// RVT
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// SLVT
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
