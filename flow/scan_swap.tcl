# ------------------------------------------------------------------
# scan_swap.tcl - replace flip-flops by scan flip-flops
# ------------------------------------------------------------------

set stage_input $::env(FLOW_BUILD)/2_1_floorplan.odb
source $::env(FLOW_SOURCE)/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ==================================================================
# Swap
# ==================================================================
# The flow's scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of its Vt by hand. Both have
# only QN and the same function with SE low. The reset synchronizers (DFFASRHQNx1) have no scan twin and stay.
# SI is left open here and connected when the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_master {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx2}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $cell -> flop vt]} continue
    if {![dict exists $scan_master $flop]} {
        lappend kept "[$inst getName] $cell"
        continue
    }

    set master [$db findMaster [dict get $scan_master $flop]_ASAP7_75t_$vt]
    set name   [$inst getName]
    set nets   {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

global_connect

puts "scan: $swapped flip-flops swapped, [llength $kept] kept"
foreach line $kept {
    puts "scan: kept $line"
}

# ==================================================================
# Remaining flip-flops
# ==================================================================
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFF* $cell] && ![string match DFFASRHQN* $cell]} {
        error "flip-flop [$inst getName] ($cell) was not swapped"
    }
}

write_db $::env(FLOW_BUILD)/2_2_scan.odb
