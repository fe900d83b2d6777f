// Clock mux power-up from any register state (Verilator)
//
// The power-up of the integration notes: the three resets asserted and pm_low_req high from power-up,
// the clocks started, the resets released, and pm_low_req lowered once clk_a has run. Every register,
// latch and synchronizer of the mux starts from the value that Verilator's +verilator+rand+reset
// gives: 0 for zeros, 1 for ones, 2 for a random value drawn from +verilator+seed.
//
// Two scenarios, chosen by plusargs:
// - late (the default): clk_b starts at 0.7 ns, the resets are released together at 30 ns, and clk_a
//   starts at 800 ns, so leg B takes clk_core while clk_a is stopped;
// - +early: clk_b starts between 0.1 and 2.3 ns, clk_a 1 to 300 ns after clk_b (in half of the runs
//   1 to 10 ns), and the three resets are released in a random order over 20 ns, from 30 to 400 ns
//   after clk_b starts, so clk_a may start before or after the release. With +either, clk_a starts
//   up to 300 ns (in half of the runs 10 ns) before or after clk_b.
// The times are drawn from $urandom, which +verilator+seed seeds. In both, pm_low_req falls 40 clk_a
// edges after clk_a starts and after the last reset release.
//
// Checks, from time zero on (the rules of the specification's Clocks section):
// - every rising edge of clk_core comes from a rising edge of clk_a or of clk_b;
// - pm_low_ack is low at every rising edge of clk_core that comes from clk_a;
// - a high phase of clk_core that starts on one clock ends on the same clock's fall (never both legs);
// - no phase of clk_core is shorter than 555 ps;
// - clk_core is low for more than 5.5 ns before a rising edge from the other clock than the last one;
// - pm_low_ack, once high 70 ns after the last reset release, stays high while pm_low_req does;
// - after pm_low_req has fallen, pm_low_ack is low within 2 us and clk_core follows clk_a;
// - core_reset is low 500 ns after clk_core follows clk_a.
`timescale 1ns / 1fs

module mux_powerup_tb;

  localparam realtime CLK_A_HIGH = 0.556;
  localparam realtime CLK_A_LOW = 0.555;
  localparam realtime CLK_B_HALF = 1.1113335;  // 2,222.667 ps, 300 ppm from twice clk_a
  localparam int      PHASE_LIMIT_PS = 555;
  localparam int      GAP_LIMIT_PS = 5500;

  // start times, set by the scenario before any clock runs
  realtime clk_b_start = 0.7;
  realtime clk_a_start = 800.3;
  realtime release_time [3] = '{30.0, 30.0, 30.0};
  realtime release_last = 30.0;
  bit      starts_set = 0;

  logic clk_a;
  logic clk_b;
  logic clk_fab;
  logic pclk;
  logic test_mode;
  logic scan_en;
  logic pm_low_req;
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_apb_n;
  wire  clk_core;
  wire  clk_core_north;
  wire  clk_core_south;
  wire  pm_low_ack;
  wire  core_reset;
  wire  fab_reset;
  wire  apb_reset;

  sqf_clock_reset dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_fab        (clk_fab),
    .pclk           (pclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .pm_low_req     (pm_low_req),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .rst_apb_n      (rst_apb_n),
    .clk_core       (clk_core),
    .clk_core_north (clk_core_north),
    .clk_core_south (clk_core_south),
    .pm_low_ack     (pm_low_ack),
    .core_reset     (core_reset),
    .fab_reset      (fab_reset),
    .apb_reset      (apb_reset)
  );

  int      errors = 0;
  int      core_edges_a = 0;
  int      core_edges_b = 0;
  int      short_phases = 0;
  int      min_phase_ps = 1000000;
  realtime clk_a_rise_time = -1.0;
  realtime clk_a_fall_time = -1.0;
  realtime clk_b_rise_time = -1.0;
  realtime clk_b_fall_time = -1.0;
  realtime core_edge_time = -1.0;
  realtime core_fall_time = -1.0;
  int      core_source = 0;  // 1: clk_a, 2: clk_b
  int      last_rise_source = 0;
  int      min_gap_ps = 1000000;
  bit      request_fell = 0;
  bit      core_left_reset = 0;
  realtime core_reset_fall_time = -1.0;  // last fall

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("MUX POWERUP ERROR at %.3f ns: %s", $realtime, text);
    end
  endfunction

  // clocks: the rise and fall times are written before each edge
  initial begin
    clk_b = 1'b0;
    wait (starts_set);
    #(clk_b_start);
    forever begin
      clk_b_rise_time = $realtime;
      clk_b = 1'b1;
      #(CLK_B_HALF);
      clk_b_fall_time = $realtime;
      clk_b = 1'b0;
      #(CLK_B_HALF);
    end
  end

  initial begin
    clk_a = 1'b0;
    wait (starts_set);
    #(clk_a_start);
    forever begin
      clk_a_rise_time = $realtime;
      clk_a = 1'b1;
      #(CLK_A_HIGH);
      clk_a_fall_time = $realtime;
      clk_a = 1'b0;
      #(CLK_A_LOW);
    end
  end

  initial begin
    clk_fab = 1'b0;
    forever #0.5 clk_fab = ~clk_fab;
  end

  initial begin
    pclk = 1'b0;
    forever #5.0 pclk = ~pclk;
  end

  // clk_core: source of each rising edge, pulses of both legs, phases, changes of source
  logic    rise_ack = 1'b0;
  realtime rise_fall_before = -1.0;

  // a rising edge of clk_core, once its source is known: the acknowledge at the edge and the time
  // that clk_core was low before a change of source
  function automatic void judge_rise(int source);
    int gap;
    if (source == 1) begin
      core_edges_a++;
      if (rise_ack !== 1'b0) begin
        fail("pm_low_ack is high at a clk_core edge from clk_a");
      end
    end else begin
      core_edges_b++;
    end
    if (last_rise_source != 0 && source != last_rise_source && rise_fall_before >= 0.0) begin
      gap = $rtoi((core_edge_time - rise_fall_before) * 1000.0 + 0.5);
      if (gap < min_gap_ps) begin
        min_gap_ps = gap;
      end
      if (gap <= GAP_LIMIT_PS) begin
        fail($sformatf("clk_core low for only %0d ps before clk_%s takes over", gap, (source == 1) ? "a" : "b"));
      end
    end
    last_rise_source = source;
  endfunction

  // Values settle at time zero; no clock has an edge before 0.1 ns, so a change at zero is no edge.
  // When clk_a and clk_b rise at the same moment, the high phase's end tells the source: clk_a falls
  // 555 ps after its rise and clk_b 1,111 ps after. A clk_a pulse that starts exactly with a clk_b
  // pulse that leg B passes is then hidden under it, which this bench does not find.
  always @(clk_core) begin
    int phase;
    if ($realtime == 0.0) begin
      core_edge_time = -1.0;
    end else begin
      if (core_edge_time > 0.0) begin
        phase = $rtoi(($realtime - core_edge_time) * 1000.0 + 0.5);
        if (phase < min_phase_ps) begin
          min_phase_ps = phase;
        end
        if (phase < PHASE_LIMIT_PS) begin
          short_phases++;
          fail($sformatf("clk_core phase of %0d ps", phase));
        end
      end
      core_edge_time = $realtime;
      if (clk_core === 1'b1) begin
        rise_ack = pm_low_ack;
        rise_fall_before = core_fall_time;
        if ($realtime == clk_a_rise_time && $realtime == clk_b_rise_time) begin
          core_source = 3;
        end else if ($realtime == clk_a_rise_time) begin
          core_source = 1;
          judge_rise(1);
        end else if ($realtime == clk_b_rise_time) begin
          core_source = 2;
          judge_rise(2);
        end else begin
          core_source = 0;
          fail("clk_core rises with neither clk_a nor clk_b");
        end
      end else if (clk_core === 1'b0) begin
        if (core_source == 3) begin
          if ($realtime == clk_a_fall_time) begin
            core_source = 1;
            core_edge_time = $realtime - (clk_a_fall_time - clk_a_rise_time);
            judge_rise(1);
          end else if ($realtime == clk_b_fall_time) begin
            core_source = 2;
            core_edge_time = $realtime - (clk_b_fall_time - clk_b_rise_time);
            judge_rise(2);
          end else begin
            fail("clk_core high phase from clk_a and clk_b together does not end on either clock's fall");
          end
          core_edge_time = $realtime;
        end else if ((core_source == 1 && $realtime != clk_a_fall_time)
                     || (core_source == 2 && $realtime != clk_b_fall_time)) begin
          fail($sformatf("clk_core high phase from clk_%s does not end on that clock's fall: both legs on",
                         (core_source == 1) ? "a" : "b"));
        end
        core_fall_time = $realtime;
      end else begin
        fail("clk_core is unknown");
      end
    end
  end

  // The acknowledge, once high, answers the request until the request falls. A power-up value of the
  // acknowledge or of leg B's enable may show for a clk_b edge or two while the resets are asserted, so
  // the check starts 70 ns after the last reset release.
  bit ack_seen_high = 0;

  always @(posedge clk_b) begin
    #0.1;
    if ($realtime < release_last + 70.0) begin
      ack_seen_high = 0;
    end else if (pm_low_ack === 1'b1 && pm_low_req === 1'b1) begin
      ack_seen_high = 1;
    end else if (ack_seen_high && pm_low_req === 1'b1) begin
      fail("pm_low_ack fell while pm_low_req stayed high");
      ack_seen_high = 0;
    end else if (pm_low_req !== 1'b1) begin
      ack_seen_high = 0;
    end
  end

  always @(negedge core_reset) begin
    core_left_reset = 1;
    core_reset_fall_time = $realtime;
  end

  // release the three resets at their times
  for (genvar index = 0; index < 3; index++) begin : g_release
    initial begin
      wait (starts_set);
      #(release_time[index]);
      case (index)
        0: rst_core_n = 1'b1;
        1: rst_fab_n = 1'b1;
        default: rst_apb_n = 1'b1;
      endcase
    end
  end

  initial begin
    realtime limit;
    int      edges_b_before;
    test_mode = 1'b0;
    scan_en = 1'b0;
    pm_low_req = 1'b1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_apb_n = 1'b0;
    if ($test$plusargs("early") || $test$plusargs("either")) begin
      realtime base;
      clk_b_start = 0.1 + real'($urandom_range(2200)) / 1000.0;
      if ($test$plusargs("either")) begin
        if ($urandom_range(1) == 0) begin
          clk_a_start = clk_b_start + real'($urandom_range(20000)) / 1000.0 - 10.0;
        end else begin
          clk_a_start = clk_b_start + real'($urandom_range(600000)) / 1000.0 - 300.0;
        end
        if (clk_a_start < 0.1) begin
          clk_a_start = 0.1 + real'($urandom_range(2200)) / 1000.0;
        end
      end else begin
        // half of the runs start clk_a within 10 ns of clk_b, where the legs' power-up values meet
        if ($urandom_range(1) == 0) begin
          clk_a_start = clk_b_start + 1.0 + real'($urandom_range(9000)) / 1000.0;
        end else begin
          clk_a_start = clk_b_start + 1.0 + real'($urandom_range(299000)) / 1000.0;
        end
      end
      base = clk_b_start + 30.0 + real'($urandom_range(350000)) / 1000.0;
      release_last = 0.0;
      foreach (release_time[index]) begin
        release_time[index] = base + real'($urandom_range(20000)) / 1000.0;
        if (release_time[index] > release_last) begin
          release_last = release_time[index];
        end
      end
    end
    $display("MUX POWERUP: clk_b starts at %.3f ns, clk_a at %.3f ns; rst_core_n, rst_fab_n and rst_apb_n rise at %.3f, %.3f and %.3f ns",
             clk_b_start, clk_a_start, release_time[0], release_time[1], release_time[2]);
    starts_set = 1;

    // 40 clk_a edges after clk_a has started and the resets are released, the request falls between edges
    wait (clk_a_rise_time > 0.0);
    wait ($realtime > release_last);
    repeat (40) @(posedge clk_a);
    #0.2;
    pm_low_req = 1'b0;
    request_fell = 1;
    limit = $realtime + 2000.0;
    while (pm_low_ack !== 1'b0 && $realtime < limit) begin
      #1.0;
    end
    if (pm_low_ack !== 1'b0) begin
      fail("pm_low_ack still high 2 us after pm_low_req fell");
    end
    limit = $realtime + 2000.0;
    while (!(core_source == 1 && clk_core === 1'b1) && $realtime < limit) begin
      #0.1;
    end
    if (core_source != 1) begin
      fail("clk_core does not follow clk_a 2 us after pm_low_ack fell");
    end

    // clk_a alone from here on
    edges_b_before = core_edges_b;
    #500.0;
    if (core_edges_b != edges_b_before) begin
      fail("clk_core still takes edges of clk_b in FULL");
    end
    if (core_reset !== 1'b0) begin
      fail("core_reset is not low 500 ns after clk_core follows clk_a");
    end
    $display("MUX POWERUP: clk_core edges from clk_a %0d, from clk_b %0d, shortest phase %0d ps, shortest change of source %0d ps, core_reset last fell at %.3f ns",
             core_edges_a, core_edges_b, min_phase_ps, min_gap_ps, core_reset_fall_time);
    if (errors == 0) begin
      $display("MUX POWERUP PASS");
    end else begin
      $display("MUX POWERUP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
