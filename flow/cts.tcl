# ------------------------------------------------------------------
# cts.tcl - clock trees, macro clock advance and timing repair
# ------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------

define_corners ss ff tt
foreach file $::env(SLOW_LIB_FILES)    { read_liberty -corner ss $file }
foreach file $::env(FAST_LIB_FILES)    { read_liberty -corner ff $file }
foreach file $::env(TYPICAL_LIB_FILES) { read_liberty -corner tt $file }

read_db $results/3_scan.odb
set block [ord::get_db_block]

set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

# scan_en stays free in the flow so that repair sees the shift paths too. The sign-off modes fix it.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------
# Macro clock pins off the tree builder
# ------------------------------------------------------------------

# Left to the tree builder, the macros get a tree of their own whose arrivals spread over
# 150 ps or more. They are hung on the register tree by hand once it is built.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set macro_root [[[lindex $macros 0] findITerm clk] getNet]
foreach inst $macros { [$inst findITerm clk] disconnect }
puts "macro clock pins    [format %7d [llength $macros]]"

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

repair_clock_inverters
clock_tree_synthesis \
    -root_buf                     BUFx12_ASAP7_75t_L \
    -buf_list                     $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         12 \
    -sink_clustering_max_diameter 25 \
    -repair_clock_nets

# The leaves of the pilot accumulator's gated branches span up to 58 um and gave 109 ps of clock-pin slew at TT
# against the kit's 60 ps, so long clock wires are buffered again at a shorter length. A length of 20 um put
# chains of small buffers on the trunk and spread the arrivals by 144 ps within the inversion lane (run 07).
set before_repair [lsort [lmap inst [$block getInsts] { $inst getName }]]
repair_clock_nets -max_wire_length 35

# The long-wire repair also puts repeaters on the branches of the trunk, where the tree builder has already
# balanced the wires, so a branch with more of them arrives later: in run 17 a launch path in the inversion lane
# passed five such repeaters and its capture path two, 63 ps of skew. Only the repeaters on leaf nets, which drive
# register clock pins, are kept, and each trunk net goes back to its builder's buffer.
proc register_clock_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]])} {
            return 1
        }
    }
    return 0
}
set trunk_repeaters 0
foreach inst [$block getInsts] {
    if {[lsearch -sorted $before_repair [$inst getName]] >= 0} continue
    set input  [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net  [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [register_clock_load $out_net]} continue
    set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    foreach iterm $loads { $iterm disconnect; $iterm connect $in_net }
    odb::dbNet_destroy $out_net
    odb::dbInst_destroy $inst
    incr trunk_repeaters
}
puts "trunk repeaters removed [format %3d $trunk_repeaters]"

# The global router keeps leaf nets on the signal layers. In run 06 a repeater stood 35 um from its 14 flops,
# the leaf went over M2 and M3 for 72 um, and the flops saw 74 ps at TT. Each repeater of a leaf is moved to
# its flops, so the long wire is the one ahead of it.
set moved_repeaters 0
foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} { set xs {}; break }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$inst getBBox]
    set ix [expr {([$box xMin] + [$box xMax]) / 2}]
    set iy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($cx - $ix) + abs($cy - $iy) < 15 * [$block getDbUnitsPerMicron]} continue
    $inst setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] $cy
    incr moved_repeaters
}
puts "leaf repeaters moved [format %6d $moved_repeaters]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Taps on the register tree
# ------------------------------------------------------------------

set wire_delay 0.25

proc microns {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc late_arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }

# The clock port behind a net, or nothing where the path passes a clock gate and gated is 0.
proc clock_port {net {gated 1}} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {!$gated} { return "" }
            return [clock_port [[$inst findITerm CLK] getNet]]
        }
        return [clock_port [[$inst findITerm A] getNet] $gated]
    }
    return ""
}

# Connects pin to the ungated tree net that brings the mean arrival at the probe pins
# closest to target. Arrivals are guessed from the tap's driver and the distance to the
# nearest pin of the tap, and the best guesses are measured in place. Taps within reach
# are preferred, and the five nearest serve where none is.
proc hang {pin probes target taps reach} {
    global wire_delay
    lassign [pin_centre $pin] px py
    set near {}
    set all  {}
    foreach tap $taps {
        lassign $tap net arrival points
        set distance [tcl::mathfunc::min {*}[lmap {x y} $points { expr {abs($x - $px) + abs($y - $py)} }]]
        set guess [list $net [expr {$arrival + $wire_delay * $distance}]]
        lappend all [list $distance {*}$guess]
        if {$distance <= $reach} { lappend near $guess }
    }
    if {![llength $near]} {
        set near [lmap item [lrange [lsort -real -index 0 $all] 0 4] { lrange $item 1 2 }]
    }

    set correction 0.0
    set tried {}
    set best {}
    for {set attempt 0} {$attempt < 6 && [llength $tried] < [llength $near]} {incr attempt} {
        set ranked [lsort -real -index 0 [lmap guess $near {
            if {[lindex $guess 0] in $tried} continue
            list [expr {abs([lindex $guess 1] + $correction - $target)}] {*}$guess
        }]]
        lassign [lindex $ranked 0] score net guess
        lappend tried $net
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        set arrival [tcl::mathop::/ [tcl::mathop::+ {*}[lmap probe $probes { late_arrival $probe }]] [llength $probes]]
        set correction [expr {$arrival - $guess}]
        if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $arrival]
        }
        if {abs($arrival - $target) < 5.0} break
    }
    $pin disconnect
    $pin connect [lindex $best 0]
    return $best
}

# Mean arrival of the flops on each clock at the slow corner, of all of them or of the ungated ones
proc flop_means {{gated 1}} {
    set sums   {}
    set counts {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set port [clock_port [$iterm getNet] $gated]
        if {$port eq ""} continue
        if {![dict exists $sums $port]} { dict set sums $port 0.0 }
        dict incr counts $port
        dict set sums $port [expr {[dict get $sums $port] + [late_arrival [get_full_name $pin]]}]
    }
    return [dict map {port sum} $sums { expr {$sum / [dict get $counts $port]} }]
}

# Tree nets by clock, with their driver's arrival and the places of their pins
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] { lappend points {*}[pin_centre $iterm] }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] placed x y
        lappend points [microns $x] [microns $y]
    }
    return $points
}

set taps {}
foreach clock [all_clocks] {
    set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
    dict lappend taps [$bterm getName] [list [$bterm getNet] 0.0 [pin_points [$bterm getNet]]]
}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set port [clock_port $net 0]
    if {$port eq ""} continue
    dict lappend taps $port [list $net [late_arrival "[$inst getName]/Y"] [pin_points $net]]
}

# ------------------------------------------------------------------
# Clock gates level with the ungated flops
# ------------------------------------------------------------------

# The tree builder gives the clock gates a shallow tree of their own, so in run 08 the flops behind them were
# clocked up to 81 ps before the ungated ones, and a path from the inversion control into its register file paid
# that skew. Each early gate gets a chain of delay buffers at its clock pin, as many stages as bring the mean
# arrival of its flops within gate_tolerance of the ungated flops' mean. A late gate first moves one tree level
# up, and again in each round while it stays late without a chain. The chains are measured and trimmed over
# five rounds.
set gate_tolerance 11.0
set stage_guess    22.0
set delay_buffer   BUFx2_ASAP7_75t_R

proc gated_flops {net} {
    set pins {}
    if {$net eq "NULL"} { return $pins }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
            lappend pins {*}[gated_flops [$output getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins { late_arrival $pin }]] / double([llength $pins])}]
}

proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL"} { return "" }
        return [$input getNet]
    }
    return ""
}

# Rebuilds the chain of delay buffers ahead of an instance's clock input with the given number of stages, from the
# item's source net to the input named pin_name. The item is a clock gate's or a leaf's dictionary (inst, source,
# chain, stages), and the buffers are named prefix_STAGE. Returns the item with its new chain.
proc rebuild_chain {item pin_name prefix stages} {
    global delay_buffer
    set block [ord::get_db_block]
    set inst [dict get $item inst]
    set pin  [$inst findITerm $pin_name]
    foreach buffer [dict get $item chain] {
        set net [[$buffer findITerm Y] getNet]
        foreach iterm [$buffer getITerms] { $iterm disconnect }
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $buffer
    }
    $pin disconnect
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set net [dict get $item source]
    set chain {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "${prefix}_$stage"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "net_$name"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend chain $buffer
    }
    $pin connect $net
    dict set item chain $chain
    dict set item stages $stages
    return $item
}

# Rebuilds the chain of a gate, ahead of its clock pin
proc set_chain {index stages} {
    global gates
    lset gates $index [rebuild_chain [lindex $gates $index] CLK clkdelay_$index $stages]
}

proc measure_gates {} {
    global gates
    set ungated [flop_means 0]
    set worst 0.0
    foreach index [lsearch -all $gates *] {
        set gate [lindex $gates $index]
        set error [expr {[mean_arrival [dict get $gate flops]] - [dict get $ungated [dict get $gate port]]}]
        dict set gate error $error
        lset gates $index $gate
        set worst [expr {max($worst, abs($error))}]
    }
    return $worst
}

# ------------------------------------------------------------------
# Leaves of the ungated trees level with their mean
# ------------------------------------------------------------------

# The builder balances its levels, not the wires between them, and the leaves of the register tree spread over
# 100 ps at SS (standard deviation 16 ps on run 18's placement). A launch on a late leaf into a capture on an
# early one pays that spread as skew (run 17: 60 of 82 paths under 150 ps of slack paid more than 30 ps). Each
# leaf buffer of an ungated tree whose flops' mean arrival lies more than leaf_tolerance before the ungated mean
# gets a chain of delay buffers at its input, and a leaf that lies after it moves its input one tree level up,
# as the clock gates do below. The drift of a leaf from this estimate to the routed extraction had a standard
# deviation of 5 ps on run 17, so the levels found here hold after routing.
set leaf_tolerance 11.0

proc leaf_flops {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins "[[$iterm getInst] getName]/CLK" }
    }
    return $pins
}

# Rebuilds the chain of a leaf, ahead of its buffer's input
proc set_leaf_chain {index stages} {
    global leaves
    lset leaves $index [rebuild_chain [lindex $leaves $index] A clkleaf_$index $stages]
}

proc measure_leaves {} {
    global leaves
    set ungated [flop_means 0]
    set worst 0.0
    foreach index [lsearch -all $leaves *] {
        set leaf [lindex $leaves $index]
        set error [expr {[mean_arrival [dict get $leaf flops]] - [dict get $ungated [dict get $leaf port]]}]
        dict set leaf error $error
        lset leaves $index $leaf
        set worst [expr {max($worst, abs($error))}]
    }
    return $worst
}

proc keep_best_leaves {} {
    global leaves
    foreach index [lsearch -all $leaves *] {
        set leaf [lindex $leaves $index]
        if {![dict exists $leaf best] || abs([dict get $leaf error]) < abs([lindex [dict get $leaf best] 1])} {
            dict set leaf best [list [dict get $leaf stages] [dict get $leaf error] [dict get $leaf source]]
        }
        lset leaves $index $leaf
    }
}

set leaves {}
foreach inst [$block getInsts] {
    set input  [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [$output getNet]
    set source [$input getNet]
    if {$net eq "NULL" || $source eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set flops [leaf_flops $net]
    if {![llength $flops]} continue
    set port [clock_port $source 0]
    if {$port eq ""} continue
    lappend leaves [dict create inst $inst port $port flops $flops source $source chain {} stages 0 error 0.0]
}
puts "ungated leaves      [format %7d [llength $leaves]]"
puts [format "ungated leaves start worst %5.1f ps from the ungated mean" [measure_leaves]]
keep_best_leaves

for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach index [lsearch -all $leaves *] {
        set leaf [lindex $leaves $index]
        set error  [dict get $leaf error]
        set stages [dict get $leaf stages]
        if {abs($error) <= $leaf_tolerance} continue
        if {$error > 0 && $stages == 0} {
            set parent [driver_input [dict get $leaf source]]
            if {$parent eq "" || $parent eq "NULL" || [clock_port $parent 0] eq ""} continue
            dict set leaf source $parent
            lset leaves $index $leaf
            set_leaf_chain $index 0
            incr changed
            continue
        }
        set wanted [expr {max(0, $stages + int(round(-$error / $stage_guess)))}]
        if {$wanted == $stages} continue
        set_leaf_chain $index $wanted
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
    puts [format "ungated leaves round %d %4d changed, worst %5.1f ps from the ungated mean" \
        $round $changed [measure_leaves]]
    keep_best_leaves
}

set changed 0
foreach index [lsearch -all $leaves *] {
    set leaf [lindex $leaves $index]
    lassign [dict get $leaf best] stages error source
    if {$stages == [dict get $leaf stages] && $source eq [dict get $leaf source]} continue
    dict set leaf source $source
    lset leaves $index $leaf
    set_leaf_chain $index $stages
    incr changed
}
estimate_parasitics -placement
set outside 0
set stages 0
foreach leaf $leaves { incr stages [dict get $leaf stages] }
puts [format "ungated leaves final %4d changed, worst %5.1f ps from the ungated mean, %d delay buffers" \
    $changed [measure_leaves] $stages]
foreach leaf $leaves { if {abs([dict get $leaf error]) > $leaf_tolerance} { incr outside } }
puts "ungated leaves outside [format %4d $outside] of [llength $leaves]"

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set source [[$inst findITerm CLK] getNet]
    if {$source eq "NULL"} continue
    set port [clock_port $source]
    set flops [gated_flops [[$inst findITerm GCLK] getNet]]
    if {$port eq "" || ![llength $flops]} continue
    lappend gates [dict create inst $inst port $port flops $flops source $source chain {} stages 0 error 0.0]
}
puts "clock gates         [format %7d [llength $gates]]"
puts [format "clock gates start    worst %5.1f ps from the ungated mean" [measure_gates]]

# Late gates one level up
set raised 0
foreach index [lsearch -all $gates *] {
    set gate [lindex $gates $index]
    if {[dict get $gate error] <= $gate_tolerance} continue
    set parent [driver_input [dict get $gate source]]
    if {$parent eq "" || $parent eq "NULL"} continue
    dict set gate source $parent
    lset gates $index $gate
    set_chain $index 0
    incr raised
}
if {$raised} {
    estimate_parasitics -placement
    puts [format "clock gates raised %3d, worst %5.1f ps from the ungated mean" $raised [measure_gates]]
}

proc keep_best {} {
    global gates
    foreach index [lsearch -all $gates *] {
        set gate [lindex $gates $index]
        if {![dict exists $gate best] || abs([dict get $gate error]) < abs([lindex [dict get $gate best] 1])} {
            dict set gate best [list [dict get $gate stages] [dict get $gate error] [dict get $gate source]]
        }
        lset gates $index $gate
    }
}
keep_best

for {set round 0} {$round < 5} {incr round} {
    set changed 0
    foreach index [lsearch -all $gates *] {
        set gate [lindex $gates $index]
        set error  [dict get $gate error]
        set stages [dict get $gate stages]
        if {abs($error) <= $gate_tolerance} continue

        # A late gate without a chain goes one more level up
        if {$error > 0 && $stages == 0} {
            set parent [driver_input [dict get $gate source]]
            if {$parent eq "" || $parent eq "NULL"} continue
            dict set gate source $parent
            lset gates $index $gate
            set_chain $index 0
            incr changed
            continue
        }

        set wanted [expr {max(0, $stages + int(round(-$error / $stage_guess)))}]
        if {$wanted == $stages} continue
        set_chain $index $wanted
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
    puts [format "clock gates round %d  %3d chains changed, worst %5.1f ps from the ungated mean" \
        $round $changed [measure_gates]]
    keep_best
}

# Each gate keeps the place and chain that came closest
set changed 0
foreach index [lsearch -all $gates *] {
    set gate [lindex $gates $index]
    lassign [dict get $gate best] stages error source
    if {$stages == [dict get $gate stages] && $source eq [dict get $gate source]} continue
    dict set gate source $source
    lset gates $index $gate
    set_chain $index $stages
    incr changed
}
estimate_parasitics -placement
puts [format "clock gates final   %3d chains changed, worst %5.1f ps from the ungated mean" $changed [measure_gates]]
foreach gate $gates {
    puts [format "clock gate %-50s %3d flops %2d stages %6.1f ps" [[dict get $gate inst] getName] \
        [llength [dict get $gate flops]] [dict get $gate stages] [dict get $gate error]]
}

set stages 0
foreach gate $gates { incr stages [dict get $gate stages] }
puts "clock gate delays   [format %7d $stages] buffers"

# The tree left without loads goes
set removed 0
for {set found 1} {$found} {} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
puts "idle clock buffers  [format %7d $removed] removed"
estimate_parasitics -placement

set means [flop_means]
set ungated_means [flop_means 0]
dict for {port mean} $means {
    puts [format "flops on %-8s mean %6.1f ps, ungated %6.1f ps" $port $mean [dict get $ungated_means $port]]
}

# Taps again, without the removed buffers
set taps {}
foreach clock [all_clocks] {
    set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
    dict lappend taps [$bterm getName] [list [$bterm getNet] 0.0 [pin_points [$bterm getNet]]]
}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set port [clock_port $net 0]
    if {$port eq ""} continue
    dict lappend taps $port [list $net [late_arrival "[$inst getName]/Y"] [pin_points $net]]
}

# ------------------------------------------------------------------
# Macros on the register tree
# ------------------------------------------------------------------

# Every macro input needs 50 ps of hold. Each channel's macros get a buffer fed from the
# nearby net of the register tree that brings them closest to macro_advance ahead of the
# flops, so most of that hold comes from the clock and not from delay cells. A tree level,
# and so the channel buffer too, takes about 60 ps at SS.
set macro_advance 80.0
set channel_reach 30.0
set macro_port    [clock_port $macro_root]
set target        [expr {[dict get $means $macro_port] - $macro_advance}]

# Channels: macros whose clock pins lie within channel_reach of each other
set channels {}
foreach inst $macros {
    lassign [pin_centre [$inst findITerm clk]] x y
    set home ""
    dict for {key channel} $channels {
        lassign [dict get $channel centre] cx cy
        if {abs($x - $cx) + abs($y - $cy) < $channel_reach} { set home $key; break }
    }
    if {$home eq ""} {
        set home [dict size $channels]
        dict set channels $home [dict create centre [list $x $y] members {}]
    }
    dict with channels $home { lappend members $inst }
}

# A macro buffer switches the macros' clock pins every cycle and is the hottest cell on its rails. In run 08 two
# stood at the ends of channel rows, 8.6 um along the M2 rail from the nearest VSS stack, and gave 1.47% of static
# drop on VSS against 0.73% on VDD. Each buffer is put midway between a VDD and a VSS strap of M9 whose stacks
# both stand in its channel, so either rail reaches a stack within 2.5 um.
proc strap_centres {name} {
    global strap_half
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set strap_half [microns [expr {([$box xMax] - [$box xMin]) / 2}]]
            }
        }
    }
    return [lsort -real -unique $centres]
}

proc in_channel {x y half macros} {
    foreach inst $macros {
        set box [$inst getBBox]
        if {$y < [microns [$box yMin]] || $y > [microns [$box yMax]]} continue
        if {$x + $half > [microns [$box xMin]] && $x - $half < [microns [$box xMax]]} { return 0 }
    }
    return 1
}

set vdd_straps [strap_centres VDD]
set vss_straps [strap_centres VSS]

proc between_straps {cx cy macros} {
    global vdd_straps vss_straps strap_half
    set best $cx
    foreach a $vdd_straps {
        foreach b $vss_straps {
            if {abs($a - $b) > 5.5} continue
            if {![in_channel $a $cy [expr {$strap_half + 0.5}] $macros]} continue
            if {![in_channel $b $cy [expr {$strap_half + 0.5}] $macros]} continue
            set x [expr {($a + $b) / 2.0}]
            if {$best == $cx || abs($x - $cx) < abs($best - $cx)} { set best $x }
        }
    }
    return $best
}

set scale [$block getDbUnitsPerMicron]
dict for {number channel} $channels {
    dict with channel {}
    lassign $centre cx cy
    set cx [between_straps $cx $cy $macros]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "clkbuf_macro_$number"]
    $buffer setLocation [expr {int($cx * $scale)}] [expr {int($cy * $scale)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clk_macro_$number"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach inst $members { [$inst findITerm clk] connect $net }

    set probes [lmap inst $members { string cat [$inst getName] /clk }]
    lassign [hang [$buffer findITerm A] $probes $target [dict get $taps $macro_port] 100.0] tap arrival
    puts [format "macro channel %2d  %d macros  on %-30s %6.1f ps ahead of the flops" \
        $number [llength $members] [$tap getName] [expr {[dict get $means $macro_port] - $arrival}]]
}

# ------------------------------------------------------------------
# Port registers near the mean arrival
# ------------------------------------------------------------------

# Port budgets count from the mean arrival, so a link-port register far from it loses
# that difference. Such registers move to a tree net that arrives near the mean.
set link_inputs  [get_ports -quiet -filter "direction == input"  {tgt_* plt_* ifft_* reg_*}]
# scan_out counts too: its chain's last flop is a port register in the functional mode.
set link_outputs [get_ports -quiet -filter "direction == output" {tgt_* plt_* ifft_* reg_* scan_out*}]
set port_registers {}
if {[llength $link_inputs]} {
    foreach path_end [find_timing_paths -from $link_inputs -group_path_count 100000 -endpoint_path_count 1] {
        lappend port_registers [get_full_name [get_cells -of_objects [$path_end pin]]]
    }
}
if {[llength $link_outputs]} {
    foreach path_end [find_timing_paths -to $link_outputs -group_path_count 100000 -endpoint_path_count 1] {
        lappend port_registers [get_full_name [get_cells -of_objects [lindex [[$path_end path] pins] 0]]]
    }
}
set port_registers [lsort -unique $port_registers]

proc port_offsets {names} {
    global means
    set offsets {}
    foreach name $names {
        set pin [[ord::get_db_block] findInst $name]
        if {$pin eq "NULL"} continue
        set pin [$pin findITerm CLK]
        if {$pin eq "NULL"} continue
        set port [clock_port [$pin getNet]]
        if {![dict exists $means $port]} continue
        lappend offsets [list $name $port [expr {[late_arrival $name/CLK] - [dict get $means $port]}]]
    }
    return $offsets
}

set moved 0
foreach item [port_offsets $port_registers] {
    lassign $item name port offset
    set window [expr {max(0.05 * [get_property [get_clocks $port] period], 30.0)}]
    if {abs($offset) <= 0.6 * $window} continue
    set pin [[$block findInst $name] findITerm CLK]
    if {[clock_port [$pin getNet] 0] eq ""} continue
    hang $pin $name/CLK [dict get $means $port] [dict get $taps $port] 60.0
    incr moved
}
puts "port registers moved [format %6d $moved]"

# ------------------------------------------------------------------
# Legalize the tree
# ------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

repair_design -slew_margin 10 -cap_margin 10

# Hold buffers come from the LVT and RVT delay cells.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# The frozen design keeps 40 ps of setup at SS for the kit update, so repair aims there.
repair_timing -setup -repair_tns 100 -setup_margin 40 -verbose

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

repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
puts "hold buffers        [format %7d $hold_buffers]"
foreach corner {ss ff} {
    puts "hold slack $corner       [format %7.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]] ps"
}

# Clock pins at the typical corner, where the specification limits their slew
proc typical_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set scene  [list [sta::find_scene tt]]
    return [tcl::mathfunc::max [$vertex slew_scenes_string rise $scene max 0 2] \
                               [$vertex slew_scenes_string fall $scene max 0 2]]
}

# Leaf nets are routed on the signal layers, so their slew is estimated with M3's resistance, not M5's.
set_wire_rc -clock -layer M3
estimate_parasitics -placement
set slews {}
foreach pin [all_registers -clock_pins] {
    lappend slews [list [typical_slew $pin] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "clock pin slew      [format %7.1f [lindex $slews 0 0]] ps at tt ([lindex $slews 0 1])"
set over 0
foreach item $slews {
    if {[lindex $item 0] > 60.0} { incr over }
}
puts "clock pins over 60  [format %7d $over] (clock wires estimated on M3)"
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Registers on the link ports against the mean arrival of their clock
foreach port [dict keys $means] {
    set window [expr {max(0.05 * [get_property [get_clocks $port] period], 30.0)}]
    set worst 0.0
    set outside 0
    foreach item [port_offsets $port_registers] {
        if {[lindex $item 1] ne $port} continue
        set worst [expr {max($worst, abs([lindex $item 2]))}]
        if {abs([lindex $item 2]) > $window} { incr outside }
    }
    puts [format "port registers %-8s worst %5.1f ps from the mean, %d outside %.0f ps" $port $worst $outside $window]
}

set file $reports/4_cts.rpt
report_worst_slack -max         > $file
report_tns                      >> $file
report_clock_skew               >> $file
report_clock_latency -scenes ss >> $file
report_clock_latency -scenes ff >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area              >> $file

write_db $results/4_cts.odb
