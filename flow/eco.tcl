# ------------------------------------------------------------------
# eco.tcl - clock-gate trim and hold repair on the routed database, by Vt swaps
# ------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step    $::env(ECO_STEP)

# ------------------------------------------------------------------
# Apply the planned swaps
# ------------------------------------------------------------------

# Extraction drops the detailed router's patches from the database (run 07 lost 23,716 M2 minimum-area patches
# so), so the swaps are planned on an extracted copy and applied here to the routed database as it was written.
# The hold step applies them too, before it reads the constraints again.
if {$step in {apply hold}} {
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
    if {$step eq "apply"} {
        write_db $results/5_eco.odb
        exit
    }
}

# The flow's extraction read hold within 0.1 ps of the sign-off command's on run 06.
set eco_hold_margin 3.0

define_corners ss ff
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner ss $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner ff $file }

if {$step eq "plan"} { read_db $results/5_route.odb }
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's via resistances (ohm per cut), as the platform's estimates use them; the technology LEF has none.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

# A Vt swap changes no wire, so the hold step reads the plan's extraction.
if {$step eq "plan"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/5_eco.spef
}
read_spef -corner ss $results/5_eco.spef
read_spef -corner ff $results/5_eco.spef

# The port budgets' reference register is picked from the timing when the constraints are read, so they follow
# the parasitics. The parasitics are read once more, since the timer keeps the nets' reduced models from then on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Shift paths are repaired too; the sign-off modes fix scan_en.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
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

if {$step eq "plan"} {
    set file [open $reports/5_eco.rpt w]
    puts $file "Before the ECO: [summary]"
    close $file
}
puts "before eco: [summary]"

# ------------------------------------------------------------------
# Vt swaps
# ------------------------------------------------------------------

# The three Vt flavours of a cell share one layout but for their implant layers, so a swap needs no routing; a
# detailed route on the routed database would route every net again.
proc slower {master} {
    if {[regexp {^(.+)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.+)_ASAP7_75t_L$}  $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

proc faster {master} {
    if {[regexp {^(.+)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.+)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

proc swap {inst master} {
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} { return 0 }
    $inst swapMaster $new
    return 1
}

# ------------------------------------------------------------------
# Clock gates and the ungated flops of clk_main
# ------------------------------------------------------------------

# The tree stage levels the clock gates on estimated wires (flow/cts.tcl), and on run 09 the extraction put the
# ungated flops about 50 ps earlier than that estimate while the gates' delay chains kept their delay, so gates
# with three or four chain stages landed up to 42 ps late at SS. Here a late gate's chain buffers go to a faster
# Vt, one at a time, until its flops' mean lies within gate_target of the ungated flops' mean at SS (the plan's
# bound, in its clocking section, is 30 ps; the margin covers the sign-off's own extraction).
set gate_target 20.0

proc late_arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The flops' clock pins behind a clock net, through buffers
proc flops_behind {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [[$iterm getMTerm] getName] eq "A" && [$output getNet] ne "NULL"} {
            lappend pins {*}[flops_behind [$output getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [get_full_name [get_pins "[$inst getName]/CLK"]]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / double([llength $pins])}]
}

set main_flops {}
foreach pin [all_registers -clock clk_main -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend main_flops [get_full_name $pin]
}
set main_flops [lsort -unique $main_flops]

# Each gate of clk_main with its flops, its delay chain (the clkdelay buffers that flow/cts.tcl adds ahead of the
# gate's clock pin, nearest the gate first) and the clock buffers of its own tree, nearest the gate first
set gated {}
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set flops [flops_behind [[$inst findITerm GCLK] getNet]]
    lappend gated {*}$flops
    if {![llength $flops] || [lsearch -sorted $main_flops [lindex $flops 0]] < 0} continue
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    for {set driver [driver_inst $net]} {$driver ne "" && [string match clkdelay* [$driver getName]]} \
            {set driver [driver_inst [[$driver findITerm A] getNet]]} {
        lappend chain $driver
    }
    set subtree {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
                set output [[$iterm getInst] findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                lappend subtree [$iterm getInst]
                lappend next [$output getNet]
            }
        }
        set nets $next
    }
    lappend gates [list $inst $flops $chain $subtree]
}
set gated [lsort -unique $gated]
set ungated [lmap name $main_flops { expr {[lsearch -sorted $gated $name] >= 0 ? [continue] : $name} }]
if {![llength $ungated] || ![llength $gates]} { error "eco: no ungated flops or no clock gates of clk_main found" }

# An earlier clock on a gate's flops shortens the hold paths that they launch. Where a chain swap leaves those
# paths below both the hold margin and where they stood before it, the paths get slower Vt cells, from their
# capture flop back (run 10's last late gate was held by a scan-shift path from QN straight into SI, whose only
# lever is the capture flop); if that cannot bring them back, or a swap costs setup at SS below both where it
# stood and 40 ps, the chain swap and those cell swaps are taken back.
proc launch_hold {flops} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay min -scenes ff -from [get_cells -of_objects [get_pins $flops]] \
                          -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# The cells of a hold path that a slower Vt can lengthen: the capture flop first, then the data path's cells from
# the endpoint back to the launching flop
proc hold_cells {path_end} {
    set names {}
    set endpoint [get_property $path_end endpoint]
    if {![get_property $endpoint is_port]} {
        set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        if {![[$capture getMaster] isBlock]} { lappend names [$capture getName] }
    }
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} break
        if {[get_property $pin direction] ne "output"} continue
        lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    return $names
}

# Lengthens the hold paths launched by flops until none lies below floor. Returns 1 and the swaps made
# ({name old new} each), or 0 and the swaps made before it gave up.
proc lengthen_launched {flops floor setup_floor} {
    global block trims
    set made {}
    set cells [get_cells -of_objects [get_pins $flops]]
    for {set round 0} {$round < 6} {incr round} {
        set paths {}
        foreach path_end [find_timing_paths -path_delay min -scenes ff -from $cells -slack_max $floor \
                              -group_path_count 20 -endpoint_path_count 1] {
            lappend paths [hold_cells $path_end]
        }
        if {![llength $paths]} { return [list 1 $made] }
        set changed 0
        foreach names $paths {
            foreach name $names {
                # A clock cell that the trim made faster is not slowed again.
                if {[dict exists $trims $name]} continue
                set inst   [$block findInst $name]
                set master [[$inst getMaster] getName]
                set target [slower $master]
                if {$target eq "" || ![swap $inst $target]} continue
                if {[setup_slack] < $setup_floor} {
                    swap $inst $master
                    continue
                }
                lappend made [list $name $master $target]
                incr changed
                break
            }
        }
        if {!$changed} break
    }
    return [list [expr {[launch_hold $flops] >= $floor}] $made]
}

# A late gate's delay chain goes to a faster Vt first. A gate with no chain, or one whose chain is already at the
# fastest Vt, then speeds up the gate itself and its own tree from the gate down: in run 17 the pilot accumulator's
# gates had no chain and came 31 to 42 ps late after routing, which the trim could not reach.
proc trim_pass {} {
    global block gates ungated gate_target eco_hold_margin trims swaps
    set ungated_mean [mean_arrival $ungated]
    set count 0
    foreach gate $gates {
        lassign $gate inst flops chain subtree
        set candidates [lmap cell [concat $chain [list $inst] $subtree] {
            expr {[dict exists $swaps [$cell getName]] ? [continue] : $cell}
        }]
        set offset [expr {[mean_arrival $flops] - $ungated_mean}]
        set setup_floor [expr {min([setup_slack], 40.0)}]
        set hold_floor [expr {min([launch_hold $flops], $eco_hold_margin)}]
        set swapped 1
        while {$offset > $gate_target && $swapped} {
            set swapped 0
            foreach buffer $candidates {
                set master [[$buffer getMaster] getName]
                set target [faster $master]
                if {$target eq "" || ![swap $buffer $target]} continue
                if {[setup_slack] < $setup_floor} {
                    swap $buffer $master
                    continue
                }
                set made {}
                if {[launch_hold $flops] < $hold_floor} {
                    lassign [lengthen_launched $flops $hold_floor $setup_floor] kept made
                    if {!$kept} {
                        foreach item [lreverse $made] {
                            lassign $item name old new
                            swap [$block findInst $name] $old
                        }
                        swap $buffer $master
                        continue
                    }
                }
                foreach item $made {
                    lassign $item name old new
                    set first [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $old}]
                    dict set swaps $name [list $first $new]
                }
                dict set trims [$buffer getName] $target
                set offset [expr {[mean_arrival $flops] - $ungated_mean}]
                set swapped 1
                incr count
                break
            }
        }
    }
    return $count
}

proc gate_table {} {
    global gates ungated
    set ungated_mean [mean_arrival $ungated]
    set lines [format "ungated flops of clk_main: %d, mean %.1f ps at SS" [llength $ungated] $ungated_mean]
    foreach gate $gates {
        lassign $gate inst flops chain subtree
        set vts [lmap buffer $chain { regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] {} }]
        lappend lines [format "%-56s %d stages (%-8s) %6.1f ps from the ungated mean" [$inst getName] \
                           [llength $chain] [join $vts ,] [expr {[mean_arrival $flops] - $ungated_mean}]]
    }
    return [join $lines "\n"]
}

# ------------------------------------------------------------------
# Skew on the near-critical register paths
# ------------------------------------------------------------------

# The plan bounds the clock skew that a register path of clk_main with less than 150 ps of setup slack at SS pays,
# the late arrival at its launching clock pin less that at its capturing one, at 30 ps (its clocking section; the
# own check checks/path_skew.py reads it on the sign-off's parasitics). In run 19 all 208 paths over it were
# launched by one flop of the inversion control, on a leaf that the tree stage had delayed for the early flops on
# its parent net. The launching clock's own cells, those that the capture clock does not share, go to a faster Vt
# from the leaf up, one at a time, while the worst skew falls, setup at SS stays above where it stood and 40 ps,
# and the hold of the paths that the faster clock launches stays above where it stood and the hold margin.
set skew_target 25.0
set skew_window 150.0

# The clock cells from a clock pin up to the clock port, nearest the pin first
proc clock_cells {pin_name} {
    set cells {}
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    while {$net ne "NULL"} {
        set driver [driver_inst $net]
        if {$driver eq ""} break
        lappend cells $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

# Judged paths as {skew launch-pin capture-pin}, worst skew first
proc skew_paths {} {
    global skew_window
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -scenes ss -slack_max $skew_window \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set launch_clock [get_property $path_end startpoint_clock]
        set capture_clock [get_property $path_end endpoint_clock]
        if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} continue
        if {[get_name $launch_clock] ne "clk_main" || [get_name $capture_clock] ne "clk_main"} continue
        set capture [get_property $path_end endpoint_clock_pin]
        if {$capture eq "NULL"} continue
        set start [get_full_name [get_property $path_end startpoint]]
        if {[string first / $start] < 0} continue
        set capture [get_full_name $capture]
        set launch "[file dirname $start]/CLK"
        set skip 0
        foreach name [list $launch $capture] {
            set master [[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} { set skip 1 }
        }
        if {$skip} continue
        lappend rows [list $launch $capture]
    }
    set paths {}
    foreach row $rows {
        lassign $row launch capture
        lappend paths [list [expr {[late_arrival $launch] - [late_arrival $capture]}] $launch $capture]
    }
    return [lsort -real -decreasing -index 0 $paths]
}

proc worst_skew {} {
    set paths [skew_paths]
    if {![llength $paths]} { return 0.0 }
    return [lindex $paths 0 0]
}

proc skew_pass {} {
    global block skew_target eco_hold_margin trims swaps
    set count 0
    set tried {}
    for {set round 0} {$round < 40} {incr round} {
        set paths [skew_paths]
        if {![llength $paths] || [lindex $paths 0 0] <= $skew_target} break
        lassign [lindex $paths 0] worst launch capture
        set shared [lmap cell [clock_cells $capture] { $cell getName }]
        set made 0
        foreach cell [clock_cells $launch] {
            set name [$cell getName]
            if {[lsearch -exact $shared $name] >= 0} break
            if {[dict exists $swaps $name] || [lsearch -exact $tried $name] >= 0} continue
            set master [[$cell getMaster] getName]
            set target [faster $master]
            if {$target eq ""} continue
            set flops [flops_behind [[$cell findITerm Y] getNet]]
            if {![llength $flops]} continue
            set setup_floor [expr {min([setup_slack], 40.0)}]
            set hold_floor [expr {min([launch_hold $flops], $eco_hold_margin)}]
            if {![swap $cell $target]} continue
            if {[setup_slack] < $setup_floor || [launch_hold $flops] < $hold_floor || [worst_skew] >= $worst} {
                swap $cell $master
                lappend tried $name
                continue
            }
            dict set trims $name $target
            incr count
            set made 1
            break
        }
        if {!$made} break
    }
    return $count
}

# ------------------------------------------------------------------
# Vt swaps on short hold paths
# ------------------------------------------------------------------

# Each hold path short of the margin gets its cells swapped to a slower Vt, from the endpoint back and its capture
# flop last, while the worst setup slack does not fall below where it stood and 40 ps.
proc hold_pass {} {
    global block eco_hold_margin swaps trims
    set total 0
    for {set round 0} {$round < 8} {incr round} {
        # Path objects do not outlive a swap, so each short path is read as a list of instance names first.
        set paths {}
        foreach corner {ff ss} {
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_hold_margin \
                                  -group_path_count 1000 -endpoint_path_count 1] {
                # The path's pins run from the endpoint back to the clock port; the data part ends at the
                # launching flop's clock pin.
                set names {}
                foreach pin [[$path_end path] pins] {
                    if {[get_property $pin is_register_clock]} break
                    if {[get_property $pin direction] ne "output"} continue
                    lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
                }
                # A path from a port may have no data cell left to slow, and a slower capture flop needs less
                # hold (an SDFHx1 SI pin 2.7 ps less at FF from LVT to RVT), so the capture flop comes last.
                set endpoint [get_property $path_end endpoint]
                if {![get_property $endpoint is_port]} {
                    set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
                    if {![[$capture getMaster] isBlock]} { lappend names [$capture getName] }
                }
                lappend paths $names
            }
        }
        if {![llength $paths]} break

        set changed 0
        foreach names $paths {
            set setup_before [setup_slack]
            foreach name $names {
                # A clock cell that the trim made faster is not slowed again.
                if {[dict exists $trims $name]} continue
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
        puts "eco hold round $round: [llength $paths] short hold paths, $changed cells swapped; [summary]"
        incr total $changed
        if {!$changed} break
    }
    return $total
}

# ------------------------------------------------------------------
# Hold on the constraints read again
# ------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival, which at_mean_arrival picks from the
# timing when the constraints are read. Up to fc1ad93 they were read before the parasitics, and in the clean build
# at that commit a scan_in path that the plan read at 3.2 ps failed the sign-off at -1.1 ps at FF. They now follow
# the parasitics, and the hold step reads them again once the trim has moved the mean and repairs what is short.
if {$step eq "hold"} {
    set swaps {}
    # Clock cells, which the plan's trim may have made faster, stay as they are.
    set trims {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { set output [$inst findITerm GCLK] }
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        dict set trims [$inst getName] [[$inst getMaster] getName]
    }
    set held [hold_pass]
    set short [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
    puts "after hold step: $held cells to a slower Vt; [summary]; $short endpoints below zero hold"

    set file [open $reports/5_eco.rpt a]
    puts $file "Hold step on the constraints read again: $held cells swapped to a slower Vt; [summary];\
                $short endpoints below zero hold"
    dict for {name change} $swaps { puts $file [format "%-60s %s" $name $change] }
    puts $file ""
    close $file
    report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/5_eco.rpt

    set handle [open $results/5_eco_swaps.txt a]
    dict for {name change} $swaps { puts $handle [list $name [lindex $change 1]] }
    close $handle
    exit
}

# ------------------------------------------------------------------
# Trim and hold passes in turn
# ------------------------------------------------------------------

set trims {}
set swaps {}
set before_table [gate_table]
set skew_before [worst_skew]
for {set pass 0} {$pass < 4} {incr pass} {
    set trimmed [trim_pass]
    puts "eco pass $pass: $trimmed chain buffers to a faster Vt; [summary]"
    set skewed [skew_pass]
    puts [format "eco pass %d: %d launch clock cells to a faster Vt; worst path skew %.1f ps" $pass $skewed [worst_skew]]
    incr trimmed $skewed
    set held [hold_pass]
    puts "eco pass $pass: $held cells to a slower Vt; [summary]"
    if {!$trimmed} break
}
foreach name [dict keys $trims] {
    if {[dict exists $swaps $name]} { error "eco: $name is both a clock-chain and a hold swap" }
}

set short [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
puts "after eco: [dict size $trims] chain buffers faster, [dict size $swaps] cells slower; [summary];\
      $short endpoints below zero hold"

set file [open $reports/5_eco.rpt a]
puts $file "After the ECO: [summary]"
puts $file "[dict size $trims] clock-gate chain and launch clock cells swapped to a faster Vt"
puts $file [format "Worst skew of the register paths under %.0f ps of setup slack at SS: %.1f ps before, %.1f ps after" \
    $skew_window $skew_before [worst_skew]]
puts $file "[dict size $swaps] cells swapped to a slower Vt, $short endpoints below zero hold\n"
puts $file "Clock gates before the trim, on the flow's extraction at SS:\n$before_table\n"
puts $file "Clock gates after the trim:\n[gate_table]\n"
dict for {name master} $trims { puts $file [format "%-60s %s" $name $master] }
dict for {name change} $swaps { puts $file [format "%-60s %s" $name $change] }
puts $file ""
close $file
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/5_eco.rpt

set handle [open $results/5_eco_swaps.txt w]
dict for {name master} $trims { puts $handle [list $name $master] }
dict for {name change} $swaps { puts $handle [list $name [lindex $change 1]] }
close $handle
