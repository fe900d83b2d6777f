-- Wuppertal-SQF clock mux handshake model
--
-- Left out: test mode, the hold counts and the core reset chain. The edges of
-- clk_a and clk_b come in any order that keeps to their rates: at most one
-- clk_b edge between two clk_a edges (555 ps apart) and at most three clk_a
-- edges between two clk_b edges (1,111 ps apart, three allowing for drift).
-- Every phase and drift is covered, as are faster or slower clocks within
-- those limits. pm_low_req and rst_core_n change at any moment between edges.
-- A first synchronizer flop whose input changed since its last edge takes
-- either the value at that edge or the new one. A gate passes a high phase
-- exactly when its enable was 1 at the rising edge that starts it, as the
-- latch is closed while the clock is high.
--
-- The settle shift register is kept as a count of the ones shifted in since
-- its last 0, held at SETTLE_LENGTH (16, as in the RTL), so the window is full
-- exactly when the register is all ones. The clear is a handshake of its own
-- (leg B's clear, leg A's answer). Leg B may raise it again only after leg A's
-- answer to the last one has fallen, which the 16 clk_b edges of a new window
-- ensure under the rate limits; with a window of 2 the search finds leg B
-- taking the old answer for the new clear and both legs turning on.
--
-- rst_fab_n and rst_apb_n enter the mux only through its power-up terms. They
-- are one input here, other_resets (both asserted), which leg B takes through
-- one synchronizer; the RTL has one for each, and leg B's term needs both. The
-- integration notes let all three resets be asserted together only once
-- pm_low_req has been steady for 40 ns and pm_low_ack equals it, and keep
-- pm_low_req steady while they are; the input rules keep to that, with 40 ns
-- taken as REQUEST_STEADY clk_b rising edges. With pm_low_ack equal to the
-- request alone, a request lowered and raised again before leg B saw it fall
-- let the resets meet leg B halfway through its return.
--
-- To end in minutes, a run lets pm_low_req change at most REQUEST_CHANGES times,
-- rst_core_n at most RESET_CHANGES times and other_resets at most OTHER_CHANGES
-- times, at any moments, so the check is bounded in the number of input
-- changes, not in time. The handover check (COUNT_ROUNDS) is off in the bounded
-- run.

-- Every check is made under the rate limits. The phase check counts edges of
-- the new leg's own clock, so its bound holds in time without them: a first
-- pulse at the second rising edge after the other leg's last pulse ended
-- starts at least one own period later (1,111 ps on clk_a, 2,222 ps on
-- clk_b). The handover check counts rounds in which each clock has risen at
-- least once, and needs the rate limits, as does the clear, which counts
-- clk_b edges only.

const
  SETTLE_LENGTH : 16;
  ROUND_LIMIT : 17;
  COUNT_ROUNDS : false;
  REQUEST_CHANGES : 4;
  RESET_CHANGES : 2;
  OTHER_CHANGES : 2;
  POWERUP_LENGTH : 4;
  REQUEST_STEADY : 12;

type
  rise_count_t : 0..2;
  a_edge_count_t : 0..3;
  b_edge_count_t : 0..1;
  settle_count_t : 0..SETTLE_LENGTH;
  round_t : 0..ROUND_LIMIT;
  request_changes_t : 0..REQUEST_CHANGES;
  reset_changes_t : 0..RESET_CHANGES;
  other_changes_t : 0..OTHER_CHANGES;
  powerup_count_t : 0..POWERUP_LENGTH;
  steady_count_t : 0..REQUEST_STEADY;

var
  -- clocks and asynchronous inputs
  clk_a : boolean;
  clk_b : boolean;
  pm_low_req : boolean;
  rst_core_n : boolean;
  other_resets : boolean;

  -- leg A
  leg_a_reset_first : boolean;
  leg_a_reset_n : boolean;
  leg_a_request_first : boolean;
  leg_a_low_request : boolean;
  leg_a_return_first : boolean;
  leg_a_sees_return : boolean;
  leg_a_clear_first : boolean;
  leg_a_sees_clear : boolean;
  leg_a_answer : boolean;
  leg_a_enable : boolean;
  leg_a_released : boolean;
  pulse_a : boolean;

  -- leg B
  leg_b_reset_first : boolean;
  leg_b_reset_n : boolean;
  leg_b_others_first : boolean;
  leg_b_others_seen : boolean;
  leg_b_powerup_settle : powerup_count_t;
  leg_b_request_first : boolean;
  leg_b_low_request : boolean;
  leg_b_release_first : boolean;
  leg_b_sees_release : boolean;
  leg_b_answer_first : boolean;
  leg_b_sees_answer : boolean;
  leg_b_answered : boolean;
  leg_b_settle : settle_count_t;
  leg_b_clear : boolean;
  leg_b_enable : boolean;
  leg_b_returned : boolean;
  leg_b_holds_a : boolean;
  pm_low_ack : boolean;
  pulse_b : boolean;

  -- synchronizer inputs at the last rising edge of the capturing clock
  reset_at_a_edge : boolean;
  request_at_a_edge : boolean;
  return_at_a_edge : boolean;
  clear_at_a_edge : boolean;
  reset_at_b_edge : boolean;
  others_at_b_edge : boolean;
  request_at_b_edge : boolean;
  release_at_b_edge : boolean;
  answer_at_b_edge : boolean;

  -- edges since the other clock's last edge
  a_edges_since_b_edge : a_edge_count_t;
  b_edges_since_a_edge : b_edge_count_t;

  -- observers
  a_rises_since_b_pulse : rise_count_t;
  b_rises_since_a_pulse : rise_count_t;
  rose_a : boolean;
  rose_b : boolean;
  stable_rounds : round_t;
  request_changes : request_changes_t;
  reset_changes : reset_changes_t;
  other_changes : other_changes_t;
  request_steady : steady_count_t;

-- first synchronizer flop
function capture(old : boolean; new : boolean; take_new : boolean) : boolean;
begin
  if take_new then
    return new;
  end;
  return old;
end;

-- leg A's gate is held off straight from the ports while all three resets are
-- asserted and pm_low_req is high
function powerup_hold() : boolean;
begin
  return !rst_core_n & other_resets & pm_low_req;
end;

-- leg B's view of the same, through its synchronizers, and the term that acts once that view has
-- held at POWERUP_LENGTH edges before this one (a count, like the clear's window)
function leg_b_powerup_seen() : boolean;
begin
  return !leg_b_reset_n & leg_b_others_seen & leg_b_low_request;
end;

function leg_b_powerup() : boolean;
begin
  return leg_b_powerup_settle = POWERUP_LENGTH & leg_b_powerup_seen();
end;

-- all three resets asserted while a switch may be under way, which the integration notes rule out
function all_resets_allowed(reset_n : boolean; others : boolean) : boolean;
begin
  return reset_n | !others | (request_steady = REQUEST_STEADY & pm_low_req = pm_low_ack);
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
  if COUNT_ROUNDS & rose_a & rose_b then
    rose_a := false;
    rose_b := false;
    if stable_rounds < ROUND_LIMIT then
      stable_rounds := stable_rounds + 1;
    end;
  end;
end;

ruleset reset_new : boolean; request_new : boolean; return_new : boolean;
        clear_new : boolean do
  rule "clk_a rises"
    !clk_a & a_edges_since_b_edge < 3
  ==>
  var
    enable_next : boolean;
    released_next : boolean;
    answer_next : boolean;
  begin
    enable_next := !leg_a_released & !leg_a_low_request;
    released_next := !leg_a_sees_clear & !leg_a_sees_return
                   & (leg_a_released | (leg_a_low_request & !leg_a_enable));
    answer_next := leg_a_sees_clear & !leg_a_released;

    -- close the gate latch on the old enable
    clk_a := true;
    a_edges_since_b_edge := a_edges_since_b_edge + 1;
    b_edges_since_a_edge := 0;
    pulse_a := leg_a_enable & !leg_b_holds_a & !powerup_hold();

    -- shift the synchronizers
    leg_a_reset_n := leg_a_reset_first;
    leg_a_reset_first := capture(reset_at_a_edge, rst_core_n, reset_new);
    leg_a_low_request := leg_a_request_first;
    leg_a_request_first := capture(request_at_a_edge, pm_low_req, request_new);
    leg_a_sees_return := leg_a_return_first;
    leg_a_return_first := capture(return_at_a_edge, leg_b_returned, return_new);
    leg_a_sees_clear := leg_a_clear_first;
    leg_a_clear_first := capture(clear_at_a_edge, leg_b_clear, clear_new);
    reset_at_a_edge := rst_core_n;
    request_at_a_edge := pm_low_req;
    return_at_a_edge := leg_b_returned;
    clear_at_a_edge := leg_b_clear;

    -- update the handshake
    leg_a_enable := enable_next;
    leg_a_released := released_next;
    leg_a_answer := answer_next;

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

ruleset reset_new : boolean; request_new : boolean; release_new : boolean;
        answer_new : boolean; others_new : boolean do
  rule "clk_b rises"
    !clk_b & b_edges_since_a_edge = 0
  ==>
  var
    enable_next : boolean;
    returned_next : boolean;
    ack_next : boolean;
    holds_next : boolean;
    answered_next : boolean;
    held_off : boolean;
    window : boolean;
    powerup : boolean;
    clear_next : boolean;
    settle_next : settle_count_t;
  begin
    powerup := leg_b_powerup();
    held_off := leg_b_clear | (leg_b_sees_answer & leg_b_answered);
    answered_next := !powerup & (leg_b_clear | leg_b_answered) & leg_b_sees_answer;
    window := leg_b_settle = SETTLE_LENGTH & !leg_b_reset_n & !leg_b_low_request;
    enable_next := leg_b_low_request
                 & (powerup | (!held_off & !leg_b_returned & (leg_b_sees_release | leg_b_enable)));
    returned_next := !powerup & !held_off & leg_b_sees_release
                   & (leg_b_returned | (!leg_b_low_request & !leg_b_enable));
    clear_next := !powerup & (window | (leg_b_clear & !leg_b_sees_answer));
    ack_next := leg_b_low_request & leg_b_enable;
    holds_next := enable_next | leg_b_enable;

    -- count the edges since pm_low_req last changed
    if request_steady < REQUEST_STEADY then
      request_steady := request_steady + 1;
    end;

    -- count the edges with the power-up view seen
    if leg_b_powerup_seen() then
      if leg_b_powerup_settle < POWERUP_LENGTH then
        leg_b_powerup_settle := leg_b_powerup_settle + 1;
      end;
    else
      leg_b_powerup_settle := 0;
    end;

    -- count the edges with the reset and FULL seen
    settle_next := 0;
    if !leg_b_reset_n & !leg_b_low_request then
      settle_next := leg_b_settle;
      if settle_next < SETTLE_LENGTH then
        settle_next := settle_next + 1;
      end;
    end;

    -- close the gate latch on the old enable
    clk_b := true;
    b_edges_since_a_edge := 1;
    a_edges_since_b_edge := 0;
    pulse_b := leg_b_enable;

    -- shift the synchronizers
    leg_b_reset_n := leg_b_reset_first;
    leg_b_reset_first := capture(reset_at_b_edge, rst_core_n, reset_new);
    leg_b_others_seen := leg_b_others_first;
    leg_b_others_first := capture(others_at_b_edge, other_resets, others_new);
    leg_b_low_request := leg_b_request_first;
    leg_b_request_first := capture(request_at_b_edge, pm_low_req, request_new);
    leg_b_sees_release := leg_b_release_first;
    leg_b_release_first := capture(release_at_b_edge, leg_a_released, release_new);
    leg_b_sees_answer := leg_b_answer_first;
    leg_b_answer_first := capture(answer_at_b_edge, leg_a_answer, answer_new);
    reset_at_b_edge := rst_core_n;
    others_at_b_edge := other_resets;
    request_at_b_edge := pm_low_req;
    release_at_b_edge := leg_a_released;
    answer_at_b_edge := leg_a_answer;

    -- update the handshake and the clear
    leg_b_clear := clear_next;
    leg_b_settle := settle_next;
    leg_b_enable := enable_next;
    leg_b_returned := returned_next;
    leg_b_holds_a := holds_next;
    leg_b_answered := answered_next;
    pm_low_ack := ack_next;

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
  request_changes < REQUEST_CHANGES & (rst_core_n | !other_resets)
==>
begin
  request_changes := request_changes + 1;
  request_steady := 0;
  pm_low_req := !pm_low_req;
  stable_rounds := 0;
  rose_a := false;
  rose_b := false;
end;

rule "rst_core_n toggles"
  reset_changes < RESET_CHANGES & all_resets_allowed(!rst_core_n, other_resets)
==>
begin
  reset_changes := reset_changes + 1;
  rst_core_n := !rst_core_n;
end;

rule "rst_fab_n and rst_apb_n toggle"
  other_changes < OTHER_CHANGES & all_resets_allowed(rst_core_n, !other_resets)
==>
begin
  other_changes := other_changes + 1;
  other_resets := !other_resets;
end;

-- start in FULL with leg A running and every flop settled
startstate
begin
  clk_a := false;
  clk_b := false;
  pm_low_req := false;
  rst_core_n := true;
  other_resets := false;

  leg_a_reset_first := true;
  leg_a_reset_n := true;
  leg_a_request_first := false;
  leg_a_low_request := false;
  leg_a_return_first := false;
  leg_a_sees_return := false;
  leg_a_clear_first := false;
  leg_a_sees_clear := false;
  leg_a_answer := false;
  leg_a_enable := true;
  leg_a_released := false;
  pulse_a := false;

  leg_b_reset_first := true;
  leg_b_reset_n := true;
  leg_b_others_first := false;
  leg_b_others_seen := false;
  leg_b_powerup_settle := 0;
  leg_b_request_first := false;
  leg_b_low_request := false;
  leg_b_release_first := false;
  leg_b_sees_release := false;
  leg_b_answer_first := false;
  leg_b_sees_answer := false;
  leg_b_answered := false;
  leg_b_settle := 0;
  leg_b_clear := false;
  leg_b_enable := false;
  leg_b_returned := false;
  leg_b_holds_a := false;
  pm_low_ack := false;
  pulse_b := false;

  reset_at_a_edge := true;
  request_at_a_edge := false;
  return_at_a_edge := false;
  clear_at_a_edge := false;
  reset_at_b_edge := true;
  others_at_b_edge := false;
  request_at_b_edge := false;
  release_at_b_edge := false;
  answer_at_b_edge := false;

  a_edges_since_b_edge := 0;
  b_edges_since_a_edge := 0;
  a_rises_since_b_pulse := 2;
  b_rises_since_a_pulse := 2;
  rose_a := false;
  rose_b := false;
  stable_rounds := 0;
  request_changes := 0;
  reset_changes := 0;
  other_changes := 0;
  request_steady := REQUEST_STEADY;
end;

-- A gate is armed while it passes a pulse, and while its clock is low with the enable set, as it
-- then passes the next high phase. Both armed at once means two pulses closer than a period of
-- the later one, whatever the phase of the clocks.
invariant "never both gates armed"
  !((pulse_a | (!clk_a & leg_a_enable)) & (pulse_b | (!clk_b & leg_b_enable)));

invariant "never both gated clocks high"
  !(pulse_a & pulse_b);

-- Leg B's hold on leg A's gate crosses into clk_a without a synchronizer. It must never change
-- the gate's enable in a handshake started from reset: leg A's enable is low while it is held.
invariant "leg B holds leg A's gate only while leg A's enable is low"
  !(leg_a_enable & leg_b_holds_a);

-- Leg B's enable holds itself once on. It must never need to: leg B sees the release while it is on.
invariant "leg B sees the release while its enable is high"
  !(leg_b_enable & !leg_b_sees_release);

-- Leg B takes an answer only to its own clear. It must never see one otherwise.
invariant "leg B sees leg A's answer only while its clear is up or answered"
  !(leg_b_sees_answer & !leg_b_clear & !leg_b_answered);

invariant "pm_low_ack low while leg A passes a pulse"
  !(pm_low_ack & pulse_a);

-- The power-up hold enters leg A's gate straight from the ports. It must never change the gate's
-- enable in a run from reset: leg A's enable is low while the ports hold it.
invariant "the power-up hold only while leg A's enable is low"
  !(powerup_hold() & leg_a_enable);

-- Leg B's power-up term must change nothing in a run from reset: while it is high, leg B already
-- drives clk_core as the handshake has it, with no return, clear or answer up.
invariant "leg B's power-up term only while leg B drives clk_core from a settled handshake"
  !leg_b_powerup()
  | (leg_b_enable & leg_b_sees_release & !leg_b_returned & !leg_b_clear & !leg_b_answered);

-- The requested leg must own clk_core, alone, after ROUND_LIMIT rounds with the request unchanged.
invariant "requested leg runs alone after the stable rounds"
  stable_rounds < ROUND_LIMIT
  | (pm_low_req & leg_b_enable & !leg_a_enable)
  | (!pm_low_req & leg_a_enable & !leg_b_enable);
