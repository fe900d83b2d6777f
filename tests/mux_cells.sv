// Kit cells of the clock mux, as the power-up bench simulates them (Verilator)
//
// The kit's Verilog models its clock gate's latch with a primitive whose state changes only when an
// input changes. A latch that powers up while open and whose input never changes would then keep its
// power-up value, which no latch does: an open latch follows its input. Here the latch is an
// always_latch, which follows its input from time zero, as signoff's gate simulation models it.
// Function only, no delays: the names, pins and functions are the kit's.
`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic state;
  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end
  assign GCLK = CLK & state;
endmodule

module OR2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);
  assign Y = A | B;
endmodule

module BUFx4_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = A;
endmodule
