# Wuppertal-SQF, LOW mode (ps, fF)

# clock ports
# clk_a is stopped outside while the block runs on clk_b, but its leg must still be timed for the
# switch back to FULL.
create_clock -name clk_a -period 1111 [get_ports clk_a]
create_clock -name clk_b -period 2222 [get_ports clk_b]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name pclk -period 10000 [get_ports pclk]

# clk_core at the clock mux output
# The mux output carries clk_b in LOW, so clk_core is generated there from clk_b and the tree below
# the mux times against it. The cell is the OR gate that joins the two gated legs.
set mux_output [get_pins u_clock_reset/u_clock_or/u_or/Y]
create_generated_clock -name clk_core -source [get_ports clk_b] -master_clock clk_b -divide_by 1 $mux_output

# forwarded clocks
create_generated_clock -name clk_core_north -source $mux_output -master_clock clk_core -divide_by 1 [get_ports clk_core_north]
create_generated_clock -name clk_core_south -source $mux_output -master_clock clk_core -divide_by 1 [get_ports clk_core_south]

# uncertainty
set_clock_uncertainty -setup 67 [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift and the test bypass are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# port budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fab]
set apb_outside [at_mean_arrival pclk]

# north: doorbells and host reads
set north_inputs [get_ports {db_valid db_qid[*] db_tail[*] rd_ready}]
set north_outputs [get_ports {db_ready rd_valid rd_addr[*] rd_len[*] rd_tag[*] rd_func[*]}]
set_input_delay {*}$core_outside -max 900 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 900 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# north: completions
set completion_inputs [get_ports {cpl_valid cpl_tag[*] cpl_beat[*] cpl_data[*]}]
set_input_delay {*}$core_outside -max 1000 $completion_inputs
set_input_delay {*}$core_outside -min 0 $completion_inputs

# south: entries
set entry_outputs [get_ports {ent_valid ent_data[*] ent_qid[*]}]
set_input_delay {*}$core_outside -max 1000 [get_ports ent_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ent_ready]
set_output_delay {*}$core_outside -max 1000 $entry_outputs
set_output_delay {*}$core_outside -min 0 $entry_outputs

# south: head reports
set head_outputs [get_ports {hd_valid hd_qid[*] hd_head[*]}]
set_output_delay {*}$core_outside -max 1220 $head_outputs
set_output_delay {*}$core_outside -min 0 $head_outputs

# south: APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# south: scan ports, each against its chain's clock
set chain 0
foreach clock {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab clk_fab pclk clk_a clk_b} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside 0 [get_ports scan_out\[$chain\]]
  incr chain
}

# With scan_en low no register takes its scan input, so the scan inputs have no functional path. The
# scan outputs are gated by scan_en and stay low, so they need no exception.
set_false_path -from [get_ports {scan_in[*]}]

# west and east: buffer fabric
set fabric_inputs [get_ports {fab_in_data[*] fab_in_ctl[*]}]
set fabric_outputs [get_ports {fab_out_data[*] fab_out_ctl[*]}]
set_input_delay {*}$fabric_outside -max 500 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 500 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# asynchronous ports
# pm_low_req and the resets enter synchronizers and, through the clock mux's power-up hold, the enable of
# leg A's clock gate, which they change only at power-up or while leg A's enable is low (make
# mux-model). The power manager synchronizes pm_low_ack. Their wire delay is bounded to
# the fastest period in the block and their hold checks are cut.
set asynchronous_inputs [get_ports {pm_low_req rst_core_n rst_fab_n rst_apb_n}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
set_max_delay 1000 -ignore_clock_latency -to [get_ports pm_low_ack]
set_false_path -hold -to [get_ports pm_low_ack]

# clock domain crossings
# Each crossing enters a two-flop synchronizer or a register qualified by one, except leg B's hold on
# leg A's clock gate, which is high only while leg A's enable is low (make mux-model). Its wire delay is
# bounded to one period of the faster clock, clock latency aside, and its hold check is cut. Leg A's and leg B's hold counts enter
# the core reset synchronizers in both modes, whichever leg drives clk_core.
foreach {launch capture bound} {
  clk_a    clk_b    1111
  clk_b    clk_a    1111
  clk_a    clk_core 1111
  clk_b    clk_core 2222
  pclk     clk_core 2222
  clk_core pclk     2222
} {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
