# ------------------------------------------------------------------
# scan_stitch.tcl - scan chains stitched in placement order
# ------------------------------------------------------------------

set results    $::env(RESULTS_DIR)
set chains     16
set lockup     DLLx1_ASAP7_75t_R
set in_buffer  BUFx2_ASAP7_75t_R
set out_buffer BUFx2_ASAP7_75t_R

read_db $::env(PLACED_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} { return $root_of($net) }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            } else {
                error "clock net [$net getName] is driven by [$inst getName] ($master)"
            }
        }
    }
    if {$root eq ""} { error "clock net [$net getName] has no driver" }
    set root_of($net) $root
    return $root
}

# The clock gate a net hangs behind, or nothing for an ungated net.
proc clock_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [clock_gate [[$inst findITerm A] getNet]] }
    }
    return ""
}

# ------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------

# Synchronizer stages are named after the registers of sync_2ff (meta, q) and reset_sync (meta, rst_out_n).
set flops        {}
set reset_flops  {}
set sync_parents {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set name [$inst getName]
        if {[regexp {^(.+)[./]q(\$.*)?$} $name -> parent]} { dict set sync_parents $parent 1 }
        set box    [$inst getBBox]
        set x      [expr {([$box xMin] + [$box xMax]) / 2}]
        set y      [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock  [clock_root [[$inst findITerm CLK] getNet]]
        set gate   [clock_gate [[$inst findITerm CLK] getNet]]
        lappend flops [list $inst $x $y $clock $name $gate]
    } elseif {[string match DFFASRHQN* $master]} {
        if {![regexp {[./](meta|rst_out_n)(\$.*)?$} [$inst getName]]} {
            error "[$inst getName] ($master) has no scan twin and is not a reset synchronizer stage"
        }
        lappend reset_flops [$inst getName]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        error "[$inst getName] ($master) is a flip-flop that can't be scanned"
    }
}

set first_stages {}
foreach flop $flops {
    set name [lindex $flop 4]
    if {[regexp {^(.+)[./]meta(\$.*)?$} $name -> parent] && [dict exists $sync_parents $parent]} {
        dict set first_stages $name 1
    }
}

set count [llength $flops]
puts "scan flip-flops     [format %7d $count]"
puts "reset synchronizers [format %7d [llength $reset_flops]] (not scanned)"
puts "synchronizer heads  [format %7d [dict size $first_stages]]"
if {$count < $chains} { error "only $count scan flip-flops for $chains chains" }

# ------------------------------------------------------------------
# Partition into chains
# ------------------------------------------------------------------

# Splits the flops across the longer side of their bounding box, so each chain stays in one compact region.
proc bisect {flops sizes} {
    if {[llength $sizes] == 1} { return [list $flops] }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]
    set half   [expr {[llength $sizes] / 2}]
    set low    [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$half - 1}]]]
    return [concat \
        [bisect [lrange $sorted 0 [expr {$low - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
        [bisect [lrange $sorted $low end] [lrange $sizes $half end]]]
}

set sizes {}
for {set i 0} {$i < $chains} {incr i} {
    lappend sizes [expr {$count / $chains + ($i < $count % $chains ? 1 : 0)}]
}
set groups [bisect $flops $sizes]

# Regions are given to the chains in the order of their ports along the edge.
proc pin_xy {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} { error "port $name is not placed" }
    return [list $x $y]
}

set ports {}
for {set i 0} {$i < $chains} {incr i} {
    lappend ports [list $i {*}[pin_xy "scan_in\[$i\]"]]
}
set ports [lsort -integer -index 1 $ports]

set centres {}
foreach group $groups {
    set xs [lmap flop $group { lindex $flop 1 }]
    set ys [lmap flop $group { lindex $flop 2 }]
    lappend centres [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set centres [lsort -real -index 1 $centres]

# ------------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------------

# Columns are walked up and down in turn, an even number of them, so a chain starts and ends on the side of its ports.
proc serpentine {flops pin_x pin_y} {
    if {[llength $flops] < 3} { return $flops }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set pitch  [expr {3.0 * sqrt(double($width) * $height / [llength $flops])}]
    set columns [expr {2 * max(1, round($width / (2.0 * $pitch)))}]

    set bins {}
    for {set c 0} {$c < $columns} {incr c} { dict set bins $c {} }
    foreach flop $flops {
        set c [expr {min($columns - 1, int(double([lindex $flop 1] - $x0) * $columns / $width))}]
        dict lappend bins $c $flop
    }

    set leftward [expr {abs($pin_x - ($x0 + $width)) < abs($pin_x - $x0)}]
    set upward   [expr {$pin_y <= $y0 + $height / 2}]
    set order {}
    for {set k 0} {$k < $columns} {incr k} {
        set c [expr {$leftward ? $columns - 1 - $k : $k}]
        set rising [expr {($k % 2 == 0) == $upward}]
        set column [lsort -integer -index 2 [dict get $bins $c]]
        if {!$rising} { set column [lreverse $column] }
        lappend order {*}$column
    }
    return $order
}

set ordered {}
foreach port $ports centre $centres {
    lassign $port chain pin_x pin_y
    set group [lindex $centre 0]

    # The largest domain (clk_main) holds both ends of the chain, because the scan ports are
    # timed on it in the functional mode. Every other domain forms one run in its middle.
    # Within a domain the flops behind one clock gate stay together, because neighbours on
    # different branches of the tree need hold buffers in shift.
    set domains {}
    foreach flop $group { dict lappend domains [lindex $flop 3] $flop }
    set runs {}
    set by_size [lmap clock [dict keys $domains] { list $clock [llength [dict get $domains $clock]] }]
    foreach clock [lmap item [lsort -integer -decreasing -index 1 $by_size] { lindex $item 0 }] {
        set branches {}
        foreach flop [dict get $domains $clock] { dict lappend branches [lindex $flop 5] $flop }
        # The ungated branch is split between both ends, so that a chain starts and ends on flops near the mean
        # arrival. In run 06 five chain ends behind the pilot accumulator's gates stood 73 ps from the mean, over
        # the 58 ps allowed for port registers (scan_out is a port in the functional mode too), and in run 07
        # chains that started behind a gate missed hold from scan_in by up to 8 ps.
        set run  {}
        set tail {}
        if {[dict exists $branches ""]} {
            set free [serpentine [dict get $branches ""] $pin_x $pin_y]
            set half [expr {[llength $free] / 2}]
            set run  [lrange $free 0 [expr {$half - 1}]]
            set tail [lrange $free $half end]
        }
        foreach gate [lsort [dict keys $branches]] {
            if {$gate eq ""} continue
            lappend run {*}[serpentine [dict get $branches $gate] $pin_x $pin_y]
        }
        lappend run {*}$tail
        lappend runs $run
    }
    set main  [lindex $runs 0]
    set half  [expr {[llength $main] / 2}]
    set order [lrange $main 0 [expr {$half - 1}]]
    foreach run [lrange $runs 1 end] { lappend order {*}$run }
    lappend order {*}[lrange $main $half end]

    # A chain must not end on a synchronizer's first stage.
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
        if {![dict exists $first_stages [lindex $order $k 4]]} break
    }
    if {$k < 0} { error "chain $chain holds only synchronizer first stages" }
    if {$k != [llength $order] - 1} {
        set last  [lindex $order $k]
        set order [concat [lreplace $order $k $k] [list $last]]
    }
    dict set ordered $chain $order
}

# ------------------------------------------------------------------
# Scan enable and tie cells
# ------------------------------------------------------------------

# Nets that a port reaches through single-load buffers, such as those that buffer_ports inserts.
proc buffered {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    return [buffered [[$inst findITerm Y] getNet]]
}

# The port behind a net, through buffers only
proc buffered_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        return [buffered_port [[$inst findITerm A] getNet]]
    }
    return ""
}

# Scan enables keep the buffer tree that placement built, and open ones join it at its root.
set scan_en [buffered [[$block findBTerm scan_en] getNet]]
set enables 0
foreach flop $flops {
    set pin [[lindex $flop 0] findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        $pin connect $scan_en
        incr enables
    } elseif {[buffered_port $net] ne "scan_en"} {
        error "SE of [lindex $flop 4] is driven by [$net getName], not by scan_en"
    }
}
puts "scan enables joined [format %7d $enables]"

# Ties left without loads by the stitch are removed at the end.
set loose_nets {}
set loose_ties {}
foreach flop $flops {
    set pin [[lindex $flop 0] findITerm SI]
    set net [$pin getNet]
    if {$net ne "NULL"} {
        $pin disconnect
        lappend loose_nets $net
    }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set description {}
set lockups 0
dict for {chain order} $ordered {
    set port_net       [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_net   [buffered $port_net]

    # A scan input that placement left without a buffer gets one at its pin. Otherwise the port meets the first
    # flop's SI directly, which sign-off rejects, and the path has no cell for hold repair (run 17).
    if {$previous_net eq $port_net} {
        set buffer [odb::dbInst_create $block [$db findMaster $in_buffer] "scan_in_buffer_$chain"]
        $buffer setLocation {*}[pin_xy "scan_in\[$chain\]"]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $port_net
        set previous_net [odb::dbNet_create $block "scan_in_$chain"]
        [$buffer findITerm Y] connect $previous_net
    }
    set previous_clock ""
    set previous_inst  ""
    set elements {}
    foreach flop $order {
        lassign $flop inst x y clock name
        set net $previous_net

        # Lockup latch on the launching clock, open while that clock is low, where the chain changes domain.
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup] "scan_lockup_${chain}_$lockups"]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            lappend elements [list [$latch getName] lockup $previous_clock 0]
            incr lockups
        }

        [$inst findITerm SI] connect $net
        lappend elements [list $name flop $clock 1]
        set previous_net   [output_net $inst QN]
        set previous_clock $clock
        set previous_inst  $inst
    }

    # scan_out keeps its port buffer if it has one, and the tie cell behind it is dropped.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver_pin ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver_pin $iterm }
    }
    if {$driver_pin ne "" && [string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
        set pin [[$driver_pin getInst] findITerm A]
        lappend loose_nets [$pin getNet]
        $pin disconnect
        $pin connect $previous_net
    } else {
        # A tie net that also feeds logic stays, and the port gets a net of its own.
        if {$driver_pin ne ""} {
            set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads]} {
                set port [$block findBTerm "scan_out\[$chain\]"]
                $port disconnect
                set port_net [odb::dbNet_create $block "scan_out_$chain"]
                $port connect $port_net
            } else {
                $driver_pin disconnect
                lappend loose_ties [$driver_pin getInst]
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster $out_buffer] "scan_out_buffer_$chain"]
        $buffer setLocation {*}[pin_xy "scan_out\[$chain\]"]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $port_net
    }
    dict set description $chain $elements
}
puts "lockup latches      [format %7d $lockups]"

# Tie cells and nets left without a load
foreach net [lsort -unique $loose_nets] {
    if {[llength [$net getBTerms]]} continue
    set pins [$net getITerms]
    if {[llength [lmap iterm $pins { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
    foreach iterm $pins {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { lappend loose_ties $inst }
    }
    odb::dbNet_destroy $net
}
foreach inst [lsort -unique $loose_ties] { odb::dbInst_destroy $inst }
puts "tie cells removed   [format %7d [llength [lsort -unique $loose_ties]]]"

# ------------------------------------------------------------------
# Legalize and write
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose
write_db $results/3_scan.odb

# Chain description for the flush simulation. Every SDFH stores the inverse of its SI (it has only QN).
set file [open $results/scan_chains.json w]
puts $file "{\n  \"chains\": \["
set index 0
dict for {chain elements} $description {
    set flops_in_chain [llength [lsearch -all -index 1 $elements flop]]
    set inverting [expr {$flops_in_chain % 2}]
    puts $file "    {\"chain\": $chain, \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\","
    puts $file "     \"flops\": $flops_in_chain, \"inversions\": $flops_in_chain, \"inverting\": [expr {$inverting ? "true" : "false"}],"
    puts $file "     \"elements\": \["
    set rows {}
    foreach element $elements {
        lassign $element name kind clock inverts
        set name [string map {\\ \\\\ \" \\\"} $name]
        lappend rows "       {\"name\": \"$name\", \"kind\": \"$kind\", \"clock\": \"$clock\", \"inverts\": [expr {$inverts ? "true" : "false"}]}"
    }
    puts $file [join $rows ",\n"]
    puts -nonewline $file "     \]}"
    puts $file [expr {[incr index] < [dict size $description] ? "," : ""}]
}
puts $file "  \]\n}"
close $file

puts "chain lengths       [lsort -unique [lmap size $sizes { set size }]]"
