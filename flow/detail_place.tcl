# ------------------------------------------------------------------
# detail_place.tcl - legalization, supply check and timing report
# ------------------------------------------------------------------

set stage_input $::env(FLOW_BUILD)/3_1_global_place.odb
source $::env(FLOW_SOURCE)/load.tcl

# ==================================================================
# Legalization
# ==================================================================
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# ==================================================================
# Supply connectivity
# ==================================================================
# The platform gives M8 and M9 no resistance, so the extraction rules' values are set for the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

# ==================================================================
# Timing at SS
# ==================================================================
estimate_parasitics -placement
set report [file join $::env(FLOW_BUILD) 3_2_detail_place.timing.rpt]
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_BUILD)/3_2_detail_place.odb
