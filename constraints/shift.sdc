# Wuppertal-SQF, SHIFT mode (ps, fF)

# clock ports, all from the tester
create_clock -name clk_a -period 10000 [get_ports clk_a]
create_clock -name clk_b -period 10000 [get_ports clk_b]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name pclk -period 10000 [get_ports pclk]

# clk_core at the clock mux output
# test_mode forces leg A on through its clock gate's test enable and leg B off, so the mux output
# carries clk_a and clk_core is generated there from clk_a.
set mux_output [get_pins u_clock_reset/u_clock_or/u_or/Y]
create_generated_clock -name clk_core -source [get_ports clk_a] -master_clock clk_a -divide_by 1 $mux_output

# forwarded clocks
create_generated_clock -name clk_core_north -source $mux_output -master_clock clk_core -divide_by 1 [get_ports clk_core_north]
create_generated_clock -name clk_core_south -source $mux_output -master_clock clk_core -divide_by 1 [get_ports clk_core_south]

# uncertainty
set_clock_uncertainty -setup 67 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester holds the clock bypass and scan_en high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# outside drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their own delays carry twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram_32x46 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# scan ports against their chain's shift clock
source /opt/signoff/sdc.tcl
set chain 0
foreach clock {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab clk_fab pclk clk_a clk_b} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 5000 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max 5000 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
  incr chain
}

# functional ports, each against its interface clock
set core_inputs [get_ports {db_valid db_qid[*] db_tail[*] rd_ready cpl_valid cpl_tag[*] cpl_beat[*] cpl_data[*] ent_ready}]
set core_outputs [get_ports {db_ready rd_valid rd_addr[*] rd_len[*] rd_tag[*] rd_func[*] ent_valid ent_data[*] ent_qid[*] hd_valid hd_qid[*] hd_head[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set fabric_inputs [get_ports {fab_in_data[*] fab_in_ctl[*]}]
set fabric_outputs [get_ports {fab_out_data[*] fab_out_ctl[*]}]
set_input_delay -clock clk_core 0 $core_inputs
set_output_delay -clock clk_core 0 $core_outputs
set_input_delay -clock pclk 0 $apb_inputs
set_output_delay -clock pclk 0 $apb_outputs
set_input_delay -clock clk_fab 0 $fabric_inputs
set_output_delay -clock clk_fab 0 $fabric_outputs

# scan_en selects every register's scan input, so no register takes a functional input, and the
# functional outputs carry shift data that the outside does not read.
set_false_path -from [concat $core_inputs $apb_inputs $fabric_inputs]
set_false_path -to [concat $core_outputs $apb_outputs $fabric_outputs]

# asynchronous ports
# pm_low_req and the resets enter synchronizers and, through the clock mux's power-up hold, the enable of
# leg A's clock gate, which they change only at power-up or while leg A's enable is low (make
# mux-model). The power manager synchronizes pm_low_ack. Their wire delay is bounded to
# a shift period and their hold checks are cut.
set asynchronous_inputs [get_ports {pm_low_req rst_core_n rst_fab_n rst_apb_n}]
set_max_delay 10000 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
set_max_delay 10000 -ignore_clock_latency -to [get_ports pm_low_ack]
set_false_path -hold -to [get_ports pm_low_ack]

# clock domain crossings
# The functional crossings stay in the netlist during shift. They enter synchronizers or qualified
# registers whose scan input is selected, or leg A's clock gate, which test_mode holds open, so their
# wire delay is bounded to a shift period and their hold checks are cut.
foreach {launch capture} {
  clk_a    clk_b
  clk_b    clk_a
  clk_a    clk_core
  clk_b    clk_core
  pclk     clk_core
  clk_core pclk
} {
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
