// Clock mux, forwarded clocks and resets

module sqf_clock_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_fab,
  input  logic pclk,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic pm_low_req,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic rst_apb_n,
  output logic clk_core,
  output logic clk_core_north,
  output logic clk_core_south,
  output logic pm_low_ack,
  output logic core_reset,
  output logic fab_reset,
  output logic apb_reset
);

  // leg and core reset counts
  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  logic leg_a_enable;
  logic leg_b_enable;
  logic leg_a_released;
  logic leg_b_returned;
  logic leg_a_hold;
  logic leg_b_hold;
  logic leg_a_sees_clear;
  logic leg_b_clear;
  logic leg_b_held_off;

  // leg A synchronizers
  logic leg_a_reset_n;
  logic leg_a_low_request;
  logic leg_a_sees_return;

  sqf_synchronizer u_leg_a_reset_sync (
    .clk      (clk_a),
    .data_in  (rst_core_n),
    .data_out (leg_a_reset_n)
  );

  sqf_synchronizer u_leg_a_request_sync (
    .clk      (clk_a),
    .data_in  (pm_low_req),
    .data_out (leg_a_low_request)
  );

  sqf_synchronizer u_leg_a_other_sync (
    .clk      (clk_a),
    .data_in  (leg_b_returned),
    .data_out (leg_a_sees_return)
  );

  // leg B synchronizers
  logic leg_b_reset_n;
  logic leg_b_low_request;
  logic leg_b_sees_release;

  sqf_synchronizer u_leg_b_reset_sync (
    .clk      (clk_b),
    .data_in  (rst_core_n),
    .data_out (leg_b_reset_n)
  );

  sqf_synchronizer u_leg_b_request_sync (
    .clk      (clk_b),
    .data_in  (pm_low_req),
    .data_out (leg_b_low_request)
  );

  sqf_synchronizer u_leg_b_other_sync (
    .clk      (clk_b),
    .data_in  (leg_a_released),
    .data_out (leg_b_sees_release)
  );

  // Power-up: every register of the mux powers up at an unknown value, and the integration notes hold
  // all three resets asserted and pm_low_req high from power-up. While the ports say so, leg A's gate
  // is held off straight from the ports, with no register between, so that no power-up value of leg A
  // passes a clk_a pulse; and leg B, once it has seen the same through its synchronizers at five
  // clk_b edges in a row, takes clk_core and clears its side of the handshake and of the clear, so that
  // leg A releases and answers nothing. clk_core thus runs from clk_b alone through a power-up reset,
  // and the handshake leaves it in the state that LOW has after a switch. A reset of one domain alone
  // leaves both terms low. After power-up the ports show this only while all three resets are asserted
  // in LOW, where leg A's enable is already low and leg B already drives clk_core, so the terms change
  // nothing there (make mux-model checks both); the integration notes keep all three resets from being
  // asserted together while a switch is under way. The five edges keep leg B from acting on views of
  // the three resets that its synchronizers take at different edges, when one reset rises as another
  // falls.
  logic       leg_b_fab_reset_n;
  logic       leg_b_apb_reset_n;
  logic       leg_b_powerup_seen;
  logic [3:0] leg_b_powerup_settle;
  logic       leg_b_powerup;
  logic       powerup_hold;

  sqf_synchronizer u_leg_b_fab_reset_sync (
    .clk      (clk_b),
    .data_in  (rst_fab_n),
    .data_out (leg_b_fab_reset_n)
  );

  sqf_synchronizer u_leg_b_apb_reset_sync (
    .clk      (clk_b),
    .data_in  (rst_apb_n),
    .data_out (leg_b_apb_reset_n)
  );

  assign leg_b_powerup_seen = ~leg_b_reset_n & ~leg_b_fab_reset_n & ~leg_b_apb_reset_n & leg_b_low_request;

  always_ff @(posedge clk_b) begin
    leg_b_powerup_settle <= {leg_b_powerup_settle[2:0], leg_b_powerup_seen};
  end

  assign leg_b_powerup = &leg_b_powerup_settle & leg_b_powerup_seen;
  assign powerup_hold = ~rst_core_n & ~rst_fab_n & ~rst_apb_n & pm_low_req;

  // Ownership of clk_core passes between the legs by a four-phase handshake, so the two legs never
  // decide on their own views of pm_low_req at the same time. Leg A releases clk_core one edge after
  // its enable has fallen, and leg B may turn on only while it sees the release and has not returned
  // clk_core. Leg B returns it one edge after its own enable has fallen, and leg A takes it back
  // only then. Each handover thus waits for the other leg's last pulse to end, and a request that
  // is withdrawn early still completes the handover to leg B and back, with no pulse from clk_b.
  always_ff @(posedge clk_a) begin
    leg_a_enable <= ~leg_a_released & ~leg_a_low_request;
  end

  always_ff @(posedge clk_a) begin
    leg_a_released <= ~leg_a_sees_clear & ~leg_a_sees_return
                    & (leg_a_released | (leg_a_low_request & ~leg_a_enable));
  end

  logic leg_b_enable_next;
  logic leg_b_holds_a;

  // Leg B turns on only while it sees the release, and once on it stays on until it sees the request
  // fall. In a handshake started from reset leg B sees the release for as long as its enable is high
  // (make mux-model checks it), so the second term changes nothing there. At power-up leg A's
  // synchronizers hold their power-up values for their first two clk_a edges, and can clear a release
  // that leg B already drives on; leg A then releases again, as the request is high, and leg B keeps
  // clk_core and pm_low_ack meanwhile.
  assign leg_b_enable_next = leg_b_low_request
                           & (leg_b_powerup
                              | (~leg_b_held_off & ~leg_b_returned & (leg_b_sees_release | leg_b_enable)));

  always_ff @(posedge clk_b) begin
    leg_b_enable <= leg_b_enable_next;
  end

  // Leg B holds leg A's gate off from the edge at which its enable rises until one edge after it has
  // fallen, so until leg B's last high phase has ended. In a handshake started from reset leg A's
  // enable is already low over that whole time (make mux-model checks it), so the term changes nothing
  // there. It acts at power-up, where the two legs' registers can disagree: clk_a is stopped, leg B may
  // drive clk_core, and leg A's enable may have powered up high; when clk_a starts, leg A passes no
  // pulse until leg B has let clk_core go. The register is a single flop, so its crossing into leg A's
  // gate has no combinational hazard.
  always_ff @(posedge clk_b) begin
    leg_b_holds_a <= leg_b_enable_next | leg_b_enable;
  end

  always_ff @(posedge clk_b) begin
    leg_b_returned <= ~leg_b_powerup & ~leg_b_held_off & leg_b_sees_release
                    & (leg_b_returned | (~leg_b_low_request & ~leg_b_enable));
  end

  // Clear the handshake in a long core reset with FULL requested, so that every register of the mux
  // is known after reset in a four-state simulation. The clear is a handshake of its own. Leg B
  // raises it once it has seen the reset and FULL for 16 clk_b edges, and from then on keeps its
  // enable and its return low. Leg A, once it sees the clear, takes clk_core back and answers. Leg B
  // lowers the clear once it sees the answer and the window has ended, and holds its side low until
  // it sees the answer fall, by when its view of the release is leg A's. Leg A thus takes clk_core
  // only while leg B is held off, and leg B starts again from a handshake that matches leg A's.
  logic [15:0] leg_b_settle;
  logic        leg_b_window;
  logic        leg_b_sees_answer;
  logic        leg_b_answered;
  logic        leg_a_answer;

  always_ff @(posedge clk_b) begin
    leg_b_settle <= {leg_b_settle[14:0], ~leg_b_reset_n & ~leg_b_low_request};
  end

  assign leg_b_window = &leg_b_settle & ~leg_b_reset_n & ~leg_b_low_request;

  always_ff @(posedge clk_b) begin
    leg_b_clear <= ~leg_b_powerup & (leg_b_window | (leg_b_clear & ~leg_b_sees_answer));
  end

  // Leg B takes leg A's answer only as an answer to its own clear: the answer holds it off while the
  // clear is up or has been answered. In a handshake started from reset leg A answers only a clear
  // (make mux-model checks that leg B sees an answer only then), so this changes nothing there. At
  // power-up leg A's clear synchronizer holds its power-up value until clk_a has run, and the answer
  // that it can give when clk_a starts does not turn off a leg B that drives clk_core.
  always_ff @(posedge clk_b) begin
    leg_b_answered <= ~leg_b_powerup & (leg_b_clear | leg_b_answered) & leg_b_sees_answer;
  end

  assign leg_b_held_off = leg_b_clear | (leg_b_sees_answer & leg_b_answered);

  sqf_synchronizer u_leg_a_clear_sync (
    .clk      (clk_a),
    .data_in  (leg_b_clear),
    .data_out (leg_a_sees_clear)
  );

  always_ff @(posedge clk_a) begin
    leg_a_answer <= leg_a_sees_clear & ~leg_a_released;
  end

  sqf_synchronizer u_leg_b_answer_sync (
    .clk      (clk_b),
    .data_in  (leg_a_answer),
    .data_out (leg_b_sees_answer)
  );

  // hold counts, running while the leg drives clk_core or is not the requested one
  logic [3:0] leg_a_count;
  logic [3:0] leg_b_count;

  always_ff @(posedge clk_a) begin
    if (!leg_a_reset_n) begin
      leg_a_count <= HOLD_CYCLES;
    end else if (leg_a_count != '0 && (leg_a_enable || leg_a_low_request)) begin
      leg_a_count <= leg_a_count - 4'd1;
    end
  end

  always_ff @(posedge clk_a) begin
    leg_a_hold <= ~leg_a_reset_n | (leg_a_count != '0);
  end

  always_ff @(posedge clk_b) begin
    if (!leg_b_reset_n) begin
      leg_b_count <= HOLD_CYCLES;
    end else if (leg_b_count != '0 && (leg_b_enable || !leg_b_low_request)) begin
      leg_b_count <= leg_b_count - 4'd1;
    end
  end

  always_ff @(posedge clk_b) begin
    leg_b_hold <= ~leg_b_reset_n | (leg_b_count != '0);
  end

  // The acknowledge follows leg B's enable one clk_b edge later, while leg B sees the request, so it
  // is high only while leg B's gate passes clk_b. Leg B's enable falls at the edge at which leg B sees
  // the request fall, and the acknowledge with it. The acknowledge holds no state of its own, so a
  // power-up value is gone at the first clk_b edge.
  always_ff @(posedge clk_b) begin
    pm_low_ack <= leg_b_low_request & ~test_mode & leg_b_enable;
  end

  // leg gates, test mode runs leg A alone
  logic leg_a_gate_enable;
  logic leg_b_gate_enable;
  logic gated_clk_a;
  logic gated_clk_b;

  assign leg_a_gate_enable = leg_a_enable & ~leg_b_holds_a & ~powerup_hold;
  assign leg_b_gate_enable = leg_b_enable & ~test_mode;

  sqf_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (leg_a_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk_a)
  );

  sqf_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (leg_b_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk_b)
  );

  // mux output and forwarded clocks
  sqf_clock_or u_clock_or (
    .clk_in_a (gated_clk_a),
    .clk_in_b (gated_clk_b),
    .clk_out  (clk_core)
  );

  sqf_clock_buffer u_buffer_north (
    .clk_in  (clk_core),
    .clk_out (clk_core_north)
  );

  sqf_clock_buffer u_buffer_south (
    .clk_in  (clk_core),
    .clk_out (clk_core_south)
  );

  // core reset sources
  logic core_reset_n_seen;
  logic core_hold_a_seen;
  logic core_hold_b_seen;
  logic core_low_request;

  sqf_synchronizer u_core_reset_sync (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_reset_n_seen)
  );

  sqf_synchronizer u_core_hold_a_sync (
    .clk      (clk_core),
    .data_in  (leg_a_hold),
    .data_out (core_hold_a_seen)
  );

  sqf_synchronizer u_core_hold_b_sync (
    .clk      (clk_core),
    .data_in  (leg_b_hold),
    .data_out (core_hold_b_seen)
  );

  sqf_synchronizer u_core_request_sync (
    .clk      (clk_core),
    .data_in  (pm_low_req),
    .data_out (core_low_request)
  );

  // The legs' holds keep a core reset going until the requested leg has driven clk_core for its
  // count; they never start one. A leg whose clock stops before its synchronizer sees rst_core_n rise
  // keeps its hold high until that clock runs again, long after the core has left that reset on the
  // other leg, so the core takes a hold only while it is still in reset. Of the two, it takes only
  // the requested leg's: the other leg's count may be loaded while its clock is stopped. The core
  // count bridges a switch that moves the request to a leg whose hold has already ended.
  logic       core_running;
  logic       core_reset_load;
  logic [3:0] core_count;

  assign core_reset_load = ~core_reset_n_seen
                         | (~core_running & core_hold_a_seen & ~core_low_request)
                         | (~core_running & core_hold_b_seen & core_low_request);

  always_ff @(posedge clk_core) begin
    if (core_reset_load) begin
      core_count <= HOLD_CYCLES;
    end else if (core_count != '0) begin
      core_count <= core_count - 4'd1;
    end
  end

  // Keep the register active low, so that a simulation that starts from zero starts in reset.

  always_ff @(posedge clk_core) begin
    core_running <= ~(core_reset_load | (core_count != '0));
  end

  assign core_reset = ~core_running;

  // fabric and APB resets
  logic fab_reset_n_seen;
  logic apb_reset_n_seen;

  sqf_synchronizer u_fab_reset_sync (
    .clk      (clk_fab),
    .data_in  (rst_fab_n),
    .data_out (fab_reset_n_seen)
  );

  sqf_synchronizer u_apb_reset_sync (
    .clk      (pclk),
    .data_in  (rst_apb_n),
    .data_out (apb_reset_n_seen)
  );

  assign fab_reset = ~fab_reset_n_seen;
  assign apb_reset = ~apb_reset_n_seen;

endmodule
