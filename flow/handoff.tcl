# ------------------------------------------------------------------
# handoff.tcl - abstract and timing views of the final block
# ------------------------------------------------------------------
# One corner a session: with several corners loaded the fast view takes the slow clock-to-output.

set final  $::env(FLOW_BUILD)/6_final.odb
set spef   $::env(FLOW_BUILD)/6_final.spef
set out    $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ==================================================================
# Libraries of the corner
# ==================================================================
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_names {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
}
foreach vt {LVT RVT SLVT} {
    foreach name $lib_names {
        read_liberty $lib_dir/asap7sc7p5t_[format $name $vt $corner]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# ==================================================================
# Final block
# ==================================================================
read_db $final
read_spef $spef

set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(PROJECT_ROOT)/constraints/albion_ota_func.sdc

# ==================================================================
# Views
# ==================================================================
write_timing_model -library_name albion_ota_$corner -cell_name albion_ota $out/albion_ota_$corner.lib

if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/albion_ota.lef
}
