# ------------------------------------------------------------------
# electrical.tcl - slew repair by Vt on the routed ECO database
# ------------------------------------------------------------------
# After the ECO's detailed route and extraction under the updated rules, run 11's ECO database had 10 pins up to
# 5.3 ps over the kit's 320 ps slew limit, on nets whose wires the route had made longer. The driver of each such
# net goes to the next faster Vt, which has the same layout and drives harder, so no wire changes and the
# extraction stays valid. A swap is kept only where the pin's slew falls and setup at SS and hold at SS and FF do
# not fall below zero or below where they stood. The result is the database that is signed off.

set eco_dir $::env(ECO_DIR)
set kit     $::env(ECO_KIT)
set reports $eco_dir/reports

# The kit's limit less a margin for the sign-off's own extraction (ps, as the constraints)
set slew_limit 315.0
set banned_patterns {*xp*_ASAP7_75t_SL FAx1_ASAP7_75t_* MAJx2_ASAP7_75t_* MAJx3_ASAP7_75t_* MAJIxp5_ASAP7_75t_*}

define_corners ss ff
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner ss $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner ff $file }
read_db $eco_dir/eco_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef -corner ss $eco_dir/eco_final.spef
read_spef -corner ff $eco_dir/eco_final.spef
set_max_transition $slew_limit [current_design]

proc worst {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Setup in the functional mode, hold with scan_en free, as the ECO's other sessions report them
proc setup {} {
    set_case_analysis 0 [get_ports scan_en]
    set value [worst ss max]
    unset_case_analysis [get_ports scan_en]
    return $value
}
proc hold {} { return [expr {min([worst ss min], [worst ff min])}] }

proc banned {master} {
    foreach pattern $::banned_patterns {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc faster {master} {
    if {[regexp {^(.+)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.+)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

# Pins over the limit, with their worst slew (ps), from the timer's own report
proc violators {} {
    set file $::reports/eco_slew_check.rpt
    report_check_types -max_slew -violators > $file
    set pins {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {![string match *(VIOLATED)* $line]} continue
        if {[llength $line] < 5} { error "electrical: can't read the line '$line' of $file" }
        set pin [lindex $line 0]
        set slew [lindex $line 2]
        if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} { dict set pins $pin $slew }
    }
    close $handle
    return $pins
}

proc slew_of {pin} {
    set worst 0.0
    foreach side {max_rise max_fall} {
        set value [get_property [get_pins $pin] slew_$side]
        if {[string is double -strict $value]} { set worst [expr {max($worst, $value)}] }
    }
    return $worst
}

proc driver_of {pin} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} { return "" }
    if {[get_property $object direction] eq "output"} {
        return [sta::sta_to_db_inst [get_cells -of_objects $object]]
    }
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction==output"] {
        return [sta::sta_to_db_inst [get_cells -of_objects $other]]
    }
    return ""
}

set before [violators]
set setup_start [setup]
set hold_start [hold]
puts [format "electrical: %d pins over %.0f ps; setup %+.1f ps at SS, hold %+.1f ps" \
          [dict size $before] $slew_limit $setup_start $hold_start]

set swaps {}
for {set round 0} {$round < 6} {incr round} {
    set pins [violators]
    if {![dict size $pins]} break
    set changed 0
    dict for {pin slew} $pins {
        set inst [driver_of $pin]
        if {$inst eq "" || [[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set target [faster $master]
        if {$target eq "" || [banned $target]} continue
        set new [[ord::get_db] findMaster $target]
        if {$new eq "NULL"} continue
        set slew_before [slew_of $pin]
        set setup_before [setup]
        set hold_before [hold]
        $inst swapMaster $new
        if {[slew_of $pin] >= $slew_before || [setup] < min($setup_before, 0.0) || [hold] < min($hold_before, 0.0)} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            continue
        }
        set name [$inst getName]
        set first [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $master}]
        dict set swaps $name [list $first $target]
        incr changed
    }
    puts "electrical: round $round, [dict size $pins] pins over, $changed drivers to a faster Vt"
    if {!$changed} break
}
set after [violators]

set handle [open $reports/eco_electrical_fix.rpt w]
puts $handle "Slew repair by Vt on the routed ECO database - generated by eco/electrical.tcl; do not edit.\n"
puts $handle [format "limit %.0f ps (the kit's 320 ps less 5 ps)" $slew_limit]
puts $handle [format "before: %d pins over; setup %+.1f ps at SS (func), hold %+.1f ps" [dict size $before] $setup_start $hold_start]
puts $handle [format "after:  %d pins over; setup %+.1f ps at SS (func), hold %+.1f ps" [dict size $after] [setup] [hold]]
puts $handle "drivers swapped to a faster Vt: [dict size $swaps]\n"
dict for {pin slew} $before { puts $handle [format "over before  %-60s %7.1f ps" $pin $slew] }
dict for {pin slew} $after  { puts $handle [format "over after   %-60s %7.1f ps" $pin $slew] }
dict for {name change} $swaps { puts $handle [format "swapped      %-60s %s" $name $change] }
close $handle

write_db      $eco_dir/eco_signoff.odb
write_def     $eco_dir/eco_signoff.def
write_verilog $eco_dir/eco_signoff.v
set over 0
dict for {pin slew} $after { if {$slew > 320.0} { incr over } }
puts "electrical: [dict size $swaps] drivers swapped, [dict size $after] pins over [format %.0f $slew_limit] ps, $over over 320 ps"
if {$over} { exit 1 }
exit
