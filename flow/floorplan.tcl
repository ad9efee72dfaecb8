# ------------------------------------------------------------------
# floorplan.tcl - L outline, macros, pins, taps and power grid
# ------------------------------------------------------------------

set stage_input $::env(FLOW_BUILD)/1_synth.odb
source $::env(FLOW_SOURCE)/load.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Outline
# ==================================================================
# The die is 3:2 with a bounding box just under 59,900 um2, the size that gave 53% starting utilization on the
# frozen netlist. Its height is a multiple of 0.144 um, so that W falls on the site grid and the core's H - 84 on
# the M4 track grid. The notch is W/4 wide, and its lower edge is the first row boundary at or below 3H/5, which
# makes it 0.227 um taller than 2H/5. A later change of cell area shows in the utilization printed below, not in a
# new die.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The coefficient row sits flush with the north edge. The core lies 2.16 um inside the die, so that the edge
# rails keep their stacked vias inside the die.
set macro_width  16.72
set macro_height 84.0
set margin       2.16

set die_width   299.592
set die_height  199.728
set die_notch_x 224.694
set die_notch_y 119.61

set width   [expr {$die_width - 2 * $margin}]
set height  [expr {$die_height - 2 * $margin}]
set notch_x [expr {$die_notch_x - 2 * $margin}]
set notch_y [expr {$die_notch_y - 2 * $margin}]

proc l_outline {left bottom right notch_right notch_top top} {
    return [list $left $bottom  $right $bottom  $right $notch_top  $notch_right $notch_top \
                 $notch_right $top  $left $top]
}
set core_outline [l_outline $margin $margin [expr {$margin + $width}] [expr {$margin + $notch_x}] \
    [expr {$margin + $notch_y}] [expr {$margin + $height}]]
set die_outline  [l_outline 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $notch_x}] \
    [expr {2 * $margin + $notch_y}] [expr {2 * $margin + $height}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width - $die_notch_x}] [expr {$die_height - $die_notch_y}] $width $height]
set core_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ==================================================================
# Macros
# ==================================================================
# Coefficient row along the north edge of the west leg: bank 0 row i (MY) and bank 1 row i (R0) face each other
# across channel i, and the backs of neighbouring pairs abut. Pilot row along the south edge, flush east:
# channel, P4 P0, channel, P1 P2, channel, P3.
set channel 15.12

proc place_ram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-2s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

set coef_y  [expr {$margin + $height - $macro_height}]
set pilot_x [dict create \
    3 [expr {$margin + $width - $macro_width}] \
    2 [expr {$margin + $width - 2 * $macro_width - $channel}] \
    1 [expr {$margin + $width - 3 * $macro_width - $channel}] \
    0 [expr {$margin + $width - 4 * $macro_width - 2 * $channel}] \
    4 [expr {$margin + $width - 5 * $macro_width - 2 * $channel}]]
set pilot_orient {0 MY 1 R0 2 MY 3 R0 4 R0}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {bank([01])_row([0-3])} $name -> bank row]} {
        set x [expr {$margin + $row * 2 * $macro_width + $row * $channel + $bank * ($macro_width + $channel)}]
        place_ram $inst $x $coef_y [expr {$bank == 0 ? "MY" : "R0"}]
    } elseif {[regexp {pilot([0-4])} $name -> index]} {
        place_ram $inst [dict get $pilot_x $index] $margin [dict get $pilot_orient $index]
    } else {
        error "macro $name belongs to no row"
    }
    incr placed
}
if {$placed != 13} {
    error "found $placed macros, expected 13"
}

set coef_row_end [expr {$margin + 8 * $macro_width + 4 * $channel}]
set pilot_row_start [expr {[dict get $pilot_x 4] - $channel}]
puts [format "floorplan: coefficient row to x %.3f, pilot row from x %.3f, gap between rows %.3f um" \
    $coef_row_end $pilot_row_start [expr {$height - 2 * $macro_height}]]

# ==================================================================
# Pins
# ==================================================================
# Pins on the vertical edges alternate between M4 and M6, each 0.2 um long and inside the die. Pins on the
# horizontal edges are on M5 tracks only and stay clear of the M9 straps, because the stacked vias to the edge rail
# run up under them. M7 pins there were left without an access point by the router (DRT-0255) wherever an M9
# strap stood within 2 um.
set m9_width  1.6
set m9_pitch  10.0
set m9_offset 2.0

# pdngen centres each strap on its offset, so a pin keeps 0.5 um from either edge of the strap.
proc under_strap {x} {
    set phase [expr {fmod($x - $::margin - $::m9_offset + $::m9_width / 2 + 0.5, $::m9_pitch / 2)}]
    return [expr {$phase < $::m9_width + 1.0}]
}

proc place_pins {names edge start pitch layers} {
    set index 0
    set offset $start
    # A vertical group starts 0.080 um above a multiple of 0.192 um, the west edge's phase in runs 09 to 13: its M6
    # pins lie on M6 tracks and its M4 pins 20 nm above an M4 track. With the M6 pins 8 nm off their tracks, the
    # west edge broke the V6 spacing rule (V6.S.1-2-3) at its M6 pins in run 17.
    if {$edge in {east west}} {
        set offset [expr {0.080 + round(($offset - 0.080) / 0.192) * 0.192}]
    }
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        if {$edge in {north south}} {
            while {[under_strap $offset]} {
                set offset [expr {$offset + $pitch}]
            }
            set offset [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]
        }
        # A pin is one wire of the layer's own width: the kit forbids even multiples of the minimum width on M4
        # and M5 (M4.W.3 and M5.W.3, which the 0.048 um pins of run 06 broke 146 times).
        set wire [dict get {M4 0.024 M5 0.024 M6 0.032} $layer]
        switch $edge {
            west  { set location [list 0.1 $offset]; set size [list 0.2 $wire] }
            east  {
                # The notch's M4 pins are 0.254 um deep, so that their inner end keeps the phase of the M3 and M5
                # tracks that it had at x = 224.872 in runs 09 to 13. At 0.2 um the router left all of them
                # unconnected in runs 14 to 16 (DRT-0206).
                set depth [expr {$layer eq "M4" ? 0.254 : 0.2}]
                set location [list [expr {$::notch_x + 2 * $::margin - $depth / 2}] $offset]
                set size [list $depth $wire]
            }
            south { set location [list $offset 0.1]; set size [list $wire 0.2] }
            north { set location [list $offset [expr {$::height + 2 * $::margin - 0.1}]]; set size [list $wire 0.2] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
        set offset [expr {$offset + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# target bins at the foot of the notch's inner edge
set tgt_pins [concat tgt_valid tgt_ready tgt_first [bus tgt_data 32]]
place_pins $tgt_pins east [expr {2 * $margin + $notch_y + 2.0}] 0.96 {M4 M6}

# probe samples on the west edge, in the apply band below the coefficient row
set ifft_pins [concat ifft_valid ifft_ready ifft_first [bus ifft_data 32]]
place_pins $ifft_pins west [expr {$coef_y - 40.0}] 0.96 {M4 M6}

# register port in the mouth of coefficient channel 0
set reg_pins [concat clk_reg rst_reg_n reg_req reg_ack reg_write [bus reg_addr 6] [bus reg_wdata 32] [bus reg_rdata 32]]
place_pins $reg_pins north [expr {$margin + $macro_width + 0.3}] 0.096 {M5 M5}

# pilot bins in the mouth of the westmost pilot channel
set plt_pins [concat plt_valid plt_ready plt_first [bus plt_data 32]]
place_pins $plt_pins south [expr {$pilot_row_start + 0.6}] 0.384 {M5 M5}

# main reset between the scan inputs and outputs on the south edge of the west leg
set test_pins [concat scan_en [bus scan_in 16] rst_main_n [bus scan_out 16]]
place_pins $test_pins south [expr {0.25 * $pilot_row_start}] 0.96 {M5 M5}

# The clock tree's root stands at the centre of its sinks' bounding box, which is the core's centre (143, 96 um
# in run 08). The main clock enters on the south edge below it, so the trunk is half the core's height long.
place_pins clk_main south [expr {$margin + $width / 2}] 0.96 {M5 M5}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# ==================================================================
# Ties
# ==================================================================
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# ==================================================================
# Taps
# ==================================================================
# A halo of 0.3 um keeps the channel rows above 14 um, so that they get taps too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.3 -halo_width_y 0.3

# ==================================================================
# Power grid
# ==================================================================
source $::env(FLOW_SOURCE)/pdn.tcl

write_db $::env(FLOW_BUILD)/2_1_floorplan.odb
