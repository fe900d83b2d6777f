-- Clock mux model of the handshake at 6603228
--
-- The enables as they were before the four-phase handshake: each leg waits
-- for a synchronized copy of the other leg's state and also takes the other
-- leg's enable directly. The direct term is captured like a synchronizer's
-- first flop, since it comes from the other clock. Clocks, inputs and checks
-- are those of model/clock_mux.m, and leg A's reset synchronizer is kept, as
-- its enable takes the reset. The checker must fail here.

const
  ROUND_LIMIT : 17;

type
  rise_count_t : 0..2;
  a_edge_count_t : 0..3;
  b_edge_count_t : 0..1;
  round_t : 0..ROUND_LIMIT;

var
  -- clocks and asynchronous inputs
  clk_a : boolean;
  clk_b : boolean;
  pm_low_req : boolean;
  rst_core_n : boolean;

  -- leg A
  leg_a_request_first : boolean;
  leg_a_low_request : boolean;
  leg_a_other_first : boolean;
  leg_a_sees_b : boolean;
  leg_a_reset_first : boolean;
  leg_a_reset_n : boolean;
  leg_a_enable : boolean;
  pulse_a : boolean;

  -- leg B
  leg_b_request_first : boolean;
  leg_b_low_request : boolean;
  leg_b_other_first : boolean;
  leg_b_sees_a : boolean;
  leg_b_reset_first : boolean;
  leg_b_reset_n : boolean;
  leg_b_enable : boolean;
  leg_b_selected : boolean;
  pm_low_ack : boolean;
  pulse_b : boolean;

  -- inputs from the other domain at the last rising edge of the capturing clock
  request_at_a_edge : boolean;
  selected_at_a_edge : boolean;
  reset_at_a_edge : boolean;
  b_enable_at_a_edge : boolean;
  request_at_b_edge : boolean;
  a_enable_at_b_edge : boolean;
  reset_at_b_edge : boolean;

  -- edges since the other clock's last edge
  a_edges_since_b_edge : a_edge_count_t;
  b_edges_since_a_edge : b_edge_count_t;

  -- observers
  a_rises_since_b_pulse : rise_count_t;
  b_rises_since_a_pulse : rise_count_t;
  rose_a : boolean;
  rose_b : boolean;
  stable_rounds : round_t;

-- first synchronizer flop
function capture(old : boolean; new : boolean; take_new : boolean) : boolean;
begin
  if take_new then
    return new;
  end;
  return old;
end;

function count_rise(count : rise_count_t) : rise_count_t;
begin
  if count < 2 then
    return count + 1;
  end;
  return count;
end;

-- close a round once both clocks have risen
procedure close_round();
begin
  if rose_a & rose_b then
    rose_a := false;
    rose_b := false;
    if stable_rounds < ROUND_LIMIT then
      stable_rounds := stable_rounds + 1;
    end;
  end;
end;

ruleset request_new : boolean; other_new : boolean; reset_new : boolean;
        direct_new : boolean do
  rule "clk_a rises"
    !clk_a & a_edges_since_b_edge < 3
  ==>
  var
    b_enable_seen : boolean;
  begin
    b_enable_seen := capture(b_enable_at_a_edge, leg_b_enable, direct_new);

    -- gate latch closes on the old enable
    clk_a := true;
    a_edges_since_b_edge := a_edges_since_b_edge + 1;
    b_edges_since_a_edge := 0;
    pulse_a := leg_a_enable;
    leg_a_enable := leg_a_reset_n & !leg_a_low_request & !leg_a_sees_b & !b_enable_seen;

    -- synchronizers
    leg_a_low_request := leg_a_request_first;
    leg_a_request_first := capture(request_at_a_edge, pm_low_req, request_new);
    leg_a_sees_b := leg_a_other_first;
    leg_a_other_first := capture(selected_at_a_edge, leg_b_selected, other_new);
    leg_a_reset_n := leg_a_reset_first;
    leg_a_reset_first := capture(reset_at_a_edge, rst_core_n, reset_new);
    request_at_a_edge := pm_low_req;
    selected_at_a_edge := leg_b_selected;
    reset_at_a_edge := rst_core_n;
    b_enable_at_a_edge := leg_b_enable;

    -- check the gap behind leg B's last pulse
    a_rises_since_b_pulse := count_rise(a_rises_since_b_pulse);
    assert !pulse_a | a_rises_since_b_pulse = 2
      "leg A pulse within one clk_a period of leg B's last pulse";

    rose_a := true;
    close_round();
  end;
end;

rule "clk_a falls"
  clk_a & a_edges_since_b_edge < 3
==>
begin
  clk_a := false;
  a_edges_since_b_edge := a_edges_since_b_edge + 1;
  b_edges_since_a_edge := 0;
  if pulse_a then
    b_rises_since_a_pulse := 0;
  end;
  pulse_a := false;
end;

ruleset request_new : boolean; other_new : boolean; reset_new : boolean;
        direct_new : boolean do
  rule "clk_b rises"
    !clk_b & b_edges_since_a_edge = 0
  ==>
  var
    a_enable_seen : boolean;
    enable_next : boolean;
    ack_next : boolean;
  begin
    a_enable_seen := capture(a_enable_at_b_edge, leg_a_enable, direct_new);
    enable_next := leg_b_reset_n & leg_b_low_request & !leg_b_sees_a & !a_enable_seen;
    ack_next := leg_b_low_request & (leg_b_enable | (pm_low_ack & !leg_b_sees_a));

    -- gate latch closes on the old enable
    clk_b := true;
    b_edges_since_a_edge := 1;
    a_edges_since_b_edge := 0;
    pulse_b := leg_b_enable;
    leg_b_selected := leg_b_enable | pm_low_ack;
    leg_b_enable := enable_next;
    pm_low_ack := ack_next;

    -- synchronizers
    leg_b_low_request := leg_b_request_first;
    leg_b_request_first := capture(request_at_b_edge, pm_low_req, request_new);
    leg_b_sees_a := leg_b_other_first;
    leg_b_other_first := capture(a_enable_at_b_edge, leg_a_enable, other_new);
    leg_b_reset_n := leg_b_reset_first;
    leg_b_reset_first := capture(reset_at_b_edge, rst_core_n, reset_new);
    request_at_b_edge := pm_low_req;
    a_enable_at_b_edge := leg_a_enable;
    reset_at_b_edge := rst_core_n;

    -- check the gap behind leg A's last pulse
    b_rises_since_a_pulse := count_rise(b_rises_since_a_pulse);
    assert !pulse_b | b_rises_since_a_pulse = 2
      "leg B pulse within one clk_b period of leg A's last pulse";

    rose_b := true;
    close_round();
  end;
end;

rule "clk_b falls"
  clk_b & b_edges_since_a_edge = 0
==>
begin
  clk_b := false;
  b_edges_since_a_edge := 1;
  a_edges_since_b_edge := 0;
  if pulse_b then
    a_rises_since_b_pulse := 0;
  end;
  pulse_b := false;
end;

rule "pm_low_req toggles"
  true
==>
begin
  pm_low_req := !pm_low_req;
  stable_rounds := 0;
  rose_a := false;
  rose_b := false;
end;

rule "rst_core_n toggles"
  true
==>
begin
  rst_core_n := !rst_core_n;
end;

-- start in FULL with leg A running and every flop settled
startstate
begin
  clk_a := false;
  clk_b := false;
  pm_low_req := false;
  rst_core_n := true;

  leg_a_request_first := false;
  leg_a_low_request := false;
  leg_a_other_first := false;
  leg_a_sees_b := false;
  leg_a_reset_first := true;
  leg_a_reset_n := true;
  leg_a_enable := true;
  pulse_a := false;

  leg_b_request_first := false;
  leg_b_low_request := false;
  leg_b_other_first := true;
  leg_b_sees_a := true;
  leg_b_reset_first := true;
  leg_b_reset_n := true;
  leg_b_enable := false;
  leg_b_selected := false;
  pm_low_ack := false;
  pulse_b := false;

  request_at_a_edge := false;
  selected_at_a_edge := false;
  reset_at_a_edge := true;
  b_enable_at_a_edge := false;
  request_at_b_edge := false;
  a_enable_at_b_edge := true;
  reset_at_b_edge := true;

  a_edges_since_b_edge := 0;
  b_edges_since_a_edge := 0;
  a_rises_since_b_pulse := 2;
  b_rises_since_a_pulse := 2;
  rose_a := false;
  rose_b := false;
  stable_rounds := 0;
end;

-- A gate is armed while it passes a pulse, and while its clock is low with the enable set, as it
-- then passes the next high phase. Both armed at once means two pulses closer than a period of
-- the later one, whatever the phase of the clocks.
invariant "never both gates armed"
  !((pulse_a | (!clk_a & leg_a_enable)) & (pulse_b | (!clk_b & leg_b_enable)));

invariant "never both gated clocks high"
  !(pulse_a & pulse_b);

invariant "pm_low_ack low while leg A passes a pulse"
  !(pm_low_ack & pulse_a);

-- The requested leg must own clk_core, alone, after ROUND_LIMIT rounds with the request unchanged.
invariant "requested leg runs alone after the stable rounds"
  stable_rounds < ROUND_LIMIT
  | (pm_low_req & leg_b_enable & !leg_a_enable)
  | (!pm_low_req & leg_a_enable & !leg_b_enable);
