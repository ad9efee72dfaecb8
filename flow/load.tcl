# ------------------------------------------------------------------
# load.tcl - libraries, database and constraints of a stage
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ==================================================================
# Libraries
# ==================================================================
# Setup is timed at SS and hold at FF. The SRAM has one typical view, which serves both corners.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast

set lib_names {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
}
foreach vt {LVT RVT SLVT} {
    foreach {corner tag} {slow SS fast FF} {
        foreach name $lib_names {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $name $vt $tag]
        }
    }
}
foreach corner {slow fast} {
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# ==================================================================
# Database and constraints
# ==================================================================
read_db $stage_input

# Repair and buffering keep to the cells that synthesis was allowed to use.
foreach pattern $::env(FLOW_DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}

read_sdc $::env(PROJECT_ROOT)/constraints/albion_ota_func.sdc

# The flow leaves scan_en free so that repair sees the shift paths too. The sign-off modes fix it by case analysis.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
