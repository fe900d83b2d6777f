// Clock mux output gate

module sqf_clock_or (
  input  logic clk_in_a,
  input  logic clk_in_b,
  output logic clk_out
);

  OR2x2_ASAP7_75t_R u_or (
    .A (clk_in_a),
    .B (clk_in_b),
    .Y (clk_out)
  );

endmodule
