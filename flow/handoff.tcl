# ------------------------------------------------------------------
# handoff.tcl - timing models and constraints of a final block
# ------------------------------------------------------------------
# One corner a session: with several corners loaded the fast view takes the slow clock-to-output.

set corner  $::env(HANDOFF_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir $::env(HANDOFF_LIB_DIR)

# ==================================================================
# Libraries of the corner
# ==================================================================
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_names {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
}
foreach vt {LVT RVT SLVT} {
    foreach name $lib_names {
        read_liberty $lib_dir/asap7sc7p5t_[format $name $vt $corner]
    }
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# ==================================================================
# Final block
# ==================================================================
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1

# ==================================================================
# Views
# ==================================================================
set out  $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)

switch $::env(HANDOFF_VIEW) {
    liberty {
        set ::handoff_views 1
        read_sdc $::env(PROJECT_ROOT)/constraints/albion_ota_$mode.sdc
        write_timing_model -library_name albion_ota_$corner -cell_name albion_ota $out
    }
    sdc {
        # The port budgets take their reference register from a procedure of the sign-off command. write_sdc
        # resolves it to a fixed clock pin, so the written file reads without that procedure.
        read_sdc $::env(PROJECT_ROOT)/constraints/albion_ota_$mode.sdc
        write_sdc -no_timestamp -digits 3 $out
    }
    default {
        error "unknown hand-off view $::env(HANDOFF_VIEW)"
    }
}
