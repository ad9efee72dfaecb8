# ------------------------------------------------------------------
# eco.tcl - hold repair on the routed database
# ------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The flow's extraction read hold within 0.1 ps of the sign-off command's on run 06.
set eco_hold_margin 4.0

define_corners ss ff
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner ss $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner ff $file }

read_db $results/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Shift paths are repaired too; the sign-off modes fix scan_en.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's via resistances (ohm per cut), as the platform's estimates use them; the technology LEF has none.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

proc extract {name} {
    global results via_ohms
    dict for {layer ohms} $via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/$name.spef
    read_spef -corner ss $results/$name.spef
    read_spef -corner ff $results/$name.spef
}

proc hold_slack {corner} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
}

proc setup_slack {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

extract 5_eco_before
set before [dict create ss [hold_slack ss] ff [hold_slack ff] setup [setup_slack]]
puts [format "before eco: hold %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS" \
    [dict get $before ss] [dict get $before ff] [dict get $before setup]]

set file [open $reports/5_eco.rpt w]
puts $file [format "Before the ECO: hold %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS" \
    [dict get $before ss] [dict get $before ff] [dict get $before setup]]
puts $file "Hold paths before the ECO (flow extraction, FF)"
close $file
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $file

# With nothing to repair, the routed database passes through unchanged.
if {min([dict get $before ss], [dict get $before ff]) >= $eco_hold_margin} {
    puts "eco: hold has $eco_hold_margin ps or more at both corners, nothing to repair"
    write_db $results/5_eco.odb
    exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Every present cell is locked, so that the detailed placer moves only the new delay cells.
set status {}
set masters {}
foreach inst [$block getInsts] {
    dict set status  [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The layers of route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1 -verbose

foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
check_placement -verbose

# Nets whose pins changed lose their wires, so that the routers lay them again.
set added   {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set touched {}
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

set drc_report $reports/5_eco_drc.rpt
if {[catch {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
} message]} {
    puts "eco: detailed route stopped: $message"
    exit 1
}
set markers 0
if {[file exists $drc_report]} {
    set handle  [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco routing violations [format %5d $markers]"
if {$markers > 0} {
    write_db $results/5_eco_failed.odb
    exit 1
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

extract 5_eco_after
puts [format "after eco: hold %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS" \
    [hold_slack ss] [hold_slack ff] [setup_slack]]
set file [open $reports/5_eco.rpt a]
puts $file [format "\nECO: %d cells added, %d resized, %d nets rerouted; hold %.1f ps at SS, %.1f ps at FF; setup %.1f ps" \
    [llength $added] [llength $resized] [dict size $touched] [hold_slack ss] [hold_slack ff] [setup_slack]]
puts $file "Hold paths after the ECO (flow extraction, FF)"
close $file
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/5_eco.rpt

write_db $results/5_eco.odb
