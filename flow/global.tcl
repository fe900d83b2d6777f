# Global placement and electrical repair

set stage_input $::env(FLOW_DIR)/results/3_scan.odb
source flow/load.tcl

# Leave scan_en free, so that repair buffers its tree and times the scan paths. Sign-off's modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# buffer the ports
buffer_ports -inputs -outputs

# place for timing and routability
global_placement -timing_driven -routability_driven -density 0.62

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# legalize, so that the checks see cells on rows and out of the keep-outs
detailed_placement
global_connect
report_design_area

write_db $results/4_1_global.odb
