# ------------------------------------------------------------------
# global_place.tcl - timing-driven global placement and repair
# ------------------------------------------------------------------

set stage_input $::env(FLOW_BUILD)/2_2_scan.odb
source $::env(FLOW_SOURCE)/load.tcl

# ==================================================================
# Routing layers
# ==================================================================
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ==================================================================
# Global placement
# ==================================================================
# The cells fill well under half of the area left by the macros, so the target density is kept near the
# starting utilization to hold the units together.
global_placement -density 0.55 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# ==================================================================
# Ports and electrical repair
# ==================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ==================================================================
# Timing
# ==================================================================
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_BUILD)/3_1_global_place.odb
