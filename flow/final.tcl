# Fill and final views

# the routed database (FINAL_INPUT=5_2_route) or the ECO's after the port hold stage (5_4_hold), as
# the Makefile chooses
set stage_input $::env(FLOW_DIR)/results/$::env(FINAL_INPUT).odb
source flow/load.tcl

# Fill the rows. Each gap takes fillers of its neighbours' threshold voltage, so every flavor is listed.
set fillers {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
report_design_area

# write the final database, DEF and netlist
write_db $results/final.odb
write_def $results/6_final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v
