// Command processor and completion engine model

module sqf_command_processor
  import sqf_reference_pkg::*;
(
  input  logic         clk,
  input  logic         ent_valid,
  output logic         ent_ready,
  input  logic [511:0] ent_data,
  input  logic [9:0]   ent_qid,
  input  logic         hd_valid,
  input  logic [9:0]   hd_qid,
  input  logic [15:0]  hd_head
);

  // settings that a test changes
  int ready_percent = 100;
  int stall_max = 6;
  bit measure = 0;
  bit hold_check = 1;

  // entries taken so far, and a count at which ent_ready stays low (-1 for none)
  longint taken = 0;
  longint take_limit = -1;

  // steady-state rate: least-squares slope of delivery cycle over entry number
  longint measured = 0;
  longint measure_start = 0;
  real    sum_x = 0.0;
  real    sum_y = 0.0;
  real    sum_xx = 0.0;
  real    sum_xy = 0.0;

  // handshake state
  bit           entry_held = 0;
  logic [511:0] held_data = '0;
  logic [9:0]   held_qid = '0;
  int           stall = 0;

  initial begin
    ent_ready = 0;
    forever begin
      @(posedge clk);
      #50ps;
      step();
    end
  end

  function automatic void forget_held();
    entry_held = 0;
  endfunction

  function automatic void start_measure();
    measure = 1;
    measured = 0;
    measure_start = cycle;
    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
  endfunction

  function automatic real cycles_per_entry();
    real count;
    count = real'(measured);
    if (measured < 2) begin
      return 0.0;
    end
    return (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
  endfunction

  function automatic void step();
    real x;
    real y;

    if (!ports_open) begin
      return;
    end

    // entry port
    if (hold_check && entry_held && (!ent_valid || ent_data !== held_data || ent_qid !== held_qid)) begin
      fail("entry withdrawn or changed before it was taken");
    end
    if (stall > 0) begin
      stall--;
      ent_ready = 0;
    end else if ($urandom_range(99) < ready_percent) begin
      ent_ready = 1;
    end else begin
      ent_ready = 0;
      stall = $urandom_range(stall_max);
    end
    if (take_limit >= 0 && taken >= take_limit) begin
      ent_ready = 0;
    end
    if (ent_valid && ent_ready) begin
      entry_delivered(int'(ent_qid), ent_data);
      taken++;
      if (measure) begin
        x = real'(measured);
        y = real'(cycle - measure_start);
        sum_x += x;
        sum_y += y;
        sum_xx += x * x;
        sum_xy += x * y;
        measured++;
      end
    end
    entry_held = ent_valid && !ent_ready;
    held_data = ent_data;
    held_qid = ent_qid;

    // head reports
    if (hd_valid) begin
      head_reported(int'(hd_qid), int'(hd_head));
    end
    check_head_reports();
  endfunction

endmodule
