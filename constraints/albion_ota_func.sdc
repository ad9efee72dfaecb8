# ------------------------------------------------------------------
# albion_ota_func.sdc - functional mode constraints
# ------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty.

# ==================================================================
# clk_main
# ==================================================================
create_clock -name clk_main -period 1162.57 [get_ports clk_main]
set_clock_uncertainty -setup 35 [get_clocks clk_main]
set_clock_uncertainty -hold  8  [get_clocks clk_main]

# ==================================================================
# clk_reg
# ==================================================================
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks clk_reg]
set_clock_uncertainty -hold  8  [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================
# Scan shift is off: the scan flops and clock gates see their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Boundary
# ==================================================================
# Hand-off timing views are written without the driver, whose delay would be counted into every arc.
if {![info exists ::handoff_views] || !$::handoff_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ==================================================================
# Derates
# ==================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==================================================================
# Port budgets
# ==================================================================
source /opt/signoff/sdc.tcl

set main_outside [at_mean_arrival clk_main]
set reg_outside  [at_mean_arrival clk_reg]

# target bins
set tgt_inputs  [get_ports {tgt_valid tgt_first tgt_data[*]}]
set tgt_outputs [get_ports tgt_ready]
set_input_delay  {*}$main_outside -max 410 $tgt_inputs
set_input_delay  {*}$main_outside -min 0   $tgt_inputs
set_output_delay {*}$main_outside -max 410 $tgt_outputs
set_output_delay {*}$main_outside -min 0   $tgt_outputs

# pilot bins
set plt_inputs  [get_ports {plt_valid plt_first plt_data[*]}]
set plt_outputs [get_ports plt_ready]
set_input_delay  {*}$main_outside -max 580 $plt_inputs
set_input_delay  {*}$main_outside -min 0   $plt_inputs
set_output_delay {*}$main_outside -max 580 $plt_outputs
set_output_delay {*}$main_outside -min 0   $plt_outputs

# probe samples to the IFFT
set ifft_inputs  [get_ports ifft_ready]
set ifft_outputs [get_ports {ifft_valid ifft_first ifft_data[*]}]
set_input_delay  {*}$main_outside -max 520 $ifft_inputs
set_input_delay  {*}$main_outside -min 0   $ifft_inputs
set_output_delay {*}$main_outside -max 520 $ifft_outputs
set_output_delay {*}$main_outside -min 0   $ifft_outputs

# register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 5000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# scan ports
# The chains are idle in this mode. Their ports are budgeted at half the clk_main period, as in shift, so that
# every port stays timed.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$main_outside -max 581 $scan_inputs
set_input_delay  {*}$main_outside -min 0   $scan_inputs
set_output_delay {*}$main_outside -max 581 $scan_outputs
set_output_delay {*}$main_outside -min 0   $scan_outputs

# ==================================================================
# Clock-domain crossings
# ==================================================================
# The two clocks are asynchronous and meet only at two-flop synchronizers and at data qualified by a synchronized
# request or acknowledge. The transfer is bounded to one clk_main period so that the qualified data settle before
# the synchronized strobe, and hold has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency 1162.57 -from [get_clocks clk_main] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 1162.57 -from [get_clocks clk_reg] -to [get_clocks clk_main]
set_false_path -hold -from [get_clocks clk_main] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_main]

# ==================================================================
# Resets
# ==================================================================
# Both resets are asynchronous and reach the logic only through their reset synchronizers, which clear at once and
# release on a clock edge. Each pin is referred to its own clock, its paths are bounded to one clk_main period, and
# its hold and removal checks are removed because the pin has no timing relation to either clock.
set_input_delay {*}$main_outside 0 [get_ports rst_main_n]
set_input_delay {*}$reg_outside  0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_main_n rst_reg_n}]
set_max_delay -ignore_clock_latency 1162.57 -from $reset_ports
set_false_path -hold -from $reset_ports
