# Timing repair and detailed placement

set stage_input $::env(FLOW_DIR)/results/4_1_global.odb
source flow/load.tcl

# Leave scan_en free, so that repair buffers its tree and times the scan paths. Sign-off's modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# report the start
estimate_parasitics -placement
report_tns
report_wns

# Repair setup to a 5 ps margin; hold waits for the clock tree.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70

# legalize the new and resized cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report the result
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/4_place.odb
