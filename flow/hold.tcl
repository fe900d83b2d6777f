# Hold repair at the fast corner

set stage_input $::env(FLOW_DIR)/results/5_1_cts.odb
set corners {FF}
source flow/load.tcl

# Estimate the clock wires, as in the tree stage, before the constraints pick each clock's reference
# register nearest its mean arrival: read over ideal clocks with no parasitics, they picked it from
# arrivals without any clock wire.
set_wire_rc -clock -layer M2
set_propagated_clock [all_clocks]
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
read_sdc constraints/full.sdc
unset_case_analysis [get_ports scan_en]

# Leave the fabric inputs to the ECO. Their hold rests on stage A's clock arrival against the
# reference register, and this stage estimates every clock wire on M2, which suits the leaf nets but
# not the trunk nets that the router keeps on M4 to M7. In r7, stage A's trunk net read 102 ps at FF,
# and the repair put 2,700 buffers into stage A's fence (80 % full), where global routing then stalled.
set_false_path -hold -from [get_ports {fab_in_data[*] fab_in_ctl[*]}]

# report the start
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# The margin covers the error of the clock arrival estimate, 9.2 ps rms against r5's extraction with
# the clock wires on M2 (runs/r6.rst); what the routed parasitics leave is repaired by the ECO on
# extracted parasitics. The margin sets the buffer count: on r7's tree database, 564 endpoints were
# below 0 ps at FF, 1,279 below 10, 2,618 below 20 and 7,745 below 30, and with 30 ps the stage
# inserted 12,104 buffers (r7) and 12,845 (r9), 5.1 % and 5.4 % of the design's area. The platform's clock wire estimate gave the same counts within 1 %.
#
# The clk_core ports keep 30 ps. The ECO cannot repair their hold, because its session loads both
# corners (flow/eco.tcl), so their paths are given 20 ps more here: the minimum input and output
# delays, 0 in constraints/full.sdc, are set to -20 ps for this repair.
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -min -20 \
  [get_ports {db_valid db_qid[*] db_tail[*] rd_ready cpl_valid cpl_tag[*] cpl_beat[*] cpl_data[*] ent_ready}]
set_output_delay {*}$core_outside -min -20 \
  [get_ports {db_ready rd_valid rd_addr[*] rd_len[*] rd_tag[*] rd_func[*] ent_valid ent_data[*] ent_qid[*] hd_valid hd_qid[*] hd_head[*]}]
repair_timing -hold -hold_margin 10 -max_utilization 72 -max_buffer_percent 30

# SHIFT over FULL in the same session. FULL cuts the scan_in ports (set_false_path -from scan_in), so
# their paths into each chain's first flip-flop were repaired by no stage, and r4's routed layout
# missed SHIFT hold on them by up to 78.5 ps at SS and 58.9 ps at FF: the ports are timed from their
# clock's mean arrival, and a first flip-flop late on its tree needs the difference as data delay.
# SHIFT's own constraints are read over FULL's and FULL's cut of the scan inputs is removed; FULL's
# other exceptions touch only crossings and asynchronous ports, which no scan path uses. The margin
# at FF covers SS, where the clock tree and the added buffers are slower by about the same ratio.
read_sdc constraints/shift.sdc
unset_path_exceptions -from [get_ports {scan_in[*]}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Hold: SHIFT at FF before repair"
report_worst_slack -min
report_tns -min
# The scan inputs keep 30 ps, by minimum input delays of -20 ps against each chain's clock, in the
# order of constraints/shift.sdc; the other shift paths take the FULL pass's 10 ps. With 30 ps on every
# path, the pass found 6,039 endpoints on r7's tree database, nearly all QN to SI hops that the FULL
# pass had left between 10 and 30 ps, and stopped at its buffer limit (RSZ-0060).
set chain 0
foreach clock {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab clk_fab pclk clk_a clk_b} {
  set_input_delay {*}[at_mean_arrival $clock] -min -20 [get_ports scan_in\[$chain\]]
  incr chain
}
if {[llength [get_ports {scan_in[*]}]] != $chain} {
  error "the hold stage names $chain scan chains, the design has [llength [get_ports {scan_in[*]}]]"
}
repair_timing -hold -hold_margin 10 -max_utilization 72 -max_buffer_percent 5

# legalize and report
join_fence_groups
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
puts "Hold: SHIFT at FF after repair"
report_worst_slack -min
report_tns -min

write_db $results/5_cts.odb
