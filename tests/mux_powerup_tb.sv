// Clock mux power-up from any register state (Verilator)
//
// The power-up of the specification: pm_low_req high from power-up, clk_b running, clk_a stopped low,
// rst_core_n asserted for 30 ns and released before clk_a starts. clk_a starts at 800 ns, and after 40
// of its edges pm_low_req falls. Every register, latch and synchronizer of the mux starts from the
// value that Verilator's +verilator+rand+reset gives: 0 for zeros, 1 for ones, 2 for a random value
// drawn from +verilator+seed.
//
// Checks, from time zero on:
// - every rising edge of clk_core comes from a rising edge of clk_a or of clk_b;
// - pm_low_ack is low at every rising edge of clk_core that comes from clk_a;
// - a high phase of clk_core that starts on one clock ends on the same clock's fall (never both legs);
// - no phase of clk_core is shorter than 555 ps;
// - pm_low_ack, once high after the reset has settled (100 ns), stays high while pm_low_req does;
// - after pm_low_req has fallen, pm_low_ack is low within 2 us and clk_core follows clk_a;
// - core_reset is low 500 ns after clk_core follows clk_a.
`timescale 1ns / 1ps

module mux_powerup_tb;

  localparam realtime CLK_A_HIGH = 0.556;
  localparam realtime CLK_A_LOW = 0.555;
  localparam realtime CLK_B_HALF = 1.1113335;  // 2,222.667 ps, 300 ppm from twice clk_a
  localparam realtime CLK_A_START = 800.3;
  localparam int      PHASE_LIMIT_PS = 555;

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
  int      core_source = 0;  // 1: clk_a, 2: clk_b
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
    #0.7;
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
    #(CLK_A_START);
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

  // clk_core: source of each rising edge, pulses of both legs, phases
  always @(clk_core) begin
    int phase;
    if (core_edge_time >= 0.0) begin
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
      if ($realtime == clk_a_rise_time) begin
        core_source = 1;
        core_edges_a++;
        if (pm_low_ack !== 1'b0) begin
          fail("pm_low_ack is high at a clk_core edge from clk_a");
        end
      end else if ($realtime == clk_b_rise_time) begin
        core_source = 2;
        core_edges_b++;
      end else begin
        core_source = 0;
        fail("clk_core rises with neither clk_a nor clk_b");
      end
    end else if (clk_core === 1'b0) begin
      if ((core_source == 1 && $realtime != clk_a_fall_time) || (core_source == 2 && $realtime != clk_b_fall_time)) begin
        fail($sformatf("clk_core high phase from clk_%s does not end on that clock's fall: both legs on",
                       (core_source == 1) ? "a" : "b"));
      end
    end else begin
      fail("clk_core is unknown");
    end
  end

  // The acknowledge, once high, answers the request until the request falls. A power-up value of the
  // acknowledge or of leg B's enable may show for a clk_b edge or two while rst_core_n is asserted, so
  // the check starts 100 ns in, 70 ns after the reset's release.
  localparam realtime ACK_WATCH = 100.0;
  bit ack_seen_high = 0;

  always @(posedge clk_b) begin
    #0.1;
    if ($realtime < ACK_WATCH) begin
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

  initial begin
    realtime limit;
    int      edges_b_before;
    test_mode = 1'b0;
    scan_en = 1'b0;
    pm_low_req = 1'b1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_apb_n = 1'b0;
    #30.0;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_apb_n = 1'b1;

    // clk_a starts at CLK_A_START; 40 of its edges later the request falls between edges
    wait (clk_a_rise_time > 0.0);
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
    $display("MUX POWERUP: clk_core edges from clk_a %0d, from clk_b %0d, shortest phase %0d ps, core_reset last fell at %.3f ns",
             core_edges_a, core_edges_b, min_phase_ps, core_reset_fall_time);
    if (errors == 0) begin
      $display("MUX POWERUP PASS");
    end else begin
      $display("MUX POWERUP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
