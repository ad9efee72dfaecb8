# ------------------------------------------------------------------
# route.tcl - global and detailed routing
# ------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step    $::env(ROUTE_STEP)

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

if {$step eq "detailed"} {
    read_db $results/5_grt.odb
    set_routing_layers -signal M2-M7 -clock M4-M7

    set drc_report $reports/5_route_drc.rpt
    if {[catch {
        detailed_route \
            -output_drc           $drc_report \
            -droute_end_iter      64 \
            -drc_report_iter_step 10 \
            -verbose              1
    } message]} {
        puts "detailed route stopped: $message"
        exit 1
    }

    # ASAP7 has no antenna rules, so this normally finds nothing.
    if {[check_antennas -report_file $reports/5_route_antennas.log]} {
        repair_antennas
        detailed_route -output_drc $drc_report -verbose 1
        check_antennas -report_file $reports/5_route_antennas.log
    }

    set markers 0
    if {[file exists $drc_report]} {
        set handle  [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "routing violations  [format %7d $markers]"
    write_db $results/5_route.odb
    exit
}

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------

define_corners ss ff
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner ss $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner ff $file }

read_db $results/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M1 holds the cells' pins and rails, and M8 and M9 carry the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
if {[catch {
    global_route \
        -congestion_iterations  50 \
        -congestion_report_file $reports/5_grt_congestion.rpt \
        -verbose
} message]} {
    puts "global route left overflow, stopping before detailed routing: $message"
    puts "congestion report: $reports/5_grt_congestion.rpt"
    write_db $results/5_grt_failed.odb
    exit 1
}

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt

# The frozen design must keep 40 ps at SS for the kit update. Global-route parasitics read setup 32 ps worse
# than the routed extraction in run 06 (+7.6 against +39.9 ps), so repair aims 30 ps above zero here.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 30 -verbose

# Vt swaps in setup repair spend the SLVT share, which the specification caps at 32% of
# the cells. Above 30%, cells with slack to spare go back to a slower Vt.
proc slvt_share {} {
    set total 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match CORE_WELLTAP* [$master getType]]} continue
        incr total
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [expr {100.0 * $slvt / $total}]
}
puts "slvt share          [format %7.2f [slvt_share]] %"
if {[slvt_share] > 30.0} {
    repair_timing -recover_power 100 -verbose
    puts "slvt share          [format %7.2f [slvt_share]] % after recovery"
}

repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_timing.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

if {[check_antennas -report_file $reports/5_grt_antennas.log]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
set file $reports/5_grt.rpt
report_worst_slack -max > $file
report_tns              >> $file
report_clock_skew       >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area      >> $file
foreach corner {ss ff} {
    puts "hold slack $corner       [format %7.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]] ps"
}
report_worst_slack -max
report_tns

write_guides $results/5_route.guide
write_db $results/5_grt.odb
