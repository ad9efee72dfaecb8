# ------------------------------------------------------------------
# eco.tcl - hold repair on the routed database
# ------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step    $::env(ECO_STEP)

# ------------------------------------------------------------------
# Apply the planned swaps
# ------------------------------------------------------------------

# Extraction drops the detailed router's patches from the database (run 07 lost 23,716 M2 minimum-area patches
# so), so the swaps are planned on an extracted copy and applied here to the routed database as it was written.
if {$step eq "apply"} {
    read_db $results/5_route.odb
    set block [ord::get_db_block]
    set handle [open $results/5_eco_swaps.txt]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 2} continue
        lassign $line name master
        set inst [$block findInst $name]
        set new  [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $new eq "NULL"} { error "eco: can't swap $name to $master" }
        $inst swapMaster $new
        incr count
    }
    close $handle
    puts "eco: $count cells swapped"
    write_db $results/5_eco.odb
    exit
}

# The flow's extraction read hold within 0.1 ps of the sign-off command's on run 06.
set eco_hold_margin 3.0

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

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's via resistances (ohm per cut), as the platform's estimates use them; the technology LEF has none.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef -corner ss $results/5_eco.spef
read_spef -corner ff $results/5_eco.spef

proc hold_slack {corner} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
}

proc setup_slack {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

proc summary {} {
    return [format "hold %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS" [hold_slack ss] [hold_slack ff] [setup_slack]]
}

set file [open $reports/5_eco.rpt w]
puts $file "Before the ECO: [summary]"
close $file
puts "before eco: [summary]"

# ------------------------------------------------------------------
# Vt swaps on short hold paths
# ------------------------------------------------------------------

# The three Vt flavours of a cell share one layout but for their implant layers, so a swap to a slower flavour
# needs no routing. Each hold path short of the margin gets its cells swapped, from the endpoint back, while the
# worst setup slack does not fall; a detailed route on the routed database would route every net again.
proc slower {master} {
    if {[regexp {^(.+)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.+)_ASAP7_75t_L$}  $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

proc swap {inst master} {
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} { return 0 }
    $inst swapMaster $new
    return 1
}

set swaps {}
for {set round 0} {$round < 8} {incr round} {
    # Path objects do not outlive a swap, so each short path is read as a list of instance names first.
    set paths {}
    foreach corner {ff ss} {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_hold_margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
            # The path's pins run from the endpoint back to the clock port; the data part ends at the launching
            # flop's clock pin.
            set names {}
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin is_register_clock]} break
                if {[get_property $pin direction] ne "output"} continue
                lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
            }
            lappend paths $names
        }
    }
    if {![llength $paths]} break

    set changed 0
    foreach names $paths {
        set setup_before [setup_slack]
        foreach name $names {
            set inst   [$block findInst $name]
            set master [[$inst getMaster] getName]
            set target [slower $master]
            if {$target eq ""} continue
            if {![swap $inst $target]} continue
            if {[setup_slack] < min($setup_before, 40.0)} {
                swap $inst $master
                continue
            }
            set first [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $master}]
            dict set swaps $name [list $first $target]
            incr changed
            break
        }
    }
    puts "eco round $round: [llength $paths] short hold paths, $changed cells swapped; [summary]"
    if {!$changed} break
}

set short [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
puts "after eco: [dict size $swaps] cells swapped to a slower Vt; [summary]; $short endpoints below zero hold"

set file [open $reports/5_eco.rpt a]
puts $file "After the ECO: [summary]"
puts $file "[dict size $swaps] cells swapped to a slower Vt, $short endpoints below zero hold\n"
dict for {name change} $swaps { puts $file [format "%-60s %s" $name $change] }
puts $file ""
close $file
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/5_eco.rpt

set handle [open $results/5_eco_swaps.txt w]
dict for {name change} $swaps { puts $handle [list $name [lindex $change 1]] }
close $handle
