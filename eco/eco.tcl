# ------------------------------------------------------------------
# eco.tcl - kit update ECO on the signed-off database
# ------------------------------------------------------------------
# Extraction drops the detailed router's patches from the database that it runs on, so no session writes a
# database after extracting: start and extract write SPEF only, and the sessions after them read it.

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
set step    $::env(ECO_STEP)
set kit     $::env(ECO_KIT)
file mkdir $reports

foreach file [list $kit/setRC.tcl $kit/rcx_patterns.rules] {
    if {![file exists $file]} { error "eco: $file is missing; eco/derive_kit.py writes it" }
}

# ==================================================================
# Settings
# ==================================================================

# Banned masters, by the kit update's list
set banned_patterns {*xp*_ASAP7_75t_SL FAx1_ASAP7_75t_* MAJx2_ASAP7_75t_* MAJx3_ASAP7_75t_* MAJIxp5_ASAP7_75t_*}

# Every majority cell first becomes an AO222x2 of its own Vt, which is 17 to 25 ps slower than the MAJx2 at SS.
# Where a path then misses setup_margin at SS, the replacements on it go to SLVT, and an SLVT one whose latest
# input arrives early_inputs after the other two becomes an OR2x2 and an AO22x2, through which that input passes
# one stage only (the other two pass an OR2x2 first, about 25 ps in SLVT at SS). Ripple chains of majority
# cells, as in the inversion lane's carries, are so taken back to the speed of MAJx2 in SLVT.
set early_inputs 35.0
set upgrade_rounds 12

# Repair margins. The sessions before the extraction time every net on its global route, which read setup 14 ps
# worse and hold at FF 6 ps better than the updated extraction on the signed-off database.
set setup_margin 5.0
set hold_margin  10.0

# The kit's via resistances (ohm per cut), as flow/finish.tcl sets them; the technology LEF has none.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Report limits: paths with more slack than these are not classified
set setup_window 300.0
set hold_window  100.0

# ==================================================================
# Common procedures
# ==================================================================

proc banned {master} {
    foreach pattern $::banned_patterns {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc is_filler {inst} {
    set master [$inst getMaster]
    return [expr {[$master isFiller] || [string match FILLER* [$master getName]]}]
}

# Libraries, database and constraints, with the flow's conventions (flow/eco.tcl, flow/route.tcl)
proc load_design {odb} {
    define_corners ss ff
    foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner ss $file }
    foreach file $::env(FAST_LIB_FILES) { read_liberty -corner ff $file }
    read_db $odb
    set ::block [ord::get_db_block]

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    # The flow leaves scan_en free so that repair sees the shift paths too; the sign-off modes fix it.
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]

    # Layer RC of the kit update, for the wires that are estimated
    source $::kit/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Repair keeps to the cells that synthesis was allowed to use and never brings back a banned one. Hold buffers
# come from the LVT and RVT delay cells, as in the flow.
proc restrict_cells {} {
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
    foreach pattern $::banned_patterns {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}

proc extract {spef} {
    dict for {layer ohms} $::via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
    write_spef $spef
}

proc read_parasitics {spef} {
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

proc worst {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc summary {} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [worst ss max]
    unset_case_analysis [get_ports scan_en]
    return [format "setup %+.1f ps at SS (func); hold %+.1f ps at SS, %+.1f ps at FF" \
        $setup [worst ss min] [worst ff min]]
}

# Banned instances by master
proc banned_counts {} {
    set counts {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[banned $master]} { dict incr counts $master }
    }
    return $counts
}

proc write_banned {file title counts} {
    set handle [open $file a]
    puts $handle $title
    puts $handle [format "%-12s %-4s %8s" cell Vt count]
    set total 0
    foreach master [lsort [dict keys $counts]] {
        regexp {^(.+)_ASAP7_75t_(\w+)$} $master -> cell vt
        puts $handle [format "%-12s %-4s %8d" $cell $vt [dict get $counts $master]]
        incr total [dict get $counts $master]
    }
    puts $handle [format "%-17s %8d\n" total $total]
    close $handle
    return $total
}

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------

# The specification keeps the ECO margin on the multiplier paths, the coefficient paths and the long wires. A path
# is put in the first class that matches: ports and macro pins first, since the long wires of the floorplan end
# there, then the multipliers (their pipeline rows and products), then the coefficient store and the column
# operands, then the unit of its endpoint.
proc plain {name} { return [string map {\\ ""} $name] }

proc on_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set from  [plain [get_full_name $start]]
    set to    [plain [get_full_name $end]]
    if {[$start is_top_level_port] || [$end is_top_level_port]} { return port }
    if {[on_macro $start] || [on_macro $end]} { return macro }
    if {[string match *product* $to] || [string match */u_mult_*/* $to]} { return multiplier }
    foreach pattern {u_coef_store/* */coef_* */operand_q*} {
        if {[string match $pattern $from] || [string match $pattern $to]} { return coefficient }
    }
    foreach {pattern class} {u_inv/* inversion u_apply/* apply u_pilot_acc/* pilot u_pilot_store/* pilot
                             u_regs/* regs} {
        if {[string match $pattern $to]} { return $class }
    }
    return other
}

set path_class_names {port macro multiplier coefficient inversion apply pilot regs other}

# Worst slack of each class, with the endpoint of that path
proc class_slacks {corner side window} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $window -sort_by_slack] {
        set class [path_class $path_end]
        if {[dict exists $worst $class]} continue
        dict set worst $class [list [get_property $path_end slack] [plain [get_full_name [get_property $path_end endpoint]]]]
    }
    return $worst
}

# Setup at SS in the functional mode and hold at FF with scan_en free, as the repair sees them
proc class_report {title} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [class_slacks ss max $::setup_window]
    unset_case_analysis [get_ports scan_en]
    set hold [class_slacks ff min $::hold_window]
    set lines [list $title [format "%-12s %12s %12s  %s" class "setup SS" "hold FF" "worst setup endpoint"]]
    foreach class $::path_class_names {
        set row [format "%-12s" $class]
        foreach {table window} [list $setup $::setup_window $hold $::hold_window] {
            if {[dict exists $table $class]} {
                append row [format " %12.1f" [lindex [dict get $table $class] 0]]
            } else {
                append row [format " %12s" ">[expr {int($window)}]"]
            }
        }
        if {[dict exists $setup $class]} { append row "  [lindex [dict get $setup $class] 1]" }
        lappend lines $row
    }
    return [join $lines "\n"]
}

# Routed signal wire, in um, from the router's per-net report. Nets that lie within one cell's pins have no route,
# which the report warns of net by net.
proc wire_length {} {
    set file $::reports/eco_wire_length.csv
    suppress_message GRT 239
    report_wire_length -net * -detailed_route -file $file
    unsuppress_message GRT 239
    set handle [open $file]
    gets $handle
    set total 0.0
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] < 3} continue
        set total [expr {$total + [lindex $line 2]}]
    }
    close $handle
    return $total
}

# Logic cells: no fill, taps or macros
proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $inst] || [string match TAPCELL* [$master getName]]} continue
        dict set cells [$inst getName] [$master getName]
    }
    return $cells
}

proc slvt_share {} {
    set total 0
    set slvt 0
    dict for {name master} [cell_list] {
        incr total
        if {[string match *_SL $master]} { incr slvt }
    }
    return [expr {100.0 * $slvt / $total}]
}

# Slew, capacitance and fanout misses at both corners, from the timer's report. sta::max_fanout_violation_count
# crashes (SIGSEGV in CheckFanouts) on a database with a cell swapped in it, so the report is counted instead.
proc electrical {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set counts {slew 0 capacitance 0 fanout 0}
    set section ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} { set section $kind }
        if {[string match *(VIOLATED)* $line]} {
            if {$section eq ""} { error "eco: can't read $file" }
            dict incr counts $section
        }
    }
    close $handle
    return [format "slew, capacitance and fanout violations: %d, %d, %d" {*}[dict values $counts]]
}

proc report_line {text} {
    puts "eco: $text"
    set handle [open $::reports/eco.rpt a]
    puts $handle $text
    close $handle
}

# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

# The master's name without its Vt
proc stem {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" stem
    return $stem
}

proc sta_pin {inst pin} {
    return [get_pins -quiet "[$inst getName]/$pin"]
}
proc setup_slack {inst pin} {
    set found [sta_pin $inst $pin]
    if {![llength $found]} { return 1e9 }
    set slack [get_property $found slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}
proc arrival {inst pin} {
    set found [sta_pin $inst $pin]
    if {![llength $found]} { return -1e9 }
    set late -1e9
    foreach edge {rise fall} {
        set value [get_property $found arrival_max_$edge]
        if {[string is double -strict $value]} { set late [expr {max($late, $value)}] }
    }
    return $late
}

# The structures, as lists of {master-stem output-pin output-net {pin net ...}}. Nets a, b and c are the
# majority inputs, y, con and sn the old outputs, and n and m nets inside the structure.
#   ao222  MAJ(a,b,c) = a.b + a.c + b.c                  one AO222x2
#   ao22   MAJ(a,b,c) = a.b + c.(a + b), c the latest    OR2x2 and AO22x2; c passes one stage
#   aoi22  !MAJ(a,b,c)                                   OR2x2 and AOI22x1
#   fa     con = !MAJ(a,b,c), sn = !(a ^ b ^ c)          OR2x2, AOI22x1, XOR2x1 and XNOR2x1
set structures {
    ao222 {{AO222x2 Y y {A1 a A2 b B1 a B2 c C1 b C2 c}}}
    ao22  {{OR2x2 Y n {A a B b}} {AO22x2 Y y {A1 a A2 b B1 c B2 n}}}
    aoi22 {{OR2x2 Y n {A a B b}} {AOI22x1 Y y {A1 a A2 b B1 c B2 n}}}
    fa    {{OR2x2 Y n {A a B b}} {AOI22x1 Y con {A1 a A2 b B1 c B2 n}}
           {XOR2x1 Y m {A a B b}} {XNOR2x1 Y sn {A m B c}}}
}

proc new_cell {stem vt name module origin orient} {
    set master_name ${stem}_ASAP7_75t_$vt
    if {[banned $master_name]} { error "eco: $master_name is banned" }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { error "eco: can't create $name" }
    if {$module ne "NULL" && $module ne [$::block getTopModule]} { $module addInst $inst }
    $inst setOrient $orient
    $inst setLocation {*}$origin
    $inst setPlacementStatus PLACED
    return $inst
}

# Builds a structure in place of inst. pins maps the structure's nets (a, b, c, y, ...) to the old pins. The
# cell that drives the first old output keeps the old name; the others get a suffix.
proc replace {inst structure vt pins} {
    set name   [$inst getName]
    set module [$inst getModule]
    set origin [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    dict for {key pin} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
        dict set nets $key [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    # An output that drives nothing gets no cells, nor does an inner net that only such cells read.
    set parts {}
    foreach part [dict get $::structures $structure] {
        lassign $part stem output key connections
        if {[dict exists $nets $key] && [dict get $nets $key] eq "NULL"} continue
        lappend parts $part
    }
    set parts [lmap part $parts {
        set key [lindex $part 2]
        if {![dict exists $nets $key] && ![llength [lsearch -all -exact [concat {*}[lmap other $parts {
            lindex $other 3 }]] $key]]} continue
        set part
    }]

    set created {}
    set named 0
    foreach part $parts {
        lassign $part stem output key connections
        set keeps_name [expr {!$named && [dict exists $nets $key]}]
        set cell_name [expr {$keeps_name ? $name : "${name}_eco[llength $created]"}]
        if {$keeps_name} { set named 1 }
        set new [new_cell $stem $vt $cell_name $module $origin $orient]
        lappend created $new
        if {![dict exists $nets $key]} {
            dict set nets $key [odb::dbNet_create $::block "${name}_eco_$key"]
        }
        [$new findITerm $output] connect [dict get $nets $key]
        foreach {pin input} $connections {
            set net [dict get $nets $input]
            if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
        }
    }
    return $created
}

# ==================================================================
# start: the signed-off database under the kit's and the updated extraction
# ==================================================================

if {$step eq "start"} {
    load_design $::env(ECO_START)
    file delete $reports/eco.rpt $reports/eco_banned.rpt
    set handle [open $reports/eco.rpt w]
    puts $handle "Kit update ECO - generated by eco/eco.tcl; do not edit.\n"
    close $handle

    set before [write_banned $reports/eco_banned.rpt "Banned instances in the signed-off database" [banned_counts]]
    report_line "banned instances before the ECO: $before"
    report_line "signal wire length before the ECO: [format %.0f [wire_length]] um"

    read_parasitics $::env(ECO_START_SPEF)
    report_line "signed-off database, kit extraction: [summary]"
    report_line [class_report "\nWorst slack by path class, signed-off database, kit extraction (ps)"]

    extract $eco_dir/eco_start.spef
    read_parasitics $eco_dir/eco_start.spef
    report_line "\nsigned-off database, updated extraction: [summary]"
    report_line [class_report "\nWorst slack by path class, signed-off database, updated extraction (ps)"]

    report_line [electrical $reports/eco_start_electrical.rpt]

    # The start's logic cells, for the count of cells added, removed and resized
    set handle [open $eco_dir/eco_start_cells.txt w]
    dict for {name master} [cell_list] { puts $handle [list $name $master] }
    close $handle
    exit
}

# ==================================================================
# replace: the banned instances replaced, and made faster where paths miss
# ==================================================================

# The repair commands stop with EST-0104 in a session that has changed the netlist through the database (a cell
# swapped, made or removed, fill removed), so replacement and repair run in sessions of their own.

if {$step eq "replace"} {
    load_design $::env(ECO_START)

    # Every net is timed on its global route with the updated layer RC: extracted parasitics lose the cells
    # that the ECO replaces, and the resizer estimates what it changes from the global route anyway. The ECO's
    # own edits are routed globally between -start_incremental and -end_incremental.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
    estimate_parasitics -global_routing
    report_line "\nsigned-off database, global route with the updated layer RC: [summary]"

    # Cells, places and net pins before the ECO, for the cells that may move and the nets that must be routed
    # again
    set handle [open $eco_dir/eco_start_state.txt w]
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} continue
        puts $handle [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        puts $handle [list net [$net getName] [net_pins $net]]
    }
    close $handle

    # Fill is placed again once the changes are routed.
    remove_fillers

    # ------------------------------------------------------------------
    # Plan: the replacement of each banned instance
    # ------------------------------------------------------------------

    set plan {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![banned $master]} continue
        if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} { error "eco: can't read the master $master" }
        set name [$inst getName]
        switch -glob -- $cell {
            MAJx2 - MAJx3 {
                lappend plan [list $name ao222 $vt {a A b B c C y Y} [setup_slack $inst Y]]
            }
            MAJIxp5 {
                lappend plan [list $name aoi22 [expr {$vt eq "SL" ? "L" : $vt}] {a A b B c C y Y} [setup_slack $inst Y]]
            }
            FAx1 {
                # CON = !MAJ(A,B,CI) and SN = !(A ^ B ^ CI), each where it is connected
                set vt_new [expr {$vt eq "SL" ? "L" : $vt}]
                lappend plan [list $name fa $vt_new {a A b B c CI con CON sn SN} [setup_slack $inst CON]]
            }
            default {
                # Any other SLVT cell below x1 has the same cell in LVT, on the same footprint.
                lappend plan [list $name vt L {} [setup_slack $inst Y]]
            }
        }
    }
    set handle [open $eco_dir/eco_plan.txt w]
    puts $handle "# Replacement of each banned instance - generated by eco/eco.tcl; do not edit."
    puts $handle "# instance structure Vt pins setup_slack_ps"
    foreach item $plan { puts $handle $item }
    close $handle

    # ------------------------------------------------------------------
    # Replacement
    # ------------------------------------------------------------------

    set by_structure {}
    foreach item $plan {
        lassign $item name structure vt pins slack
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: $name is gone" }
        dict incr by_structure "$structure $vt"
        if {$structure eq "vt"} {
            regexp {^(.+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> stem
            set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_L]
            if {$master eq "NULL"} { error "eco: no LVT cell for $name" }
            $inst swapMaster $master
            continue
        }
        replace $inst $structure $vt $pins
    }
    dict for {key count} $by_structure { report_line "replaced by $key: $count" }
    set left [dict size [banned_counts]]
    if {$left} { error "eco: banned masters left after the replacement: [banned_counts]" }
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_line "after the replacement: [summary]"

    # ------------------------------------------------------------------
    # Faster replacements on the paths that miss
    # ------------------------------------------------------------------

    set majority {}
    foreach item $plan {
        if {[lindex $item 1] eq "ao222"} { dict set majority [lindex $item 0] ao222 }
    }
    proc majority_cells {path_end} {
        set names {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
            if {[dict exists $::majority $name]} { lappend names $name }
        }
        return $names
    }
    set upgraded {}
    for {set round 0} {$round < $upgrade_rounds} {incr round} {
        set names {}
        foreach path_end [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin \
                              -group_path_count 5000 -endpoint_path_count 1] {
            lappend names {*}[majority_cells $path_end]
        }
        set changed 0
        global_route -start_incremental
        foreach name [lsort -unique $names] {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {[dict get $majority $name] eq "ao22"} continue
            if {![string match *_SL $master]} {
                $inst swapMaster [[ord::get_db] findMaster AO222x2_ASAP7_75t_SL]
                dict set upgraded $name "AO222x2 SL"
                incr changed
                continue
            }
            # AO222x2: A1 = a, A2 = b, B2 = c
            set times [lsort -real -decreasing -index 1 [lmap pin {A1 A2 B2} { list $pin [arrival $inst $pin] }]]
            if {[lindex $times 1 1] + $early_inputs > [lindex $times 0 1]} continue
            set pins [list a [lindex $times 1 0] b [lindex $times 2 0] c [lindex $times 0 0] y Y]
            replace $inst ao22 SL $pins
            dict set majority $name ao22
            dict set upgraded $name "OR2x2 and AO22x2 SL"
            incr changed
        }
        global_route -end_incremental
        if {!$changed} break
        estimate_parasitics -global_routing
        puts "eco: upgrade round $round, $changed replacements made faster; [summary]"
    }
    set counts {}
    dict for {name change} $upgraded { dict incr counts $change }
    dict for {change count} $counts { report_line "replacements made faster on missing paths: $count to $change" }
    set handle [open $eco_dir/eco_plan.txt a]
    puts $handle "# Replacements made faster on the paths that missed"
    dict for {name change} $upgraded { puts $handle [list $name $change] }
    close $handle
    report_line "after the faster replacements: [summary]; SLVT [format %.2f [slvt_share]] %"

    write_db $eco_dir/eco_replaced.odb
    exit
}

# ==================================================================
# repair: timing repair, legalization and global route of the changes
# ==================================================================

if {$step eq "repair"} {
    load_design $eco_dir/eco_replaced.odb
    restrict_cells
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    estimate_parasitics -global_routing
    puts "eco: before repair: [summary]"

    set start_cells {}
    set start_nets {}
    set handle [open $eco_dir/eco_start_state.txt]
    while {[gets $handle line] >= 0} {
        if {[lindex $line 0] eq "cell"} {
            dict set start_cells [lindex $line 1] [lrange $line 2 end]
        } else {
            dict set start_nets [lindex $line 1] [lindex $line 2]
        }
    }
    close $handle

    # ------------------------------------------------------------------
    # Repair at SS and FF
    # ------------------------------------------------------------------

    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -verbose
    report_line "after setup repair: [summary]; SLVT [format %.2f [slvt_share]] %"
    # As in the flow, Vt swaps in setup repair spend the SLVT share, which the specification caps at 32% of the
    # cells. Above 30%, cells with slack to spare go back to a slower Vt.
    if {[slvt_share] > 30.0} {
        repair_timing -recover_power 100 -verbose
        report_line "after power recovery: [summary]; SLVT [format %.2f [slvt_share]] %"
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose
    report_line "after hold repair: [summary]"
    if {[dict size [banned_counts]]} { error "eco: repair brought back banned masters: [banned_counts]" }

    # ------------------------------------------------------------------
    # Legalization of the changed cells with the others held
    # ------------------------------------------------------------------

    # A cell that is new or changed its footprint may move; every other one is LOCKED for the detailed placer
    # and gets its own status back afterwards. A Vt swap keeps the footprint, so such a cell is held too.
    set statuses {}
    set moving 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        dict set statuses $name [expr {$status in {NONE UNPLACED} ? "PLACED" : $status}]
        set before [expr {[dict exists $start_cells $name] ? [stem [lindex [dict get $start_cells $name] 0]] : ""}]
        if {$before eq [stem [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus PLACED
            incr moving
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst [$block getInsts] { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
    check_placement -verbose
    report_line "cells legalized: $moving (the others held)"

    # ------------------------------------------------------------------
    # Global route of the changes
    # ------------------------------------------------------------------

    # A net whose pins changed, or whose cells moved or changed footprint, loses its wires; the detailed router
    # routes it again along its new guide.
    set changed 0
    set handle [open $eco_dir/eco_rerouted.txt w]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set reroute [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
        if {!$reroute} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [$inst getName]
                if {![dict exists $start_cells $cell]} { set reroute 1; break }
                lassign [dict get $start_cells $cell] master x y orient
                if {[stem $master] ne [stem [[$inst getMaster] getName]]
                    || [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
                    set reroute 1; break
                }
            }
        }
        if {!$reroute} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $handle $name
        incr changed
    }
    close $handle
    report_line "nets to route again: $changed"

    if {[catch {
        global_route -end_incremental -congestion_report_file $reports/eco_grt_congestion.rpt
    } message]} {
        report_line "global route of the changes left overflow: $message"
        exit 1
    }
    estimate_parasitics -global_routing
    report_line "after legalization, global route: [summary]"

    write_db $eco_dir/eco_placed.odb
    exit
}

# ==================================================================
# route: detailed route of the changes and fill
# ==================================================================

if {$step eq "route"} {
    read_db $eco_dir/eco_placed.odb
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Routing only the changed nets among the kept wires, which have no guides, left 541 metal-spacing and short
    # violations on M1 and M2 around the replacements in twelve passes on run 09 (the kept wires could not move),
    # after two attempts had stopped on pins of unchanged neighbours without an access point (DRT-1231). So every
    # signal and clock net loses its wires and is routed again along its guide: the incremental global route kept
    # the guides of the unchanged nets and gave the changed ones new ones, so the routes follow the signed-off
    # topology. The list of changed nets stays a record and a check that each has a guide.
    set rerouted {}
    set handle [open $eco_dir/eco_rerouted.txt]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} { dict set rerouted $name 1 }
    }
    close $handle
    set destroyed 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {![llength [$net getGuides]]} {
            # Without a guide the router leaves a net alone, so a changed one must have one.
            if {[dict exists $rerouted [$net getName]]} { error "eco: [$net getName] is to be routed but has no guide" }
            if {$wire ne "NULL"} { incr kept }
            continue
        }
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "eco: $destroyed nets lose their wires and are routed again ([dict size $rerouted] of them changed),\
          $kept routed nets without a guide kept"

    set drc_report $reports/eco_drc.rpt
    file delete $drc_report
    if {[catch {
        detailed_route \
            -output_drc           $drc_report \
            -droute_end_iter      64 \
            -drc_report_iter_step 10 \
            -verbose              1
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
    report_line "routing violations after the ECO: $markers"

    # Plain fillers, as in flow/finish.tcl. The filler placer matches each gap's Vt to its neighbours' and stops
    # with DPL-0002 on an odd gap between SLVT cells without the one-site SLVT filler, so that filler is placed
    # and then swapped for the RVT one of the same size. The kit's rules forbid only overlapping Vt layers, and the
    # RVT filler has none.
    set fillers {}
    foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
    filler_placement $fillers
    set permitted [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "FILLERxp5_ASAP7_75t_SL"} continue
        $inst swapMaster $permitted
        incr swapped
    }
    report_line "one-site SLVT fillers swapped for RVT ones: $swapped"
    check_placement -verbose
    global_connect

    write_db $eco_dir/eco_route.odb
    if {$markers} { exit 1 }
    exit
}

# ==================================================================
# extract: the routed ECO database under the updated rules
# ==================================================================

if {$step eq "extract"} {
    read_db $eco_dir/eco_route.odb
    extract $eco_dir/eco_final.spef
    exit
}

# ==================================================================
# finish: last Vt swaps, final views and report
# ==================================================================

if {$step eq "finish"} {
    load_design $eco_dir/eco_route.odb
    restrict_cells
    read_parasitics $eco_dir/eco_final.spef
    report_line "\nrouted ECO database, updated extraction: [summary]"

    # The three Vt flavours of a cell share one layout but for their implant layers, so a Vt swap needs no
    # routing and leaves the extraction valid. Setup misses get the next faster Vt, from the worst path on, and
    # hold misses the next slower one, each kept only if it does not make the other worse.
    proc faster {master} {
        if {[regexp {^(.+)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
        if {[regexp {^(.+)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
        return ""
    }
    proc slower {master} {
        if {[regexp {^(.+)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
        if {[regexp {^(.+)_ASAP7_75t_L$}  $master -> base]} { return ${base}_ASAP7_75t_R }
        return ""
    }
    proc swap {inst master} {
        if {$master eq "" || [banned $master]} { return 0 }
        set new [[ord::get_db] findMaster $master]
        if {$new eq "NULL"} { return 0 }
        $inst swapMaster $new
        return 1
    }
    proc path_cells {path_end} {
        set names {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} break
            if {[get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![[$inst getMaster] isBlock]} { lappend names [$inst getName] }
        }
        return $names
    }

    proc endpoint_slack {pin side} {
        set value [get_property $pin slack_$side]
        return [expr {[string is double -strict $value] ? $value : 1e9}]
    }
    proc worst_hold {} { return [expr {min([worst ss min], [worst ff min])}] }

    # Each missing path gets at most one swap a round, kept if its endpoint gains and the other side of the
    # timing does not fall below zero, or below where it was.
    set swaps {}
    for {set round 0} {$round < 8} {incr round} {
        set changed 0
        set late {}
        foreach path_end [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 200 \
                              -endpoint_path_count 1] {
            lappend late [list [get_property $path_end endpoint] [path_cells $path_end]]
        }
        set early {}
        foreach corner {ss ff} {
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 200 \
                                  -endpoint_path_count 1] {
                lappend early [list [get_property $path_end endpoint] [path_cells $path_end]]
            }
        }
        if {![llength $late] && ![llength $early]} break
        foreach {paths side other step_proc} [list $late max min faster $early min max slower] {
            foreach item $paths {
                lassign $item endpoint names
                set before [endpoint_slack $endpoint $side]
                if {$before >= 0} continue
                foreach name $names {
                    set other_before [expr {$side eq "max" ? [worst_hold] : [worst ss max]}]
                    set inst [$block findInst $name]
                    set master [[$inst getMaster] getName]
                    if {![swap $inst [$step_proc $master]]} continue
                    set other_after [expr {$side eq "max" ? [worst_hold] : [worst ss max]}]
                    if {[endpoint_slack $endpoint $side] <= $before || $other_after < min($other_before, 0.0)
                        || ($side eq "max" && [slvt_share] > 30.0)} {
                        swap $inst $master
                        continue
                    }
                    set first [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $master}]
                    dict set swaps $name [list $first [[$inst getMaster] getName]]
                    incr changed
                    break
                }
            }
        }
        puts "eco: swap round $round, $changed cells swapped; [summary]"
        if {!$changed} break
    }
    report_line "cells swapped to another Vt after extraction: [dict size $swaps]"
    dict for {name change} $swaps { report_line [format "    %-60s %s" $name $change] }

    # ------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------

    set left [banned_counts]
    write_banned $reports/eco_banned.rpt "Banned instances after the ECO" $left
    if {[dict size $left]} { error "eco: banned masters left: $left" }

    write_db      $eco_dir/eco_final.odb
    write_def     $eco_dir/eco_final.def
    write_verilog $eco_dir/eco_final.v

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    report_line "routed ECO database after the Vt swaps, updated extraction: [summary]"
    report_line [class_report "\nWorst slack by path class, ECO database, updated extraction (ps)"]

    set start_cells {}
    set handle [open $eco_dir/eco_start_cells.txt]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} { dict set start_cells {*}$line }
    }
    close $handle
    set final_cells [cell_list]
    set added 0
    set removed 0
    set resized 0
    set vt_swapped 0
    dict for {name master} $final_cells {
        if {![dict exists $start_cells $name]} { incr added; continue }
        set old [dict get $start_cells $name]
        if {$old eq $master} continue
        regsub {_ASAP7_75t_\w+$} $old "" old_stem
        regsub {_ASAP7_75t_\w+$} $master "" new_stem
        if {$old_stem eq $new_stem} { incr vt_swapped } else { incr resized }
    }
    dict for {name master} $start_cells {
        if {![dict exists $final_cells $name]} { incr removed }
    }
    report_line "\nlogic cells: [dict size $start_cells] before, [dict size $final_cells] after"
    report_line "cells added $added, removed $removed, changed in function or size $resized, changed in Vt only $vt_swapped"
    report_line "SLVT share after the ECO: [format %.2f [slvt_share]] % (the specification's limit 32%)"
    report_line "signal wire length after the ECO: [format %.0f [wire_length]] um"

    report_line [electrical $reports/eco_electrical.rpt]
    report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $reports/eco_setup_ss.rpt
    report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/eco_hold_ff.rpt
    exit
}

error "eco: unknown ECO_STEP $step (start, replace, repair, route, extract or finish)"
