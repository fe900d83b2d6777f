# Global placement and electrical repair

set stage_input $::env(FLOW_DIR)/results/3_scan.odb
source flow/load.tcl

# Leave scan_en free, so that repair buffers its tree and times the scan paths. The modes of
# sign-off hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Every port meets a buffer next to its pin. Ports under case analysis are skipped by buffer_ports.
buffer_ports -inputs -outputs

# timing and routability driven global placement
global_placement -timing_driven -routability_driven -density 0.62

# slew, capacitance and fanout, with the scan enable tree among them
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
# connect the new cells to the supplies
global_connect
report_design_area

write_db $results/4_1_global.odb
