# Detailed placement and timing repair

set stage_input $::env(FLOW_DIR)/results/4_1_global.odb
source flow/load.tcl

# Leave scan_en free, so that repair buffers its tree and times the scan paths. The modes of
# sign-off hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# legalize
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# Repair setup with a 5 ps margin, then legalize the new and resized cells.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
# connect the new cells to the supplies
global_connect
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/4_place.odb
