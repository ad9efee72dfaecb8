# ------------------------------------------------------------------
# finish.tcl - fill, final views, parasitics and reports
# ------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

define_corners ss ff
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner ss $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner ff $file }

read_db $results/5_eco.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

# Plain fillers only, because decaps placed after routing can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v

# The kit's via resistances (ohm per cut), as the platform's estimates use them; the technology LEF has none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

read_spef -corner ss $results/6_final.spef
read_spef -corner ff $results/6_final.spef

set file $reports/6_final.rpt
report_worst_slack -max > $file
report_tns              >> $file
report_clock_skew       >> $file
report_checks -path_delay max -scenes ss -group_path_count 5 >> $file
report_checks -path_delay min -scenes ff -group_path_count 5 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area      >> $file
foreach corner {ss ff} {
    puts "hold slack $corner       [format %7.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]] ps"
}
report_worst_slack -max
report_tns
