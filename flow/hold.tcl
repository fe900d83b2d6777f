# Hold repair at the fast corner

set stage_input $::env(FLOW_DIR)/results/5_1_cts.odb
set corners {FF}
source flow/load.tcl

unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
read_sdc constraints/full.sdc
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5

# report the start
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# The 15 ps margin leaves room for the routed parasitics. The SRAM inputs need most of the buffers,
# for their 50 ps hold.
repair_timing -hold -hold_margin 15 -max_utilization 72 -max_buffer_percent 30

# legalize and report
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min

write_db $results/5_cts.odb
