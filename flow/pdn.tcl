# ------------------------------------------------------------------
# pdn.tcl - M8 and M9 power mesh over rails and macros
# ------------------------------------------------------------------

# ==================================================================
# Supply nets
# ==================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Rails, M9 straps and stacked vias
# ==================================================================
# M9 straps of each net are interleaved at half the pitch, so both nets cross every 15 um macro channel.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}

# A full-width stack under each 1.6 um strap closed 44 M3 tracks of every 139 and left the detailed router with
# thousands of M3 shorts, so each stack is four cuts wide.
# pdngen's default via arrays put V6 cuts 34 nm apart where the kit's rules want 45 nm (V6.S.1-2-3, 18,469
# markers in run 06), and V8 cuts need 57 nm. The cut pitch of 0.114 um keeps every cut layer of the stacks
# clear of both.
set cut_pitch 0.114
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch [list $cut_pitch $cut_pitch]

# Full-width stacks on the macros' M4 pins left M7 pads 1.6 um wide, over the kit's 0.64 um maximum (M7.W.2, 376
# markers in run 06), so these stacks are four cuts wide too.
define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M9} -max_columns 4 -cut_pitch [list $cut_pitch $cut_pitch]

pdngen

# ==================================================================
# M8 straps
# ==================================================================
# pdngen builds no stack through a layer that holds straps of its grid, so the M8 straps are drawn here after the
# stacks. Each strap is centred on a rail of its own net and is narrow enough to clear the stack pads on the
# rails of the other net (0.27 um away), so it joins the M9 straps of its net through their stacks. Straps stop
# 1 um short of the macros, whose pins the M9 straps feed directly.
set m8_width 0.32
set m8_pitch 10.0
set m8_clear 1.0

set core_box    [$block getCoreArea]
set notch_top   [expr {round(($margin + $notch_y) * $dbu)}]
set notch_right [expr {round(($margin + $notch_x) * $dbu)}]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend rams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc strap_spans {y half left right rams clear} {
    set spans [list [list $left $right]]
    foreach ram $rams {
        lassign $ram x0 y0 x1 y1
        if {$y + $half + $clear <= $y0 || $y - $half - $clear >= $y1} continue
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$a < $x0 - $clear} { lappend cut [list $a [expr {min($b, $x0 - $clear)}]] }
            if {$b > $x1 + $clear} { lappend cut [list [expr {max($a, $x1 + $clear)}] $b] }
        }
        set spans $cut
    }
    return $spans
}

foreach {name phase} {VDD 0.25 VSS 0.75} {
    set net [$block findNet $name]
    set rails {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2"} {
                lappend rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
        }
    }
    set rails [lsort -integer -unique $rails]

    set swire [odb::dbSWire_create $net ROUTED]
    set layer [$tech findLayer M8]
    set half  [expr {round($m8_width * $dbu / 2)}]
    set count 0
    for {set target [expr {$phase * $m8_pitch * $dbu}]} {$target < [$core_box yMax]} \
            {set target [expr {$target + $m8_pitch * $dbu}]} {
        set y [lindex $rails 0]
        foreach rail $rails {
            if {abs($rail - $target) < abs($y - $target)} {
                set y $rail
            }
        }
        set right [expr {$y + $half + $m8_clear * $dbu > $notch_top ? $notch_right : [$core_box xMax]}]
        foreach span [strap_spans $y $half [$core_box xMin] $right $rams [expr {round($m8_clear * $dbu)}]] {
            lassign $span x0 x1
            if {$x1 - $x0 < $m9_pitch * $dbu} continue
            odb::dbSBox_create $swire $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
            incr count
        }
    }
    puts "pdn: $count M8 straps on $name"
}
