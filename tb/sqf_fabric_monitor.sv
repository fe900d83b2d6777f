// Buffer fabric driver and checker

module sqf_fabric_monitor
  import sqf_reference_pkg::*;
(
  input  logic         clk,
  output logic         rst_n,
  output logic [511:0] fab_in_data,
  output logic [39:0]  fab_in_ctl,
  input  logic [511:0] fab_out_data,
  input  logic [39:0]  fab_out_ctl
);

  // settings
  bit reset_request = 1;
  bit all_words = 0;

  // clk_fab cycles; rst_n changes 50 ps after an edge, in the cycle noted here
  longint fab_cycle = 0;
  longint reset_fall = 0;
  longint reset_rise = -1;
  longint checked = 0;
  longint zero_checked = 0;
  logic [511:0] data_history [8];
  logic [39:0]  ctl_history [8];

  initial begin
    rst_n = 0;
    fab_in_data = '0;
    fab_in_ctl = '0;
    for (int index = 0; index < 8; index++) begin
      data_history[index] = '0;
      ctl_history[index] = '0;
    end
    forever begin
      @(posedge clk);
      #50ps;
      fab_cycle++;
      step();
    end
  end

  function automatic bit in_reset();
    return reset_rise < reset_fall;
  endfunction

  function automatic void step();
    longint cycle_now;
    logic [511:0] expected_data;
    logic [39:0]  expected_ctl;
    bit           check_data;
    bit           ctl_zero;
    bit           ctl_either;

    cycle_now = fab_cycle;

    // apply a reset change asked for by the test
    if (reset_request && rst_n) begin
      rst_n = 0;
      reset_fall = cycle_now;
    end else if (!reset_request && !rst_n) begin
      rst_n = 1;
      reset_rise = cycle_now;
    end

    // outputs of this cycle against the inputs of two cycles ago
    expected_data = data_history[(cycle_now - 2) % 8];
    expected_ctl = ctl_history[(cycle_now - 2) % 8];
    if (in_reset() && reset_rise < 0) begin
      check_data = 0;
      ctl_zero = (cycle_now >= 5);
      ctl_either = 0;
    end else if (in_reset()) begin
      check_data = (cycle_now <= reset_fall + 2);
      ctl_zero = (cycle_now >= reset_fall + 4);
      ctl_either = (cycle_now == reset_fall + 3);
    end else begin
      check_data = (cycle_now >= reset_rise + 5);
      ctl_zero = (cycle_now <= reset_rise + 3);
      ctl_either = (cycle_now == reset_rise + 4);
    end
    if (ctl_zero) begin
      if (fab_out_ctl !== '0) begin
        fail($sformatf("fabric cycle %0d: fab_out_ctl %h during reset", cycle_now, fab_out_ctl));
      end
      zero_checked++;
    end else if (ctl_either) begin
      if (fab_out_ctl !== '0 && fab_out_ctl !== expected_ctl) begin
        fail($sformatf("fabric cycle %0d: fab_out_ctl %h at the reset edge, expected %h or zero",
                       cycle_now, fab_out_ctl, expected_ctl));
      end
    end else if (check_data) begin
      if (fab_out_ctl !== expected_ctl) begin
        fail($sformatf("fabric cycle %0d: fab_out_ctl %h, expected %h", cycle_now, fab_out_ctl, expected_ctl));
      end
    end
    if (check_data) begin
      if (fab_out_data !== expected_data) begin
        fail($sformatf("fabric cycle %0d: fab_out_data differs from the input two cycles before", cycle_now));
      end
      checked++;
    end

    // new inputs; one data word changes a cycle unless all_words is set
    if (all_words) begin
      for (int word = 0; word < 16; word++) begin
        fab_in_data[32*word +: 32] = $urandom;
      end
    end else begin
      fab_in_data[32*(cycle_now % 16) +: 32] = $urandom;
    end
    fab_in_ctl = {8'($urandom), 32'($urandom)};
    if (fab_in_ctl == '0) begin
      fab_in_ctl[0] = 1'b1;
    end
    data_history[cycle_now % 8] = fab_in_data;
    ctl_history[cycle_now % 8] = fab_in_ctl;
  endfunction

endmodule
