// Buffer fabric pass-through

module sqf_fabric
  import sqf_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic [FABRIC_DATA_WIDTH-1:0] fab_in_data,
  input  logic [FABRIC_CTL_WIDTH-1:0]  fab_in_ctl,
  output logic [FABRIC_DATA_WIDTH-1:0] fab_out_data,
  output logic [FABRIC_CTL_WIDTH-1:0]  fab_out_ctl
);

  logic [FABRIC_DATA_WIDTH-1:0] stage_a_data;
  logic [FABRIC_CTL_WIDTH-1:0]  stage_a_ctl;
  logic [FABRIC_DATA_WIDTH-1:0] stage_b_data;
  logic [FABRIC_CTL_WIDTH-1:0]  stage_b_ctl;

  // data stages
  always_ff @(posedge clk) begin
    stage_a_data <= fab_in_data;
    stage_b_data <= stage_a_data;
  end

  // control stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_a_ctl <= '0;
      stage_b_ctl <= '0;
    end else begin
      stage_a_ctl <= fab_in_ctl;
      stage_b_ctl <= stage_a_ctl;
    end
  end

  assign fab_out_data = stage_b_data;
  assign fab_out_ctl = stage_b_ctl;

endmodule
