include = "signoff/sqf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# scan ports in SHIFT: half of the 10 ns shift cycle outside the block
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan stitching after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains after synthesis; functional mode holds scan_en and test_mode low"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_apb_n", "pm_low_req"]
to = ["u_clock_reset.u_gate_a.u_icg.ENA"]
reason = "the clock mux's power-up hold: while all three resets are asserted and pm_low_req is high, as the integration notes have them from power-up, leg A's clock gate is held off straight from the ports, so that no power-up value of leg A's registers passes clk_a; after power-up the ports show this only while all three are asserted in LOW, which the integration notes allow only with no switch under way, and make mux-model checks that leg A's enable is then low, so the hold never changes the gate's enable; make mux-powerup runs the power-up from zeros, ones and 500 random states in each of three orders of the clocks and resets"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_apb_n"]
reason = "each reset port is asynchronous and enters only the two-flop synchronizers of the domains it resets"

[[crossing]]
scheme = "synchroniser"
from = ["pm_low_req"]
reason = "the power manager's low-power request is asynchronous and enters a two-flop synchronizer in each clock leg and in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.leg_a_hold", "u_clock_reset.leg_b_hold", "u_clock_reset.leg_a_released", "u_clock_reset.leg_b_returned", "u_clock_reset.leg_b_clear", "u_clock_reset.leg_a_answer"]
reason = "the leg hold counts, the two sides of the clock mux's ownership handshake and the two sides of its clear are levels that enter two-flop synchronizers of clk_core and of the other leg; each leg turns on only after it sees the other side's level, the bench's switch run withdraws requests before their acknowledge under free-running clocks, and make mux-model checks the handshake and its clear exhaustively for up to four request and two reset changes"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.leg_b_holds_a"]
reason = "leg B's hold on leg A's clock gate enters that gate's enable through an AND with leg A's own enable, with no synchronizer; make mux-model checks that in a handshake started from reset leg A's enable is low whenever the hold is high, so the gate's enable never changes with it; it acts only on power-up states in which the legs' registers disagree, which make mux-powerup runs from zeros, ones and 500 random states in each of three orders of the clocks and resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.request", "u_apb_registers.u_receiver.acknowledge"]
reason = "the command request and its acknowledge are toggles of a four-phase handshake between pclk and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.u_receiver.busy"]
reason = "the receiver's busy level, high in clk_core from taking a command until it completes, enters a two-flop synchronizer in pclk and is only read back in COMMAND, so that a command taken before an APB reset still reads busy"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.base_high", "u_apb_registers.base_low", "u_apb_registers.queue_class", "u_apb_registers.queue_func", "u_apb_registers.queue_qid", "u_apb_registers.queue_size", "u_apb_registers.request_op", "u_apb_registers.weights"]
reason = "command fields stay unchanged in pclk from the request until the acknowledge returns, and clk_core captures them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.u_receiver.answer_result", "u_apb_registers.u_receiver.answer_error"]
reason = "the command result stays unchanged in clk_core until the next request, and pclk reads it only after the synchronized acknowledge"
