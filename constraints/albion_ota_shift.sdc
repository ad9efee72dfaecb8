# ------------------------------------------------------------------
# albion_ota_shift.sdc - scan shift mode constraints
# ------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty.

# ==================================================================
# clk_main
# ==================================================================
create_clock -name clk_main -period 10000 [get_ports clk_main]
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
# Scan shift is on: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ==================================================================
# Boundary
# ==================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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
# The link ports keep their functional budgets, which the slower shift clock covers with room.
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
# The tester drives and strobes the chains at 100 MHz with half a period each way.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$main_outside -max 5000 $scan_inputs
set_input_delay  {*}$main_outside -min 0    $scan_inputs
set_output_delay {*}$main_outside -max 5000 $scan_outputs
set_output_delay {*}$main_outside -min 0    $scan_outputs

# ==================================================================
# Clock-domain crossings
# ==================================================================
# Both clocks come from the tester at 10 ns in one phase, so they are timed together and every scan chain crossing,
# which passes through a lockup latch into a scan input, keeps its setup and hold checks. In this mode every flop
# takes its scan input and every clock gate is open, so the functional crossings end on D and enable pins that
# capture nothing. Their hold checks from clk_reg into clk_main are removed, because the clk_main tree's longer
# insertion delay fails them with no effect on the chains.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
set gate_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*"] -filter "name == ENA"]
set_false_path -hold -from [get_clocks clk_reg] -through [concat $scan_data_pins $gate_enable_pins] \
    -to [get_clocks clk_main]

# ==================================================================
# Resets
# ==================================================================
# Both resets are asynchronous and reach the logic only through their reset synchronizers, which clear at once and
# release on a clock edge. Each pin is referred to its own clock, its paths keep the functional bound of one
# clk_main period, and its hold and removal checks are removed because the pin has no timing relation to either
# clock.
set_input_delay {*}$main_outside 0 [get_ports rst_main_n]
set_input_delay {*}$reg_outside  0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_main_n rst_reg_n}]
set_max_delay -ignore_clock_latency 1162.57 -from $reset_ports
set_false_path -hold -from $reset_ports
