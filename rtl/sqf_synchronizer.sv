// Two-flop synchronizer

module sqf_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic              first_stage;
  logic [STAGES-2:0] stage;

  // first stage takes the foreign signal
  always_ff @(posedge clk) begin
    first_stage <= data_in;
  end

  // later stages
  always_ff @(posedge clk) begin
    stage[0] <= first_stage;
    for (int index = 1; index < STAGES - 1; index++) begin
      stage[index] <= stage[index - 1];
    end
  end

  assign data_out = stage[STAGES-2];

endmodule
