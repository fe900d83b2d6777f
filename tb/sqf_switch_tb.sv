// FULL and LOW switch test

module sqf_switch_tb;
  import sqf_reference_pkg::*;

  localparam int PHASE_LIMIT_PS = 555;
  localparam int SWITCHES = 10;

  // the top-level testbench, run with +test=switch
  sqf_tb bench ();

  // clk_core at the mux output, and the forwarded clocks
`ifdef SWITCH_NETLIST
  wire clk_core = bench.dut.\u_clock_reset/u_clock_or/u_or .Y;
`else
  wire clk_core = bench.dut.u_clock_reset.clk_core;
`endif
  wire clk_north = bench.clk_core_north;
  wire clk_south = bench.clk_core_south;

  // shortest phase of each clock, from the moment the bench starts to watch
  int      phase_core = 1000000;
  int      phase_north = 1000000;
  int      phase_south = 1000000;
  realtime edge_core = -1.0;
  realtime edge_north = -1.0;
  realtime edge_south = -1.0;

  int      short_core = 0;

  function automatic void phase_step(ref realtime last, ref int shortest);
    int phase;
    if (bench.phase_watch && last >= 0.0) begin
      phase = $rtoi(($realtime - last) * 1000.0 + 0.5);
      if (phase < shortest) begin
        shortest = phase;
      end
    end
    last = $realtime;
  endfunction

  // report each short phase at the mux output with its time and the legs
  always @(clk_core) begin
    realtime start;
    int      phase;
    string   kind;
    start = edge_core;
    phase_step(edge_core, phase_core);
    phase = $rtoi(($realtime - start) * 1000.0 + 0.5);
    if (bench.phase_watch && start >= 0.0 && phase < PHASE_LIMIT_PS) begin
      short_core++;
      if (short_core <= 10) begin
        kind = clk_core ? "low" : "high";
        $display("SWITCH: clk_core %s phase of %0d ps from %.3f to %.3f ns, pm_low_req %b, clk_a %b, clk_b %b",
                 kind, phase, start, $realtime, bench.pm_low_req, bench.clk_a, bench.clk_b);
      end
    end
  end

  always @(clk_north) phase_step(edge_north, phase_north);
  always @(clk_south) phase_step(edge_south, phase_south);

  // full switches, counted at the acknowledge, apart from the withdrawn requests
  int to_low = 0;
  int to_full = 0;
  int withdraw_acks = 0;

  always @(posedge bench.pm_low_ack) begin
    if (bench.phase_watch && bench.withdraw_watch) begin
      withdraw_acks++;
    end else if (bench.phase_watch) begin
      to_low++;
    end
  end

  always @(negedge bench.pm_low_ack) begin
    if (bench.phase_watch && !bench.withdraw_watch) begin
      to_full++;
    end
  end

  // acknowledge delays, and the longest clk_core cycle, which holds each pause
  realtime request_time = -1.0;
  realtime core_rise = -1.0;
  real     rise_delay_max = 0.0;
  real     fall_delay_max = 0.0;
  real     cycle_max = 0.0;

  wire low_request = bench.pm_low_req;
  wire low_ack = bench.pm_low_ack;

  always @(posedge low_request or negedge low_request) begin
    request_time = $realtime;
  end

  always @(posedge low_ack) begin
    if (!bench.withdraw_watch && request_time >= 0.0 && $realtime - request_time > rise_delay_max) begin
      rise_delay_max = $realtime - request_time;
    end
  end

  always @(negedge low_ack) begin
    if (!bench.withdraw_watch && request_time >= 0.0 && $realtime - request_time > fall_delay_max) begin
      fall_delay_max = $realtime - request_time;
    end
  end

  always @(posedge clk_core) begin
    if (!bench.withdraw_watch && request_time >= 0.0 && core_rise >= 0.0 && $realtime - core_rise > cycle_max) begin
      cycle_max = $realtime - core_rise;
    end
    core_rise = $realtime;
  end

  // Sample the ports at the falling edge of their forwarded clock. Both sides change their outputs
  // at most 50 ps after the rising edge, so this gives the values that the next rising edge takes.
  longint entries_rung = 0;
  longint entries_read = 0;
  longint beats_in = 0;
  longint entries_out = 0;
  longint doorbells = 0;
  int     rung_tail [QUEUES];
  bit     test_high = 0;

  initial begin
    for (int qid = 0; qid < QUEUES; qid++) begin
      rung_tail[qid] = 0;
    end
  end

  // north: doorbells, reads and beats
  always @(negedge clk_north) begin
    int qid;
    int id;
    int size;
    if (bench.test_mode !== 1'b0) begin
      test_high = 1;
    end
    if (bench.db_valid === 1'b1 && bench.db_ready === 1'b1) begin
      qid = int'(bench.db_qid);
      id = queue_ring[qid];
      doorbells++;
      if (id >= 0) begin
        size = rings[id].size;
        entries_rung += (int'(bench.db_tail) - rung_tail[qid] + size) % size;
        rung_tail[qid] = int'(bench.db_tail);
      end
    end
    if (bench.rd_valid === 1'b1 && bench.rd_ready === 1'b1) begin
      entries_read += int'(bench.rd_len) + 1;
    end
    if (bench.cpl_valid === 1'b1) begin
      beats_in++;
    end
  end

  // south: entries
  always @(negedge clk_south) begin
    if (bench.ent_valid === 1'b1 && bench.ent_ready === 1'b1) begin
      entries_out++;
    end
  end

  // verdict, after the bench has finished
  final begin
    int misses;
    misses = 0;
    $display("SWITCH: test %s, netlist %s", bench.test_name,
`ifdef SWITCH_NETLIST
             "yes"
`else
             "no (RTL)"
`endif
             );
    $display("SWITCH: switches FULL to LOW %0d, LOW to FULL %0d, clk_core source changes %0d",
             to_low, to_full, bench.switches_seen);
    $display("SWITCH: requests withdrawn before the acknowledge %0d, lowered right after it %0d, acknowledges among them %0d",
             bench.withdrawn_requests, bench.quick_returns, withdraw_acks);
    $display("SWITCH: pm_low_req to pm_low_ack at most %.1f ns rising, %.1f ns falling, longest clk_core cycle %.1f ns",
             rise_delay_max, fall_delay_max, cycle_max);
    $display("SWITCH: doorbells %0d, entries rung %0d, read %0d, returned %0d (%0d beats), delivered %0d",
             doorbells, entries_rung, entries_read, beats_in / 2, beats_in, entries_out);
    $display("SWITCH: entries checked against the reference model %0d, bench errors %0d",
             entries_delivered, errors);
    $display("SWITCH: shortest phase clk_core %0d ps, clk_core_north %0d ps, clk_core_south %0d ps, clk_core phases under %0d ps %0d",
             phase_core, phase_north, phase_south, PHASE_LIMIT_PS, short_core);
    if (bench.test_name != "switch") begin
      $display("SWITCH: FAIL, the bench ran test %s, not switch", bench.test_name);
      misses++;
    end
    if (to_low != SWITCHES || to_full != SWITCHES || bench.switches_seen != 2 * SWITCHES) begin
      $display("SWITCH: FAIL, %0d switches expected each way", SWITCHES);
      misses++;
    end
    if (entries_rung == 0 || entries_read != entries_rung || 2 * entries_rung != beats_in
        || entries_out != entries_rung || entries_delivered != entries_out) begin
      $display("SWITCH: FAIL, entries rung, read, returned, delivered and checked differ");
      misses++;
    end
    if (bench.withdrawn_requests == 0 || bench.quick_returns == 0) begin
      $display("SWITCH: FAIL, no request withdrawn before its acknowledge, or none lowered right after it");
      misses++;
    end
    if (errors != 0) begin
      $display("SWITCH: FAIL, the bench reports %0d errors", errors);
      misses++;
    end
    if (phase_core < PHASE_LIMIT_PS || phase_north < PHASE_LIMIT_PS || phase_south < PHASE_LIMIT_PS) begin
      $display("SWITCH: FAIL, a clk_core phase is shorter than %0d ps", PHASE_LIMIT_PS);
      misses++;
    end
    if (test_high) begin
      $display("SWITCH: FAIL, test_mode was not held low");
      misses++;
    end
    if (misses == 0) begin
      $display("SWITCH TEST PASS");
    end else begin
      $display("SWITCH TEST FAIL: %0d misses", misses);
    end
  end

endmodule
